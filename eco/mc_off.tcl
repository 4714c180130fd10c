# Samarinda-MAR functional ECO, MC_OFF

# Load the routed 1.0 layout and the cones that eco/cones.py wrote
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_mc_off_start.odb 5_mc_off_start.sdc
source $::env(RESULTS_DIR)/mc_off_cone.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_master sg13g2_sdfrbpq_1
set leaf_buffer_master sg13g2_buf_4
set fanout_limit 8
set counts [dict create]
set step_start [clock seconds]

# Note each step's time in the stage's record
set record [open $::env(RESULTS_DIR)/mc_off_record.txt a]
proc step_done {name} {
  set seconds [expr {[clock seconds] - $::step_start}]
  puts "mc_off: $name done in $seconds s"
  puts $::record "step layout_[string map {" " _} $name] $seconds"
  flush $::record
  set ::step_start [clock seconds]
}

# Names in the database escape the brackets of bit selects
proc layout_name {name} {
  return [string map [list \[ \\\[ \] \\\]] $name]
}

proc find_inst {name} {
  set inst [$::block findInst [layout_name $name]]
  if {$inst eq "NULL"} { error "mc_off: no instance $name in the layout" }
  return $inst
}

proc is_diode {iterm} {
  return [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Count a net's loads as the fanout limit does, leaving out antenna diodes
proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode $iterm]} { incr loads }
  }
  return $loads
}

# Every pin change goes through these two, so that the wires of the nets
# involved are taken up before routing
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched [$net getName] 1 }
}
proc attach {iterm net} {
  touch [$iterm getNet]
  $iterm connect $net
  touch $net
}
proc detach {iterm} {
  touch [$iterm getNet]
  $iterm disconnect
}

proc new_net {name} {
  set base [layout_name $name]
  set net_name $base
  set suffix 0
  while {[$::block findNet $net_name] ne "NULL"} {
    set net_name ${base}_[incr suffix]
  }
  return [odb::dbNet_create $::block $net_name]
}

proc new_inst {master_name name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} { error "mc_off: no cell $master_name" }
  if {[$::block findInst [layout_name $name]] ne "NULL"} { error "mc_off: instance $name exists already" }
  set inst [odb::dbInst_create $::block $master [layout_name $name]]
  lappend ::added $inst
  return $inst
}

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

# Follow a net up through buffers to a clock gate's output or a port
proc clock_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set iterm [driver $net]
    if {$iterm eq ""} { return "" }
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Of some nets from one source, pick the one whose driver is nearest to a
# point and that has room for one more load
proc nearest_with_room {nets x y} {
  set best ""
  foreach net $nets {
    if {[load_count $net] >= $::fanout_limit} continue
    set iterm [driver $net]
    if {$iterm eq ""} continue
    set far [distance [$iterm getInst] $x $y]
    if {$best eq "" || $far < $best_far} {
      set best $net
      set best_far $far
    }
  }
  return $best
}

# Nets that drive a pin of some kind and come from one source
proc nets_from {source masters pin} {
  set nets {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
  }
  set found {}
  dict for {name net} $nets {
    if {[clock_source $net] eq $source} { lappend found $net }
  }
  return $found
}

# Note every start cell's master and place
remove_fillers
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
puts "mc_off: [dict size $start] cells in the 1.0 layout, fillers removed"

# Open the routing for changes
global_route -start_incremental
step_done "loading"

# Create the new registers
set added {}
set nets [dict create]
set new_registers {}
foreach entry $cone_registers {
  lassign $entry name kind master root
  if {$kind ne "new"} continue
  if {$master ne "sg13g2_dfrbpq_1"} { error "mc_off: new register $name is a $master" }
  set inst [new_inst $scan_master $name]
  lappend new_registers $inst
  dict incr counts registers
}

