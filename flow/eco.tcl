# Samarinda-MAR timing ECO

# Load the routed layout with the sign-off extraction of each corner. The
# flow's own extraction reads the worst paths about 0.34 ns better.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
set ::clock_tree_built 1
source $::env(SMAR_CONSTRAINTS)/smar_func.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_start_$corner.spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Report the slack of every corner
proc report_slack {when} {
  foreach corner {slow fast} {
    puts [format "eco: %s, %s corner: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $when $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  }
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts "eco: $when: $slews slew and $caps capacitance violations"
}
report_slack "routed"
report_checks -corner slow -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -corner slow -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end

# Note every cell's master and place
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Keep the flow's dont-use list, which the stage scripts set and the
# loader does not. Without it the repair sized u_match.sad_group[0] up to
# sg13g2_sdfrbpq_2, which no chain check, shift model or chain table knows.
set_dont_use $::env(DONT_USE_CELLS)

# Open the routing for changes
remove_fillers
global_route -start_incremental

# Repair against estimates from the routing guides with the fitted layer
# parasitics. Read against the extraction instead, every net that the
# repair adds has no parasitics at all, and a round on the eco2 layout
# read +0.009 ns where sign-off then found -0.209 ns. The estimate read
# the same layout 0.07 ns worse than sign-off, and its one round closed
# setup at +0.021 ns on sign-off's extraction.
estimate_parasitics -global_routing
report_slack "estimated"

# Repair slew, capacitance and timing with the flow's margins, because the
# estimate reads the far pins of long nets to several macros below their
# extracted slew
# The functional constraints hold the BIST enable and test mode registers
# at 0, and repair_design skips a constant net. Release them for this
# repair, because the BIST enable now reaches the eleven collars across the
# die (5.1 ns of slew unbuffered) and sign-off reads slew in every mode.
# Hold the port buffers, because setup repair removed the one of
# scan_in[5] in a round and left the port driving logic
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
puts "eco: [llength $port_cells] port cells held"

unset_case_analysis $bist_enable
unset_case_analysis $test_mode
repair_design -slew_margin 30 -cap_margin 40 -verbose
set_case_analysis 0 $bist_enable
set_case_analysis 0 $test_mode
report_slack "after design repair"
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
report_slack "after timing repair"
foreach inst $port_cells {
  $inst setDoNotTouch 0
}

# Legalize only new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take up the wires of every net whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* $name]} continue
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master x y
    if {$master eq [[$inst getMaster] getName] && [list $x $y] eq [$inst getLocation]} continue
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
puts "eco: [dict size $touched] nets to route again"

# Route the changed nets
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -or_seed 1 -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}

# Fill and write the layout
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
