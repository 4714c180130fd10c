# Samarinda-MAR functional ECO, repair round

# Load the layout with the sign-off extraction of each corner
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_repair_start.odb 5_repair_start.sdc
set ::clock_tree_built 1
source $::env(SMAR_CONSTRAINTS)/smar_func.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_repair_start_$corner.spef
}
set block [ord::get_db_block]

# Report the slack of every corner
proc report_slack {when} {
  foreach corner {slow fast} {
    puts [format "repair: %s, %s corner: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $when $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  }
  puts "repair: $when: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}
report_slack "extracted"
report_checks -corner slow -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -corner fast -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end

# Note every start cell's master and place
remove_fillers
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Keep the flow's dont-use list, which the loader does not set, so that no
# flip-flop is sized to a type that the chain checks do not know
set_dont_use $::env(DONT_USE_CELLS)

# Repair against estimates, because the nets that a repair adds have no
# extracted parasitics. The placement estimate is taken, with its wire
# figures fitted to sign-off's extraction, because repair_design stopped
# with RSZ-0074 on the routing guides of an unchanged scan enable net
# (net31136) once the ECO's routing had moved pin access points.
global_route -start_incremental
estimate_parasitics -placement
report_slack "estimated"

# Hold the port buffers, so that every port keeps exactly one
set port_cells {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend port_cells $inst
    }
  }
}
puts "repair: [llength $port_cells] port cells held"

# Repair slew, capacitance and timing by sizing and buffering only. The
# BIST enable and test mode are released for the design repair, because
# sign-off reads slew in every mode and the functional case analysis
# holds both constant.
unset_case_analysis $bist_enable
unset_case_analysis $test_mode
repair_design -slew_margin 30 -cap_margin 40 -verbose
set_case_analysis 0 $bist_enable
set_case_analysis 0 $test_mode
report_slack "after design repair"
set skips {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
repair_timing -setup -setup_margin 0.05 -repair_tns 100 {*}$skips -verbose
repair_timing -hold -hold_margin 0.05 {*}$skips -verbose
report_slack "after timing repair"
foreach inst $port_cells {
  $inst setDoNotTouch 0
}

# Index the rows and the unchanged cells by row
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set occupied [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name] || [[$inst getMaster] isBlock]} continue
  if {[lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# Size a resized start cell back where it no longer fits its place, so
# that no start cell has to move
set resized 0
set sized_back {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} continue
  lassign [dict get $start $name] master x y
  if {$master eq [[$inst getMaster] getName]} continue
  set box [$inst getBBox]
  set fits 0
  foreach span [dict get $rows [$box yMin]] {
    if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]} { set fits 1 }
  }
  if {$fits && [dict exists $occupied [$box yMin]]} {
    foreach span [dict get $occupied [$box yMin]] {
      if {[lindex $span 0] < [$box xMax] && [lindex $span 1] > [$box xMin]} { set fits 0 }
    }
  }
  if {$fits} {
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    incr resized
  } else {
    lappend sized_back "$name [[$inst getMaster] getName]"
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
}
puts "repair: $resized start cells resized in place, [llength $sized_back] sized back for lack of room"
foreach entry $sized_back { puts "repair:   sized back $entry" }
report_slack "after sizing back"

# Legalize only the new cells
set locked {}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} {
    incr added
    continue
  }
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "repair: $added buffers added"

# Check that no start cell moved
set moved 0
foreach inst $locked {
  lassign [dict get $start [$inst getName]] master x y
  if {[list $x $y] ne [$inst getLocation]} { incr moved }
}
if {$moved > 0} { error "repair: $moved start cells moved" }

# Take up the wires of every net whose pins changed
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    lassign [dict get $start $name] master x y
    if {$master eq [[$inst getMaster] getName]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "repair: summary: $added buffers added, $resized cells resized, [llength $sized_back] sized back,\
  [dict size $touched] nets rerouted"
set record [open $::env(RESULTS_DIR)/mc_off_record.txt a]
set round $::env(SMAR_ROUND)
puts $record "round $round added repair_buffer $added"
puts $record "round $round resized start_cell $resized"
puts $record "round $round sized_back start_cell [llength $sized_back]"
puts $record "round $round rerouted nets [dict size $touched]"

# Route the changed nets
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/mc_off_repair_drc.rpt -or_seed 1 -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}

puts $record "round $round antenna_rounds $rounds"
close $record

# Fill and write the layout
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_repair_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
