# Instance boxes for the layout picture

# Usage: openroad -no_init -exit scripts/layout_boxes.tcl, with SMAR_ODB naming
# the database and SMAR_BOXES the output file.
read_db $::env(SMAR_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(SMAR_BOXES) w]

# write the die, then every placed instance but fill
set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} { continue }
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match spare_* [$inst getName]]} {
    set kind spare
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  incr count
}
close $out
puts "layout_boxes: wrote $count instances to $::env(SMAR_BOXES)"