# Find the layout net of every leaf
set port_buffers 0
foreach entry $cone_leaves {
  lassign $entry net kind name pin
  switch $kind {
    port {
      set bterm [$block findBTerm [layout_name $name]]
      if {$bterm eq "NULL"} { error "mc_off: no port $name" }
      set layout_net [$bterm getNet]
      # Read an input behind its port buffer, because every port that
      # switches must see exactly one buffer
      set loads [lmap iterm [$layout_net getITerms] { if {[is_diode $iterm]} continue; set iterm }]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
          set layout_net [[$buffer findITerm X] getNet]
          incr port_buffers
        }
      }
    }
    state - new {
      set iterm [[find_inst $name] findITerm $pin]
      if {$iterm eq "NULL"} { error "mc_off: $name has no pin $pin" }
      set layout_net [$iterm getNet]
      if {$layout_net eq "NULL"} {
        if {$kind eq "new"} {
          set layout_net [new_net $net]
        } else {
          set layout_net [new_net ${name}_$pin]
        }
        attach $iterm $layout_net
      }
    }
    default { error "mc_off: unknown leaf kind $kind" }
  }
  dict set nets $net $layout_net
}
puts "mc_off: [llength $cone_leaves] leaves found in the layout, $port_buffers of them behind port buffers"

# Copy the gates of the cones
foreach entry $cone_gates {
  lassign $entry name master pins
  set inst [new_inst $master mc_off_[string trim $name _]]
  dict incr counts gates
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "mc_off: $master has no pin $pin" }
    if {[$iterm isOutputSignal]} {
      if {[dict exists $nets $net]} { error "mc_off: net $net has two drivers" }
      set layout_net [new_net mc_off_net_[string trim $net _]]
      attach $iterm $layout_net
      dict set nets $net $layout_net
    }
  }
}
foreach entry $cone_gates {
  lassign $entry name master pins
  set inst [$block findInst mc_off_[string trim $name _]]
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm isOutputSignal]} continue
    if {![dict exists $nets $net]} { error "mc_off: gate $name reads $net, which nothing drives" }
    attach $iterm [dict get $nets $net]
  }
}

# Connect each cone to its register's D pin
set old_nets {}
foreach entry $cone_registers {
  lassign $entry name kind master root
  if {![dict exists $nets $root]} { error "mc_off: the cone of $name ends at $root, which nothing drives" }
  set pin [[find_inst $name] findITerm D]
  if {$kind eq "changed"} {
    lappend old_nets [$pin getNet]
    detach $pin
  }
  attach $pin [dict get $nets $root]
}
puts "mc_off: [llength $cone_registers] registers on new cones, [dict get $counts gates] gates copied"

# Remove every old gate and buffer left driving nothing. Nets are kept by
# name, because a net met twice may have been destroyed in between.
set removed {}
set diodes 0
set pending [lmap net $old_nets { $net getName }]
while {[llength $pending] > 0} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [load_count $net] > 0} continue
  set iterm [driver $net]
  if {$iterm ne ""} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match sg13g2_*df* [$master getName]] || [$master isBlock] || [$inst isDoNotTouch]} {
      error "mc_off: [$inst getName] ([$master getName]) would be left driving nothing"
    }
    set outputs [lmap other [$inst getITerms] {
      if {![$other isOutputSignal] || [$other getNet] eq "NULL"} continue
      set other
    }]
    if {[llength $outputs] != 1} { error "mc_off: [$inst getName] has [llength $outputs] outputs" }
    foreach other [$inst getITerms] {
      set input [$other getNet]
      if {![$other isInputSignal] || $input eq "NULL" || [$input isSpecial]} continue
      detach $other
      lappend pending [$input getName]
    }
    lappend removed [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
  }
  foreach other [$net getITerms] {
    if {[is_diode $other]} {
      odb::dbInst_destroy [$other getInst]
      incr diodes
    }
  }
  dict unset touched $name
  odb::dbNet_destroy $net
}
puts "mc_off: [llength $removed] old gates and buffers removed, with $diodes antenna diodes on their nets"
step_done "netlist change"

