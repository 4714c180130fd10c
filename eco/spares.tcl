# Spare cell clusters

# Sourced in the ECO session with the routed design loaded and the fillers
# removed. The spares go into free sites only, so no existing cell moves,
# and their nets are left for the incremental routing that follows. The
# body runs in a frame of its own, so that it leaves the variables of the
# sourcing script as they were.
namespace eval spares {}

# Mark a box as taken in every row segment that it overlaps
proc spares::take {x0 y0 x1 y1} {
  upvar 1 rows_at rows_at row_ys row_ys row_height row_height segments segments taken taken
  if {$y1 - $y0 == $row_height && [dict exists $rows_at $y0]} {
    set ys [list $y0]
  } else {
    set ys [lmap y $row_ys { expr {$y < $y1 && $y + $row_height > $y0 ? $y : [continue]} }]
  }
  foreach y $ys {
    foreach index [dict get $rows_at $y] {
      lassign [lindex $segments $index] start end
      if {$x0 < $end && $x1 > $start} { lappend taken($index) [list $x0 $x1] }
    }
  }
}

# Take the free spot nearest a point for a cell of the given width, with
# no one-site gap beside it, and return its segment and x
proc spares::take_nearest {width x y} {
  upvar 1 rows_at rows_at row_ys row_ys row_height row_height segments segments \
    free_sites free_sites site_width site_width
  set best ""
  set best_cost ""
  set by_distance [lsort -integer -index 1 [lmap row_y $row_ys { list $row_y [expr {abs($row_y + $row_height / 2 - $y)}] }]]
  foreach pair $by_distance {
    lassign $pair row_y dy
    if {$best_cost ne "" && $dy >= $best_cost} break
    foreach index [dict get $rows_at $row_y] {
      set start [lindex $segments $index 0]
      set free $free_sites($index)
      set ideal [expr {$start + round(double($x - $width / 2 - $start) / $site_width) * $site_width}]
      set position [lsearch -bisect -integer -index 0 $free $ideal]

      # Walk left and right of the ideal spot until no interval can be nearer
      foreach {from step} [list $position -1 [expr {$position + 1}] 1] {
        for {set i $from} {$i >= 0 && $i < [llength $free]} {incr i $step} {
          lassign [lindex $free $i] low high
          set gap [expr {$step < 0 ? $x - $high : $low - $x - $width}]
          if {$best_cost ne "" && $gap > $best_cost} break
          if {$high - $low < $width} continue
          set candidates [list $ideal [expr {$ideal - $site_width}] [expr {$ideal + $site_width}] \
            $low [expr {$high - $width}] [expr {$low + 2 * $site_width}] [expr {$high - $width - 2 * $site_width}]]
          foreach left $candidates {
            if {$left < $low || $left + $width > $high} continue
            if {$left - $low == $site_width || $high - $left - $width == $site_width} continue
            set cost [expr {abs($left + $width / 2 - $x) + $dy}]
            if {$best_cost eq "" || $cost < $best_cost} {
              set best_cost $cost
              set best [list $index $i $left]
            }
          }
        }
      }
    }
  }
  if {$best eq ""} { return "" }

  # Split the interval around the cell
  lassign $best index i left
  lassign [lindex $free_sites($index) $i] low high
  set parts {}
  if {$left > $low} { lappend parts [list $low $left] }
  if {$high > $left + $width} { lappend parts [list [expr {$left + $width}] $high] }
  set free_sites($index) [lreplace $free_sites($index) $i $i {*}$parts]
  return [list $index $left]
}

