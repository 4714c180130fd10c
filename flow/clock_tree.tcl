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

# Lift every tree's mean arrival at the slow corner to the chip's common
# insertion target of 2.7 ns. The arbiter and the deinterlacer build their
# clk trees to the same figure, and in the test modes the tester drives all
# three clocks together, so cfg_clk and tck get it too. Delay stages go in
# at the root, longest first, and a stage that overshoots is taken out
# again.
# The placement estimate reads the mean 0.13 ns later than sign-off's
# extraction of the routed tree (runs/parasitics-correlation.rst), so the
# estimate is aimed at 2.78 ns for a routed mean near 2.65 ns. The stream
# port registers then lie about 0.11 ns below and the latest sinks 0.14 ns
# above the mean, inside the 2.4 to 3.0 ns window.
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

# Repair setup and hold against the built trees
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