# Place each new cell at the middle of the nets it joins, with the start
# cells' pins fixed and the new cells' places refined in turn
proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set new_names [dict create]
foreach inst $added { dict set new_names [$inst getName] 1 }
set places [dict create]
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set weight 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set points {}
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || [is_diode $other]} continue
        if {[dict exists $new_names [$other_inst getName]]} {
          if {[dict exists $places [$other_inst getName]]} { lappend points [dict get $places [$other_inst getName]] }
        } else {
          lappend points [centre $other_inst]
        }
      }
      foreach bterm [$net getBTerms] { lappend points [centre $bterm] }
      if {[llength $points] == 0} continue
      set net_x 0.0
      set net_y 0.0
      foreach point $points {
        set net_x [expr {$net_x + [lindex $point 0]}]
        set net_y [expr {$net_y + [lindex $point 1]}]
      }
      set sum_x [expr {$sum_x + $net_x / [llength $points]}]
      set sum_y [expr {$sum_y + $net_y / [llength $points]}]
      incr weight
    }
    if {$weight > 0} {
      dict set places [$inst getName] [list [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]]
    }
  }
}
foreach inst $added {
  if {![dict exists $places [$inst getName]]} { error "mc_off: [$inst getName] joins no placed pin" }
  lassign [dict get $places [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# Legalize only the new cells
proc legalize {free} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $free [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize $new_names
set moves {}
foreach inst $added {
  lassign [dict get $places [$inst getName]] x y
  lassign [centre $inst] placed_x placed_y
  lappend moves [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / $dbu}]
}
puts [format "mc_off: %d new cells legalized, %.1f um from their targets on average, %.1f um at most" \
  [llength $added] [expr {[tcl::mathop::+ {*}$moves] / [llength $moves]}] [tcl::mathfunc::max {*}$moves]]
step_done "placement"

# Reset the new registers from their neighbours' reset nets
foreach {name neighbour} $cone_neighbours {
  set inst [find_inst $name]
  set reset [[[find_inst $neighbour] findITerm RESET_B] getNet]
  if {[load_count $reset] >= $fanout_limit} {
    lassign [centre $inst] x y
    set reset [nearest_with_room [nets_from [clock_source $reset] {sg13g2_sdfrbpq_1 sg13g2_dfrbpq_1} RESET_B] $x $y]
    if {$reset eq ""} { error "mc_off: no reset net with room for $name" }
  }
  attach [$inst findITerm RESET_B] $reset
  puts "mc_off: $name reset from [$reset getName], as $neighbour"
}

# Read the chain order
set chain_file $::env(RESULTS_DIR)/scan_chains.txt
set chain_lines [dict create]
set chain_tails [dict create]
set input [open $chain_file]
while {[gets $input line] >= 0} {
  if {[string match "#*" $line]} continue
  lassign [split $line " "] chain position name clock
  dict lappend chain_lines $chain $line
  dict set chain_tails $chain [list $name $clock]
}
close $input

# Follow a net back through buffers and clock gates to an input port
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set iterm [driver $net]
    if {$iterm eq ""} { return "" }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Find the pin on a chain's scan path behind a net: the scan output gate's
# input, or the first buffer before it that serves the scan path alone
proc scan_path_pin {net chain} {
  set pending [list $net]
  set gate ""
  while {[llength $pending] > 0 && $gate eq ""} {
    set pending [lassign $pending next]
    foreach iterm [$next getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst getName] eq "scan_out_gate_$chain"} {
        set gate $iterm
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  if {$gate eq ""} { error "mc_off: no scan output gate of chain $chain behind [$net getName]" }
  set pin $gate
  while {[$pin getNet] ne $net && [load_count [$pin getNet]] == 1} {
    set buffer [[driver [$pin getNet]] getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$buffer getMaster] getName]]} break
    set pin [$buffer findITerm A]
  }
  return $pin
}

# Put each new register at the tail of the nearest chain on its clock tree
set scan_enables [nets_from scan_en {sg13g2_sdfrbpq_1} SCE]
foreach {name neighbour} $cone_neighbours {
  set inst [find_inst $name]
  lassign [centre $inst] x y
  set clock [clock_port [[[find_inst $neighbour] findITerm CLK] getNet]]
  set best ""
  dict for {chain tail} $chain_tails {
    lassign $tail tail_name tail_clock
    if {$tail_clock ne $clock} continue
    set far [distance [$block findInst $tail_name] $x $y]
    if {$best eq "" || $far < $best_far} {
      set best $chain
      set best_far $far
    }
  }
  if {$best eq ""} { error "mc_off: no chain ends on the $clock tree" }
  set tail [$block findInst [lindex [dict get $chain_tails $best] 0]]
  set tail_net [[$tail findITerm Q] getNet]
  set pin [scan_path_pin $tail_net $best]
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [new_net ${name}_Q]
    attach [$inst findITerm Q] $output
  }
  detach $pin
  attach $pin $output
  attach [$inst findITerm SCD] $tail_net
  set enable [[$tail findITerm SCE] getNet]
  if {[load_count $enable] >= $fanout_limit} {
    set enable [nearest_with_room $scan_enables $x $y]
    if {$enable eq ""} { error "mc_off: no scan enable net with room for $name" }
  }
  attach [$inst findITerm SCE] $enable
  set position [llength [dict get $chain_lines $best]]
  dict lappend chain_lines $best "$best $position [$inst getName] $clock"
  dict set chain_tails $best [list [$inst getName] $clock]
  puts [format "mc_off: %s at the tail of chain %d after %s (%.0f um away), scan enable %s, scan path pin %s/%s" \
    $name $best [$tail getName] [expr {$best_far / double($dbu)}] [$enable getName] \
    [[$pin getInst] getName] [[$pin getMTerm] getName]]
}

