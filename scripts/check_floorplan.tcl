# Floorplan and scan check

# Usage: openroad -no_init -exit scripts/check_floorplan.tcl, with SMAR_ODB
# naming the placed database. Run from the repository root.

# A miss listed under its key in the project's list of open items
# (tb/pending or signoff/pending, whichever exists) is open and does not
# fail the check, but a listed key that passes does, since its row must go.
set misses 0
set open 0
set pending {}
set pending_file ""
foreach candidate {tb/pending signoff/pending} {
  if {[file exists $candidate]} { set pending_file $candidate }
}
if {$pending_file ne ""} {
  set rows [open $pending_file]
  foreach line [split [read $rows] "\n"] {
    if {[regexp {^(floorplan\.\S+)\s+(.+)$} $line -> key reason]} { dict set pending $key $reason }
  }
  close $rows
}
proc pass {what} { puts "  ok    $what" }
proc miss {what {key ""}} {
  if {$key ne "" && [dict exists $::pending $key]} {
    puts "  OPEN  $what ($::pending_file: $key)"
    dict unset ::pending $key
    incr ::open
    return
  }
  puts "  MISS  $what"
  incr ::misses
}
proc check {condition what {key ""}} {
  if {[uplevel 1 [list expr $condition]]} { pass $what } else { miss $what $key }
}

if {![info exists ::env(SMAR_ODB)] || ![file exists $::env(SMAR_ODB)]} {
  puts "check_floorplan: no placed database (set SMAR_ODB)"
  exit 1
}
read_db $::env(SMAR_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} { return [expr {double($value) / $::dbu}] }
puts "check_floorplan: $::env(SMAR_ODB)"

# Outline
puts "outline"
set ratio [expr {double([$die dx]) / [$die dy]}]
check {abs($ratio - 1.6) <= 0.005} "die aspect ratio [format %.4f $ratio] is 1.6:1 within 0.005"
set frozen {2268.0 1417.5}
check {[um [$die dx]] == [lindex $frozen 0] && [um [$die dy]] == [lindex $frozen 1]} \
  "die [um [$die dx]] x [um [$die dy]] um is the outline frozen at RTL freeze ([join $frozen { x }] um)"
set cell_area 0.0
set flow_buffer_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
    if {[string match sg13g2_buf_* [$master getName]] && [regexp {^[a-z_]+\d+$} [$inst getName]]} {
      set flow_buffer_area [expr {$flow_buffer_area + $area}]
    }
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set utilization [expr {100.0 * ($cell_area - $flow_buffer_area + $macro_area) / $core_area}]
puts [format "  cells %.0f um2 (%.0f um2 of them buffers from placement), macros %.0f um2, core %.0f um2" \
  $cell_area $flow_buffer_area $macro_area $core_area]
puts [format "  placed utilization %.1f%%" $placed]
# Judge the frozen utilization at placement only, before the clock tree and
# repair add cells that carry no name of their own kind
if {[info exists ::env(SMAR_AFTER_PLACEMENT)]} {
  puts "  utilization of the design cells is judged on the placed database, not here"
} else {
  check {abs($utilization - 54.0) <= 2.0} [format "design cells and macros fill %.1f%% of the core, 54%% within 2 points" $utilization] \
    floorplan.utilization
}

# Macros: rows, orientation and keep-outs
puts "macros"
set expected {}
foreach bank {0 1 2 3 4 5 6 7} {
  set column [expr {$bank % 2 ? "east" : "west"}]
  set orient [expr {($bank / 2) % 2 ? "R0" : "MX"}]
  dict set expected "u_window.g_bank\\\[$bank\\\].u_sram.u_macro" [list RM_IHPSG13_2P_256x32_c2_bm_bist $orient $column]
}
foreach memory {upper prev0 prev1} {
  dict set expected "u_candidate.u_${memory}_sram.u_macro" [list RM_IHPSG13_1P_256x16_c2_bm_bist MX west]
}
check {[llength $macros] == 11} "[llength $macros] macros, 11 planned"
dict for {name plan} $expected {
  lassign $plan master orient column
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    miss "$name is missing"
    continue
  }
  set box [$inst getBBox]
  check {[[$inst getMaster] getName] eq $master} "$name is a $master"
  check {[$inst getOrient] eq $orient} "$name faces [expr {$orient eq "MX" ? "north" : "south"}] ([$inst getOrient], planned $orient)"
  check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name is fixed ([$inst getPlacementStatus])"
  if {[string match u_window* $name]} {
    set edge [expr {$column eq "west" ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
    check {$edge} "$name is flush with the core's $column edge"
  }
}
foreach bank {0 1} {
  set box [[$block findInst "u_window.g_bank\\\[$bank\\\].u_sram.u_macro"] getBBox]
  check {[$box yMin] == [$core yMin]} "bank $bank is flush with the core's south edge"
}

# Keep cells off each macro: 5 um on the pin edge, 10 um elsewhere
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set pin_north [expr {[$inst getOrient] eq "MX"}]
  set x1 [expr {[$box xMin] - 10 * $dbu}]
  set x2 [expr {[$box xMax] + 10 * $dbu}]
  set y1 [expr {[$box yMin] - ($pin_north ? 10 : 5) * $dbu}]
  set y2 [expr {[$box yMax] + ($pin_north ? 5 : 10) * $dbu}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x1 && [$cell_box xMin] < $x2 && [$cell_box yMax] > $y1 && [$cell_box yMin] < $y2} {
      if {$intruders < 5} { puts "  [$cell getName] lies in the keep-out of [$inst getName]" }
      incr intruders
    }
  }
}
check {$intruders == 0} "no cell in a macro keep-out ($intruders found)"

