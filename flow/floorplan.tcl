# Samarinda-MAR floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
puts "floorplan: die [expr {[$die dx] / double($dbu)}] x [expr {[$die dy] / double($dbu)}] um,\
  core [expr {[$core dx] / double($dbu)}] x [expr {[$core dy] / double($dbu)}] um"

# Find the macros by master and instance name
set window_master RM_IHPSG13_2P_256x32_c2_bm_bist
set vector_master RM_IHPSG13_1P_256x16_c2_bm_bist
set banks {}
set vectors {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  if {[$master getName] eq $window_master && [regexp {^u_window\.g_bank\\?\[(\d)\\?\]\.u_sram\.u_macro$} $name -> bank]} {
    dict set banks $bank $inst
  } elseif {[$master getName] eq $vector_master && [regexp {^u_candidate\.u_(upper|prev0|prev1)_sram\.u_macro$} $name -> memory]} {
    dict set vectors $memory $inst
  } else {
    error "floorplan: macro $name ([$master getName]) has no place in the plan"
  }
}
if {[dict size $banks] != 8 || [dict size $vectors] != 3} {
  error "floorplan: found [dict size $banks] window banks and [dict size $vectors] vector memories, expected 8 and 3"
}

# Sizes in database units
set bank_width [[[dict get $banks 0] getMaster] getWidth]
set bank_height [[[dict get $banks 0] getMaster] getHeight]
set vector_width [[[dict get $vectors upper] getMaster] getWidth]
set channel [expr {100 * $dbu}]
set back_gap [expr {round(11.34 * $dbu)}]
set vector_gap [expr {6 * $dbu}]

# Stack the banks in a west and an east column, flush with the core's edges.
# MX turns a bank's pin edge north, so each pair of rows faces one channel.
set west_x [$core xMin]
set east_x [expr {[$core xMax] - $bank_width}]
set row_y [list [$core yMin]]
lappend row_y [expr {[lindex $row_y 0] + $bank_height + $channel}]
lappend row_y [expr {[lindex $row_y 1] + $bank_height + $back_gap}]
lappend row_y [expr {[lindex $row_y 2] + $bank_height + $channel}]
set row_orient {MX R0 MX R0}
dict for {bank inst} $banks {
  set row [expr {$bank / 2}]
  set x [expr {$bank % 2 ? $east_x : $west_x}]
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] \
    [expr {double([lindex $row_y $row]) / $dbu}]] -orientation [lindex $row_orient $row] -exact
}

# Put the vector memories in a row above bank 6, pins north towards the
# candidate unit. The row is wider than the bank column and overhangs the
# central column.
set vector_y [expr {[lindex $row_y 3] + $bank_height + $back_gap}]
set x $west_x
foreach memory {upper prev0 prev1} {
  set inst [dict get $vectors $memory]
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] \
    [expr {double($vector_y) / $dbu}]] -orientation MX -exact
  set x [expr {$x + $vector_width + $vector_gap}]
}

# Keep cells off the macros' edges: 5 um on the pin edge leaves room for the
# pin escapes, 10 um elsewhere closes the gaps between the backs of two rows.
proc keep_out {inst pin_side} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set box [$inst getBBox]
  set pin 5.0
  set side 10.0
  set bottom [expr {$pin_side eq "south" ? $pin : $side}]
  set top [expr {$pin_side eq "north" ? $pin : $side}]
  set x1 [expr {max([$core xMin], [$box xMin] - $side * $dbu) / double($dbu)}]
  set y1 [expr {max([$core yMin], [$box yMin] - $bottom * $dbu) / double($dbu)}]
  set x2 [expr {min([$core xMax], [$box xMax] + $side * $dbu) / double($dbu)}]
  set y2 [expr {min([$core yMax], [$box yMax] + $top * $dbu) / double($dbu)}]
  create_blockage -region [list $x1 $y1 $x2 $y2]
}
foreach inst [concat [dict values $banks] [dict values $vectors]] {
  keep_out $inst [expr {[$inst getOrient] eq "MX" ? "north" : "south"}]
  set box [$inst getBBox]
  puts "floorplan: [$inst getName] at ([expr {[$box xMin] / double($dbu)}], [expr {[$box yMin] / double($dbu)}]) [$inst getOrient]"
}

# Hold the channels between facing bank rows to 40% of cells. The read,
# write and BIST registers of their banks belong there, but left free the
# placer fills them with other logic, and the wires of the banks then
# overflow at the mouths into the central column.
foreach lower {0 2} {
  set y1 [expr {double([lindex $row_y $lower] + $bank_height) / $dbu}]
  set y2 [expr {double([lindex $row_y [expr {$lower + 1}]]) / $dbu}]
  foreach x [list $west_x $east_x] {
    set x1 [expr {double($x) / $dbu}]
    set x2 [expr {double($x + $bank_width) / $dbu}]
    create_blockage -region [list $x1 $y1 $x2 $y2] -max_density 40
    puts "floorplan: channel ($x1, $y1) to ($x2, $y2) held to 40% of cells"
  }
}

# Cut the rows under the macros and their keep-outs, the narrow gaps
# between the vector memories included
cut_rows -halo_width_x 10 -halo_width_y 5

# Find a port, or a bus's bits from bit 0 up
proc bits {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} { return [list $name] }
  set found {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^$name\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend found [list $index [$bterm getName]]
    }
  }
  if {![llength $found]} { error "floorplan: no port $name" }
  return [lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }]
}
proc stream {name} {
  concat [bits ${name}_valid] [bits ${name}_ready] [bits ${name}_data]
}

# Put the streams on the north edge in the arbiter's order, with clk in the
# middle of the edge. Metal4 tracks are 0.48 um apart, and the pins 15.
set north [concat [stream vin] [stream vout] [stream cur] [bits clk] [bits rst_n] [stream out] [stream ref]]
set pitch 7.2
set grid 0.48
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set middle [expr {round($die_width / 2 / $grid) * $grid}]
set first [expr {$middle - [lsearch $north clk] * $pitch}]
set index 0
foreach pin $north {
  place_pin -pin_name $pin -layer Metal4 -location [list [expr {$first + $index * $pitch}] $die_height] -force_to_die_boundary
  incr index
}
puts "floorplan: [llength $north] pins on the north edge from x = $first um"

# Put the register port, the TAP and scan on the west edge, from the north
# corner down, above the vector memories. Metal3 tracks are 0.42 um apart,
# and the pins 9.
set west [concat [bits cfg_clk] [bits cfg_rst_n] [bits cfg_req] [bits cfg_we] [bits cfg_addr] [bits cfg_wdata] \
  [bits cfg_ack] [bits cfg_rdata] [bits tck] [bits trst_n] [bits tms] [bits tdi] [bits tdo] \
  [bits scan_en] [bits scan_in] [bits scan_out]]
set pitch 3.78
set grid 0.42
set top [expr {round(($die_height - 40.0) / $grid) * $grid}]
set index 0
foreach pin $west {
  place_pin -pin_name $pin -layer Metal3 -location [list 0 [expr {$top - $index * $pitch}]] -force_to_die_boundary
  incr index
}
puts "floorplan: [llength $west] pins on the west edge down from y = $top um"

# Check that every port has its place
set placed [llength [concat $north $west]]
set ports [llength [lsearch -all -inline -not [lmap bterm [$block getBTerms] { $bterm getSigType }] {[PG]*}]]
if {$placed != $ports} {
  error "floorplan: placed $placed of $ports ports"
}
