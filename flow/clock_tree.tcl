# Samarinda-MAR clock tree finish

# Read the constraints again with the tree in place, so that the port
# budgets count from each clock's mean arrival at its registers
set ::clock_tree_built 1
source $::env(SMAR_CONSTRAINTS)/smar_func.sdc
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Split every tree net that drives more than the Liberty fanout limit of 8.
# The builder leaves the root of a small tree, such as cfg_clk's, with
# twice that. Each group of up to 8 loads, taken in x order, gets a copy of
# the driver placed at its middle.
set fanout_limit 8
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { lappend loads $iterm }
  }
  if {$driver eq "" || [llength $loads] <= $fanout_limit} continue
  set cell [[$driver getMaster] getName]
  if {![string match sg13g2_buf_* $cell]} { set cell sg13g2_buf_8 }
  set sorted [lsort -integer -index 0 [lmap iterm $loads { list [lindex [$iterm getAvgXY] 1] $iterm }]]
  set groups [expr {([llength $sorted] + $fanout_limit - 1) / $fanout_limit}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sorted [expr {$group * $fanout_limit}] [expr {($group + 1) * $fanout_limit - 1}]]
    set pins [lmap member $members { get_pins "[[[lindex $member 1] getInst] getName]/[[[lindex $member 1] getMTerm] getName]" }]
    set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex [[lindex $member 1] getAvgXY] 1 }]] / [llength $members] / double($dbu)}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex [[lindex $member 1] getAvgXY] 2 }]] / [llength $members] / double($dbu)}]
    insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
      -buffer_name "[$net getName]_split_$group" -net_name "[$net getName]_split_$group"
  }
  puts "clock_tree: [$net getName] split from [llength $loads] loads into $groups groups"
}