# Placement legality, macros included
set failed [catch {check_placement} message]
check {!$failed} "check_placement is clean[expr {$failed ? " ($message)" : ""}]"

# Pins: sides, layers and the arbiter's order
puts "pins"
proc bits {name} {
  set found {}
  foreach bterm [$::block getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} { return [list $bterm] }
    if {[regexp "^$name\\\[(\\d+)\\\]\$" $bterm_name -> index]} { lappend found [list $index $bterm] }
  }
  return [lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }]
}
proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { return $box }
  }
  return ""
}
set north {}
foreach group {vin vout cur clk rst_n out ref} {
  if {$group in {clk rst_n}} {
    lappend north {*}[bits $group]
  } else {
    lappend north {*}[bits ${group}_valid] {*}[bits ${group}_ready] {*}[bits ${group}_data]
  }
}
set west {}
foreach name {cfg_clk cfg_rst_n cfg_req cfg_we cfg_addr cfg_wdata cfg_ack cfg_rdata tck trst_n tms tdi tdo scan_en scan_in scan_out} {
  lappend west {*}[bits $name]
}
set bad_side 0
set bad_order 0
set last_x -1
foreach bterm $north {
  set box [pin_box $bterm]
  if {$box eq "" || [[$box getTechLayer] getName] ne "Metal4" || [$box yMax] != [$die yMax]} {
    if {$bad_side < 5} { puts "  [$bterm getName] is not on Metal4 at the north edge" }
    incr bad_side
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$x <= $last_x} { incr bad_order }
  set last_x $x
}
check {[llength $north] == 268 && $bad_side == 0} "[llength $north] stream, clk and rst_n pins on Metal4 at the north edge ($bad_side off)"
check {$bad_order == 0} "north pins run west to east as vin, vout, cur, clk, rst_n, out, ref ($bad_order out of order)"
set clk_box [pin_box [lindex [bits clk] 0]]
set clk_x [um [expr {([$clk_box xMin] + [$clk_box xMax]) / 2}]]
check {abs($clk_x - [um [$die dx]] / 2) < 10} "clk enters at x = $clk_x um, the middle of the north edge"
set bad_side 0
foreach bterm $west {
  set box [pin_box $bterm]
  if {$box eq "" || [[$box getTechLayer] getName] ne "Metal3" || [$box xMin] != [$die xMin]} {
    if {$bad_side < 5} { puts "  [$bterm getName] is not on Metal3 at the west edge" }
    incr bad_side
  }
}
check {[llength $west] == 99 && $bad_side == 0} "[llength $west] register port, TAP and scan pins on Metal3 at the west edge ($bad_side off)"
set signal_ports [llength [lsearch -all -not [lmap bterm [$block getBTerms] { $bterm getSigType }] {[PG]*}]]
check {$signal_ports == [llength $north] + [llength $west]} "every signal port is on the north or west edge"

# Layers: signals up to Metal5, supply up to TopMetal1, nothing on TopMetal2
puts "layers"
set settings [open flow/config.mk]
set config [read $settings]
close $settings
set settings [open flow/fastroute.tcl]
set fastroute [read $settings]
close $settings
check {[regexp -line {^export MAX_ROUTING_LAYER = Metal5$} $config]} "flow/config.mk routes signals up to Metal5"
check {[regexp -line {^set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5$} $fastroute]} "flow/fastroute.tcl routes signals and clocks on Metal2 to Metal5"
set top_supply ""
set order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {[lsearch $order $layer] > [lsearch $order $top_supply]} { set top_supply $layer }
    }
  }
}
check {$top_supply eq "TopMetal1"} "the supply grid ends on TopMetal1 (top: $top_supply)"
puts "  routed signal wires are held to Metal5 by the sign-off routing check"

# Supply
puts "supply"
foreach net {VDD VSS} {
  set result [catch {check_power_grid -net $net} message]
  check {$result == 0} "$net reaches every supply pin from the grid"
}
set loose 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr loose }
  }
}
check {$loose == 0} "every macro supply pin is on VDD or VSS ($loose loose)"

# Scan: every flip-flop outside the TAP is a scan flip-flop
puts "scan"
set scan 0
set plain_outside 0
set tap_scan 0
set tap_plain 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  set in_tap [string match u_tap.* [$inst getName]]
  if {$master eq "sg13g2_sdfrbpq_1"} {
    if {$in_tap} { incr tap_scan } else { incr scan }
  } elseif {[regexp {^sg13g2_s?df} $master]} {
    if {$in_tap} {
      incr tap_plain
    } else {
      if {$plain_outside < 5} { puts "  [$inst getName] ($master) is not a scan flip-flop" }
      incr plain_outside
    }
  }
}
puts "  $scan scan flip-flops, $tap_plain plain flip-flops in the TAP"
check {$scan > 0 && $plain_outside == 0} "every flip-flop outside the TAP is sg13g2_sdfrbpq_1 ($plain_outside are not)"
check {$tap_scan == 0} "no TAP flip-flop is scanned ($tap_scan are)"
puts "  chain count, order and balance: scripts/check_chains.tcl"

dict for {key reason} $pending {
  puts "  MISS  $pending_file lists $key, which no longer misses"
  incr misses
}

if {$misses} {
  puts "check_floorplan: FAIL, $misses misses"
  exit 1
}
puts "check_floorplan: PASS[expr {$open ? ", $open open in $pending_file" : ""}]"
