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

# Open the routing for changes
remove_fillers
global_route -start_incremental

# Find the leaf nets of the clk tree and their sinks' late arrival
proc clk_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sinks {}
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[regexp {^(CLK|A_CLK|B_CLK|A_BIST_CLK|B_BIST_CLK|GATE_N)$} [[$iterm getMTerm] getName]]
                && ![string match *slgcp* [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      } else {
        set sinks {}
        break
      }
    }
    if {$driver eq "" || [llength $sinks] == 0} continue
    set clocks [lmap clock [get_property [get_pins [lindex $sinks 0]] clocks] { get_name $clock }]
    if {[lsearch -exact $clocks clk] < 0} continue
    dict set leaves [$net getName] $sinks
  }
  return $leaves
}

proc late_arrivals {sinks} {
  lmap sink $sinks { get_property [get_pins $sink] arrival_max_rise }
}

# Find the registers on stream port paths
set stream_pins {}
set stream_inputs [get_ports {rst_n cur_* ref_* vin_* vout_ready out_ready}]
set stream_outputs [get_ports {cur_ready ref_ready vin_ready vout_* out_*}]
foreach pin [get_fanout -from $stream_inputs -endpoints_only -flat -trace_arcs enabled] {
  if {[$pin is_top_level_port]} continue
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {setup recovery}} { dict set stream_pins [get_full_name [$edge from_pin]] 1 }
  }
  $edges finish
}
foreach pin [get_fanin -to $stream_outputs -startpoints_only -flat -trace_arcs enabled] {
  if {![$pin is_top_level_port]} { dict set stream_pins [get_full_name $pin] 1 }
}

# Lift early clk leaves. A leaf more than 0.45 ns ahead of the latest sink
# counts against the skew limit of 0.6 ns, and a stream port register
# below 2.55 ns late (about 2.43 ns midway) lies under the chips' common
# insertion window. Only buffers are used as stages, because a delay cell
# driving a leaf's whole wire was read 0.3 ns faster here than after
# routing, before its output net had parasitics.
set leaves [clk_leaves]
set latest 0.0
dict for {net sinks} $leaves {
  set latest [tcl::mathfunc::max $latest {*}[late_arrivals $sinks]]
}
puts [format "eco: %d clk leaves, latest late arrival %.3f ns, %d stream port registers" \
  [dict size $leaves] $latest [dict size $stream_pins]]
set stages {sg13g2_buf_2 sg13g2_buf_4}
set added 0
dict for {net_name sinks} $leaves {
  set floor [expr {$latest - 0.45}]
  foreach sink $sinks {
    if {[dict exists $stream_pins $sink]} { set floor [tcl::mathfunc::max $floor 2.55] }
  }
  set earliest [tcl::mathfunc::min {*}[late_arrivals $sinks]]
  if {$earliest >= $floor} continue
  set start $earliest
  set net_stages 0
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  lassign [$driver getAvgXY] found x y
  foreach cell $stages {
    while {$earliest < $floor} {
      set name "clk_leaf_delay_$added"
      set stage [insert_buffer -buffer_cell $cell -net [[$driver getNet] getName] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $name -net_name ${name}_out]
      set inst [$block findInst [get_full_name $stage]]
      [[$inst findITerm A] getNet] setSigType CLOCK
      [[$inst findITerm X] getNet] setSigType CLOCK
      set arrivals [late_arrivals $sinks]
      if {[tcl::mathfunc::max {*}$arrivals] > $latest - 0.02} {
        # Take the stage out, its loads back on its input
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        foreach iterm [$output getITerms] {
          if {[$iterm getInst] eq $inst} continue
          $iterm disconnect
          $iterm connect $input
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        break
      }
      set earliest [tcl::mathfunc::min {*}$arrivals]
      incr added
      incr net_stages
    }
  }
  puts [format "eco: %s: %d stages, earliest late arrival %.3f to %.3f ns" $net_name $net_stages $start $earliest]
}
puts "eco: $added clock delay stages"
report_slack "after clock balancing"

# Repair slew, capacitance and timing against the extracted wires
repair_design -slew_margin 10 -cap_margin 10 -verbose
report_slack "after design repair"
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
report_slack "after timing repair"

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