# Write the chain order and check the balance
set output [open $chain_file w]
puts $output "# chain position instance clock"
set lengths {}
foreach chain [lsort -integer [dict keys $chain_lines]] {
  foreach line [dict get $chain_lines $chain] { puts $output $line }
  lappend lengths [llength [dict get $chain_lines $chain]]
}
close $output
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set imbalance [expr {100.0 * ($longest - $shortest) / $shortest}]
if {$imbalance > 2.0} {
  error "mc_off: chains from $shortest to $longest differ by [format %.2f $imbalance]%, over 2%"
}
puts [format "mc_off: chains of %d to %d flip-flops (%.2f%% apart), order in %s" $shortest $longest $imbalance $chain_file]

# Clock each new register from the nearest leaf of its neighbour's clock
# domain with room for a sink, or from a new leaf buffer beside it
set flop_masters {sg13g2_sdfrbpq_1 sg13g2_dfrbpq_1}
set leaf_buffers {}
foreach {name neighbour} $cone_neighbours {
  set inst [find_inst $name]
  lassign [centre $inst] x y
  set domain [clock_source [[[find_inst $neighbour] findITerm CLK] getNet]]
  set leaves [nets_from $domain $flop_masters CLK]
  set leaf [nearest_with_room $leaves $x $y]
  if {$leaf eq ""} {
    set nearest ""
    foreach net $leaves {
      set far [distance [[driver $net] getInst] $x $y]
      if {$nearest eq "" || $far < $nearest_far} {
        set nearest $net
        set nearest_far $far
      }
    }
    set parent [[[[driver $nearest] getInst] findITerm A] getNet]
    if {[load_count $parent] >= $fanout_limit} { error "mc_off: the clock net [$parent getName] has no room" }
    set buffer [new_inst $leaf_buffer_master clkbuf_mc_off_[llength $leaf_buffers]]
    lappend leaf_buffers $buffer
    attach [$buffer findITerm A] $parent
    set leaf [new_net clknet_mc_off_[llength $leaf_buffers]]
    attach [$buffer findITerm X] $leaf
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    puts "mc_off: new leaf buffer [$buffer getName] on [$parent getName], beside $name"
  }
  attach [$inst findITerm CLK] $leaf
  puts [format "mc_off: %s clocked from %s (%d sinks, domain %s, %.0f um from its driver)" $name [$leaf getName] \
    [load_count $leaf] $domain [expr {[distance [[driver $leaf] getInst] $x $y] / double($dbu)}]]
}
if {[llength $leaf_buffers] > 0} {
  set free [dict create]
  foreach buffer $leaf_buffers { dict set free [$buffer getName] 1 }
  legalize $free
}
dict set counts leaf_buffers [llength $leaf_buffers]
step_done "scan and clock"