# Bring each far leaf driver to its registers. The builder places a leaf
# buffer at its tree level's tap, which on the small tck tree stood 340 um
# from the TAP flip-flops that it clocks; the routed leaf wire then carried
# 0.153 pF and their clock pin slew read 151.8 ps at the typical corner
# against the 150 ps limit (runs/clean-signoff.rst). The placement estimate
# put that slew below 64 others, so the rule goes on distance: a leaf net,
# one that drives no buffer, delay cell, inverter or clock gate, whose
# driver stands more than 250 um from the middle of its registers gets an
# sg13g2_buf_4 at that middle driving all of them. The long wire then has
# one load besides the builder's dummy loads, which stay on the driver. This runs ahead of the root delay, which counts the new stage.
set leaf_distance 250.0
set far_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set loads {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf_|dlygate|inv_|s?lgcp)} [[$inst getMaster] getName]]} {
      # A stage whose output drives nothing is one of the builder's dummy
      # loads, which stays on the driver
      set output [$inst findITerm [expr {[string match *lgcp* [[$inst getMaster] getName]] ? "GCLK" : [string match *inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
        set leaf 0
        break
      }
      continue
    }
    lappend loads $iterm
  }
  if {!$leaf || ![llength $loads]} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set x 0.0
  set y 0.0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
  if {$distance > $leaf_distance} { lappend far_leaves [list $net $loads $x $y $distance] }
}
set count 0
foreach far $far_leaves {
  lassign $far net loads x y distance
  set name "leaf_near_$count"
  set pins [lmap iterm $loads { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -buffer_name $name -net_name ${name}_out
  [[lindex $loads 0] getNet] setSigType CLOCK
  puts [format "clock_tree: %s drove %d loads from %.0f um, now through %s" [$net getName] [llength $loads] $distance $name]
  incr count
}
puts "clock_tree: $count far leaf nets given a buffer beside their loads"

# Lift every tree's mean arrival at the slow corner to the chip's common
# insertion target of 2.7 ns. The arbiter and the deinterlacer build their
# clk trees to the same figure, and in the test modes the tester drives all
# three clocks together, so cfg_clk and tck get it too. Delay stages go in
# at the root, longest first, and a stage that overshoots is taken out
# again.
# The placement estimate reads the mean 0.13 ns later than sign-off's
# extraction of the routed tree (runs/parasitics-correlation.rst), so the
# estimate is aimed at 2.78 ns.
set target 2.78
set tolerance 0.05
set stages {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_8}

# Take a stage out again, its loads back on its input
proc remove_stage {inst} {
  set block [ord::get_db_block]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

foreach clock {clk cfg_clk tck} {
  set mean [mean_clock_arrival $clock slow]
  puts [format "clock_tree: %s mean arrival %.3f ns at the slow corner before the root delay" $clock $mean]
  set added 0
  foreach cell $stages {
    while {$target - $mean > $tolerance} {
      # Place the stage beside the port, between it and the tree
      set port [$block findBTerm $clock]
      set root [$port getNet]
      set pin [[lindex [$port getBPins] 0] getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set name "${clock}_root_delay_$added"
      insert_buffer -buffer_cell $cell -net [$root getName] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_out
      set loads [[$port getNet] getITerms]
      set inst [[lindex $loads 0] getInst]
      if {[llength $loads] != 1 || [[$inst getMaster] getName] ne $cell} {
        error "clock_tree: the $cell stage on $clock is not the port's only load"
      }
      [[$inst findITerm X] getNet] setSigType CLOCK
      set previous $mean
      set mean [mean_clock_arrival $clock slow]
      if {$mean - $target > $tolerance} {
        remove_stage $inst
        set mean $previous
        break
      }
      incr added
    }
  }
  puts [format "clock_tree: %s mean arrival %.3f ns at the slow corner after %d delay stages" $clock $mean $added]
}

# Find the registers on stream port paths in every mode. The test modes
# add paths that the functional case analysis of test_mode and the BIST
# enable cuts.
unset_case_analysis $bist_enable
unset_case_analysis $test_mode
set stream_pins {}
set stream_inputs [get_ports {rst_n cur_* ref_* vin_* vout_ready out_ready}]
set stream_outputs [get_ports {cur_ready ref_ready vin_ready vout_* out_*}]
foreach pin [get_fanout -from $stream_inputs -endpoints_only -flat -trace_arcs enabled] {
  if {[$pin is_top_level_port]} continue
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {setup recovery}} {
      dict set stream_pins [get_full_name [$edge from_pin]] 1
    }
  }
  $edges finish
}
foreach pin [get_fanin -to $stream_outputs -startpoints_only -flat -trace_arcs enabled] {
  if {![$pin is_top_level_port]} { dict set stream_pins [get_full_name $pin] 1 }
}
set_case_analysis 0 $bist_enable
set_case_analysis 0 $test_mode

# Lift the early stream port registers into the window. The routed tree
# spans about 0.5 ns with the port registers at its early end, and there
# the estimate reads about 0.25 ns late (2.486 ns estimated against
# 2.239 ns routed for the earliest, on the layout of commit b04b10c). The
# port registers below 2.72 ns on each leaf net get a stage of their own,
# which is made longer until the earliest of them is above that floor.
# Their routed arrival then stays above 2.4 ns with about 0.05 ns to
# spare, and the other sinks on the leaf keep their arrival.
set stream_floor 2.72
set lift_cells {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Return {pin arrival} of each stream port register below the floor
proc early_stream_pins {stream_pins floor} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins means
  set early {}
  dict for {pin corners} $pins {
    if {![dict exists $stream_pins [get_full_name $pin]]} continue
    set arrival [expr {[dict get $corners slow] * 1e9}]
    if {$arrival < $floor} { lappend early [list $pin $arrival] }
  }
  return $early
}

set lifted 0
set registers 0
for {set pass 0} {$pass < [llength $lift_cells]} {incr pass} {
  set early [early_stream_pins $stream_pins $stream_floor]
  puts "clock_tree: pass $pass, [llength $early] stream port registers below $stream_floor ns"
  if {![llength $early]} break

  # Make a lift stage longer, or give a leaf's port registers a new one
  set groups {}
  foreach member $early {
    set iterm [sta::sta_to_db_pin [lindex $member 0]]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    set inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    if {$inst ne "NULL" && [string match stream_lift_* [$inst getName]]} {
      dict set longer [$inst getName] $inst
    } else {
      dict lappend groups [$net getName] $member
    }
  }
  dict for {net members} $groups {
    set loads [lmap member $members { lindex $member 0 }]
    set x 0.0
    set y 0.0
    foreach load $loads {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set count [llength $loads]
    set name "stream_lift_$lifted"
    insert_buffer -buffer_cell [lindex $lift_cells 0] -load_pins $loads \
      -location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]] -buffer_name $name -net_name ${name}_out
    [[sta::sta_to_db_pin [lindex $loads 0]] getNet] setSigType CLOCK
    incr lifted
    incr registers $count
  }
  if {[info exists longer]} {
    dict for {name inst} $longer {
      set next [expr {[lsearch $lift_cells [[$inst getMaster] getName]] + 1}]
      if {$next < [llength $lift_cells]} {
        # After the new stages: a stage inserted after a resize in the same
        # pass stopped the flow (EST-0104, inconsistent parasitics state)
        replace_cell [$inst getName] [lindex $lift_cells $next]
      }
    }
    unset longer
  }
}
set early [early_stream_pins $stream_pins $stream_floor]
puts [format "clock_tree: %d stream port registers lifted on %d leaves, %d still below %.2f ns, clk mean %.3f ns" \
  $registers $lifted [llength $early] $stream_floor [mean_clock_arrival clk slow]]

# Repair setup and hold against the built trees
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