apply {{} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  if {![info exists ::env(SMAR_SPARE_TABLE)] || $::env(SMAR_SPARE_TABLE) eq ""} {
    error "spares: name the spare table to write in SMAR_SPARE_TABLE"
  }

  # Check the session
  set cell_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      error "spares: [$inst getName] is a filler, so the fillers must be removed first"
    }
    if {[string match spare_* [$inst getName]]} {
      error "spares: [$inst getName] already exists"
    }
    if {![$inst isPlaced]} {
      error "spares: [$inst getName] is not placed, so the spares cannot find the free sites"
    }
    if {![$master isBlock]} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }

  # Cluster contents: name, master, and the tie of each input. Three ties
  # serve the 22 inputs, to keep each within the Liberty fanout limit of 8
  # as the flow's tie sharing does. The flip-flop's clock, data and scan
  # inputs are held low and its reset high, so it never loads a value.
  set contents {
    sdff    sg13g2_sdfrbpq_1 {CLK low_0 D low_0 SCD low_0 SCE low_0 RESET_B high}
    mux2    sg13g2_mux2_1    {A0 low_0 A1 low_0 S low_0}
    a21o    sg13g2_a21o_1    {A1 low_1 A2 low_1 B1 low_1}
    nand2_0 sg13g2_nand2_1   {A high B high}
    nand2_1 sg13g2_nand2_1   {A high B high}
    nor2_0  sg13g2_nor2_1    {A low_1 B low_1}
    nor2_1  sg13g2_nor2_1    {A low_1 B low_1}
    buf     sg13g2_buf_1     {A high}
    inv_0   sg13g2_inv_1     {A high}
    inv_1   sg13g2_inv_1     {A low_0}
    tiehi   sg13g2_tiehi     {}
    tielo_0 sg13g2_tielo     {}
    tielo_1 sg13g2_tielo     {}
  }
  set ties {high {tiehi L_HI} low_0 {tielo_0 L_LO} low_1 {tielo_1 L_LO}}
  foreach {name master_name pins} $contents {
    if {[$db findMaster $master_name] eq "NULL"} { error "spares: no master $master_name" }
  }

  # Index the row segments by their lower edge
  set segments {}
  set rows_at {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    set index [llength $segments]
    lappend segments [list [lindex [$row getOrigin] 0] [$box xMax] [$box yMin] [$row getOrient]]
    dict lappend rows_at [$box yMin] $index
    set taken($index) {}
  }
  set row_ys [lsort -integer [dict keys $rows_at]]

  # Take the sites of placed cells, macros with their halos, and blockages
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      spares::take [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
    } else {
      spares::take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    spares::take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }

  # Keep the spares one site clear of the rail via stacks, whose Metal2 to
  # Metal4 pads would block the pins beneath them
  set shapes 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} { set via [$box getTechVia] }
          if {[[$via getBottomLayer] getName] ni {Metal1 Metal2 Metal3 Metal4}} continue
        } elseif {[[$box getTechLayer] getName] ni {Metal2 Metal3 Metal4}} {
          continue
        }
        spares::take [expr {[$box xMin] - $site_width}] [$box yMin] [expr {[$box xMax] + $site_width}] [$box yMax]
        incr shapes
      }
    }
  }
  puts "spares: [llength $segments] row segments, $shapes supply via and patch shapes kept clear"

  # Turn each segment's taken intervals into free ones on the site grid
  foreach index [array names taken] {
    lassign [lindex $segments $index] start end
    set free {}
    set edge $start
    foreach interval [lsort -integer -index 0 $taken($index)] {
      lassign $interval x0 x1
      set x0 [expr {$start + ($x0 - $start) / $site_width * $site_width}]
      set x1 [expr {$start + ($x1 - $start + $site_width - 1) / $site_width * $site_width}]
      if {$x0 > $edge} { lappend free [list $edge [expr {min($x0, $end)}]] }
      set edge [expr {max($edge, $x1)}]
    }
    if {$edge < $end} { lappend free [list $edge $end] }
    set free_sites($index) $free
  }

  # Lay a grid of about 150 um over the core, a point at each tile's
  # centre, and keep the points that fall in a row segment
  set pitch 150.0
  set core [$block getCoreArea]
  set columns [expr {max(1, round([$core dx] / $dbu / $pitch))}]
  set lines [expr {max(1, round([$core dy] / $dbu / $pitch))}]
  set step_x [expr {double([$core dx]) / $columns}]
  set step_y [expr {double([$core dy]) / $lines}]
  set points {}
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
      set y [expr {round([$core yMin] + ($line + 0.5) * $step_y)}]
      foreach row_y $row_ys {
        if {$y < $row_y || $y >= $row_y + $row_height} continue
        foreach index [dict get $rows_at $row_y] {
          lassign [lindex $segments $index] start end
          if {$x >= $start && $x < $end} { lappend points [list $x $y] }
        }
      }
    }
  }
  puts [format "spares: grid of %d by %d points, %.1f um by %.1f um apart, %d of them in the rows" \
    $columns $lines [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] [llength $points]]

  # Place each cluster around its point, largest cell first, and tie its inputs
  set table {}
  set spare_area 0
  set farthest 0
  set cluster 0
  foreach point $points {
    lassign $point x y
    set prefix spare_c$cluster
    set nets {}
    foreach {tie_net tie} $ties {
      dict set nets $tie_net [odb::dbNet_create $block ${prefix}_$tie_net]
    }
    set spread 0
    foreach {name master_name pins} $contents {
      set master [$db findMaster $master_name]
      set spot [spares::take_nearest [$master getWidth] $x $y]
      if {$spot eq ""} { error "spares: no free site for ${prefix}_$name" }
      lassign $spot index left
      lassign [lindex $segments $index] start end row_y orient
      set inst [odb::dbInst_create $block $master ${prefix}_$name]
      $inst setOrient $orient
      $inst setLocation $left $row_y
      $inst setPlacementStatus LOCKED
      foreach {pin tie_net} $pins {
        [$inst findITerm $pin] connect [dict get $nets $tie_net]
      }
      set distance [expr {(abs($left + [$master getWidth] / 2 - $x) + abs($row_y + $row_height / 2 - $y)) / double($dbu)}]
      set spread [expr {max($spread, $distance)}]
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      lappend table [format "%s,%s,%.3f,%.3f,c%d" ${prefix}_$name $master_name \
        [expr {double($left) / $dbu}] [expr {double($row_y) / $dbu}] $cluster]
    }

    # Connect the ties last, once their cells exist
    foreach {tie_net tie} $ties {
      lassign $tie tie_name pin
      [[$block findInst ${prefix}_$tie_name] findITerm $pin] connect [dict get $nets $tie_net]
    }
    puts [format "spares: c%d at (%.1f, %.1f) um, every cell within %.1f um" $cluster \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $spread]
    set farthest [expr {max($farthest, $spread)}]
    incr cluster
  }

  # Connect the supplies and check them
  global_connect
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "spares: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
      }
    }
  }

  # Write the spare table
  set out [open $::env(SMAR_SPARE_TABLE) w]
  puts $out "name,cell,x_um,y_um,cluster"
  puts $out [join $table \n]
  close $out

  puts [format "spares: %d clusters, %d cells (%d of them ties), %.1f um2, %.2f%% of the %.0f um2 of cells before" \
    $cluster [llength $table] [expr {[llength $ties] / 2 * $cluster}] $spare_area \
    [expr {100.0 * $spare_area / $cell_area}] $cell_area]
  puts [format "spares: every cell within %.1f um of its grid point (x plus y, from the cell's centre)" $farthest]
  puts "spares: wrote $::env(SMAR_SPARE_TABLE)"
  check_placement -verbose
}}