# Add the spare cells, which place and tie themselves
if {$::env(SMAR_ECO_SPARES)} {
  set spares_before [llength [$block getInsts]]
  source [file join [file dirname [info script]] spares.tcl]
  dict set counts spares [expr {[llength [$block getInsts]] - $spares_before}]
} else {
  puts "mc_off: note: spare cells left out (SMAR_ECO_SPARES=0)"
  dict set counts spares 0
}
step_done "spares"

# Check that no start cell moved
check_placement -verbose
set moved 0
set gone 0
foreach {name entry} $start {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr gone
    continue
  }
  lassign $entry master x y
  if {[list $x $y] ne [$inst getLocation]} {
    puts "mc_off: [$inst getName] moved"
    incr moved
  }
}
if {$moved > 0} { error "mc_off: $moved start cells moved" }
if {$gone != [llength $removed] + $diodes} {
  error "mc_off: $gone start cells are gone, [expr {[llength $removed] + $diodes}] were removed"
}

# Take up the wires of every net whose pins changed
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} continue
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}
set rerouted 0
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  incr rerouted
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "mc_off: $rerouted nets to route"

# Route the changed nets
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/mc_off_drc.rpt -or_seed 1 -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
puts $record "layout antenna_rounds $rounds"
step_done "routing"

# Write the record of the change
set output [open $::env(RESULTS_DIR)/mc_off_cells.txt w]
puts $output "# change kind instance cell x_um y_um"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] || [string match FILLER* $name]} continue
  set master [[$inst getMaster] getName]
  if {[string match spare_* $name]} {
    set kind spare
  } elseif {[lsearch -exact $leaf_buffers $inst] >= 0} {
    set kind leaf_buffer
  } elseif {[lsearch -exact $new_registers $inst] >= 0} {
    set kind register
  } elseif {[string match mc_off_* $name]} {
    set kind cone
  } elseif {[string match sg13g2_antenna* $master]} {
    set kind diode
  } else {
    error "mc_off: [$inst getName] ($master) was added by no step of the ECO"
  }
  lassign [$inst getLocation] x y
  puts $output [format "added %s %s %s %.2f %.2f" $kind $name $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
foreach entry $removed {
  lassign $entry name master
  lassign [dict get $start $name] - x y
  puts $output [format "removed gate %s %s %.2f %.2f" $name $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $output
puts "mc_off: summary: [dict get $counts registers] new registers, [dict get $counts gates] cone gates,\
  [dict get $counts leaf_buffers] leaf buffers, [dict get $counts spares] spare cells,\
  [llength $removed] old gates and $diodes diodes removed, $rerouted nets rerouted, 0 start cells moved"
puts $record "added register [dict get $counts registers]"
puts $record "added cone [dict get $counts gates]"
puts $record "added leaf_buffer [dict get $counts leaf_buffers]"
puts $record "added spare [dict get $counts spares]"
puts $record "removed gate [llength $removed]"
puts $record "removed diode $diodes"
puts $record "rerouted nets $rerouted"

# Fill and write the layout
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_mc_off_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
step_done "writing"
close $record
