# Samarinda-MAR clock tree finish

# Read the constraints again with the tree in place, so that the port
# budgets count from each clock's mean arrival at its registers
set ::clock_tree_built 1
source $::env(SMAR_CONSTRAINTS)/smar_func.sdc
estimate_parasitics -placement

# Lift every tree's mean arrival at the slow corner to the chip's common
# insertion target. The arbiter and the deinterlacer build their clk trees to
# the same figure, and in the test modes the tester drives all three clocks
# together, so cfg_clk and tck get it too. Delay stages go in at the root,
# longest first, and a stage that overshoots is taken out again.
set target 2.7
set tolerance 0.1
set stages {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# Repair setup and hold against the built trees
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
