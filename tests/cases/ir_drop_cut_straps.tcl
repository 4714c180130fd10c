# Copy of a layout with the TopMetal1 straps cut over the core's centre

set source_odb $::env(SMAR_ODB)
set cut_odb $::env(SMAR_CUT_ODB)
read_db $source_odb
set block [ord::get_db_block]
set core [$block getCoreArea]

# Middle third of the width (14 strap pairs), middle half of the height
set x1 [expr {[$core xMin] + [$core dx] / 3}]
set x2 [expr {[$core xMin] + 2 * [$core dx] / 3}]
set y1 [expr {[$core yMin] + [$core dy] / 4}]
set y2 [expr {[$core yMin] + 3 * [$core dy] / 4}]
set microns [$block getDbUnitsPerMicron]
puts [format "ir_drop_cut: region (%.1f, %.1f) to (%.1f, %.1f) um" \
  [expr {$x1 / double($microns)}] [expr {$y1 / double($microns)}] [expr {$x2 / double($microns)}] [expr {$y2 / double($microns)}]]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set cut 0
  set vias 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set inside_x [expr {[$box xMin] < $x2 && [$box xMax] > $x1}]
      set inside_y [expr {[$box yMin] < $y2 && [$box yMax] > $y1}]
      if {!$inside_x || !$inside_y} continue

      # Remove the TopVia1 arrays under the cut
      if {[$box isVia]} {
        set via [$box getBlockVia]
        set top [expr {$via ne "NULL" ? [[$via getTopLayer] getName] : [[[$box getTechVia] getTopLayer] getName]}]
        if {$top eq "TopMetal1"} {
          odb::dbSBox_destroy $box
          incr vias
        }
        continue
      }

      # Split each strap around the cut
      set layer [$box getTechLayer]
      if {[$layer getName] ne "TopMetal1"} continue
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      if {$bottom < $y1} { odb::dbSBox_create $swire $layer $left $bottom $right $y1 $shape }
      if {$top > $y2} { odb::dbSBox_create $swire $layer $left $y2 $right $top $shape }
      incr cut
    }
  }
  puts "ir_drop_cut: $net_name $cut TopMetal1 straps cut, $vias TopVia1 arrays removed"
  if {$cut == 0} {
    puts "ir_drop_cut: ERROR no $net_name strap crosses the region"
    exit 1
  }
}
write_db $cut_odb
