# Scan chain stitching

# Runs on the loaded block after global placement and before detailed
# placement, which legalises the cells added here. SMAR_CHAINS names the
# chain file; inside the flow it defaults to scan_chains.txt in RESULTS_DIR.
# Any unexpected netlist stops the script with an error.
# The chain count and the balance limit are the specification's (section Test).
set chain_count 8
set balance_limit 2.0
set scan_master sg13g2_sdfrbpq_1
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "scan_stitch: no block loaded"
}
set db [ord::get_db]
puts "scan_stitch: [$block getName]"

# Follow a net back through buffers and clock gates to an input port. Returns
# the port name, or nothing if any other cell drives the net.
proc driving_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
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

# Tell whether a flip-flop is a synchronizer's first stage: one in a synchronizer
# instance whose output feeds, through buffers, another one's D
proc first_stage {inst} {
  if {![regexp {sync|_reset\.} [$inst getName]]} { return 0 }
  set pending [list [[$inst findITerm Q] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend pending [[$load findITerm X] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "D" && [regexp {sync|_reset\.} [$load getName]]
          && [string match sg13g2_*df* $master]} {
        return 1
      }
    }
  }
  return 0
}

# Return an instance's output net, creating it if the pin is open
proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Place a new cell on top of an existing one for legalisation
proc place_beside {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Collect scan flip-flops
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set tap [string match u_tap.* [$inst getName]]
  if {$master eq $scan_master && $tap} {
    error "scan_stitch: TAP flip-flop [$inst getName] is a scan flip-flop"
  }
  if {$master ne $scan_master && !$tap && [string match sg13g2_*df* $master]} {
    error "scan_stitch: flip-flop [$inst getName] ($master) outside the TAP is not a scan flip-flop"
  }
  if {$master eq $scan_master} { lappend flops $inst }
}
set total [llength $flops]
puts "scan_stitch: $total scan flip-flops"
if {$total < $chain_count} {
  error "scan_stitch: $total scan flip-flops for $chain_count chains"
}

# Check scan inputs open and enables on scan_en
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
  error "scan_stitch: no scan_en port"
}
set scan_enable [$scan_enable getNet]
set enables_connected 0
foreach inst $flops {
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    error "scan_stitch: SCD of [$inst getName] is already connected"
  }
  set enable [$inst findITerm SCE]
  if {[$enable getNet] eq "NULL"} {
    $enable connect $scan_enable
    incr enables_connected
  } elseif {[driving_port [$enable getNet]] ne "scan_en"} {
    error "scan_stitch: SCE of [$inst getName] is not driven from scan_en"
  }
}
puts "scan_stitch: SCE on scan_en, $enables_connected connected here"

# Find clock roots
set clock_counts {}
foreach inst $flops {
  set root [driving_port [[$inst findITerm CLK] getNet]]
  if {$root ni {clk cfg_clk}} {
    error "scan_stitch: [$inst getName] has no recognised clock (traced to '$root')"
  }
  set clock_of($inst) $root
  dict incr clock_counts $root
}
puts "scan_stitch: clock roots $clock_counts"

# Find the test_mode register
set test_mode_flops {}
foreach inst [$block getInsts] {
  if {[string match u_tap.test_mode* [$inst getName]]
      && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
    lappend test_mode_flops $inst
  }
}
if {[llength $test_mode_flops] != 1} {
  error "scan_stitch: [llength $test_mode_flops] test_mode registers found, not one"
}
set test_mode [[lindex $test_mode_flops 0] findITerm Q]
if {[$test_mode getNet] eq "NULL"} {
  error "scan_stitch: test_mode register output is open"
}
set test_mode [$test_mode getNet]
puts "scan_stitch: test_mode from [[lindex $test_mode_flops 0] getName]"

# Read the scan ports
set port_heights {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach port [list scan_in\[$chain\] scan_out\[$chain\]] {
    if {[$block findBTerm $port] eq "NULL"} {
      error "scan_stitch: no port $port"
    }
  }
  set box [[$block findBTerm scan_in\[$chain\]] getBBox]
  lappend port_heights [list $chain [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort flip-flops into bands by height
set located {}
foreach inst $flops {
  set box [$inst getBBox]
  lappend located [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set located [lsort -integer -index 2 $located]
set core [$block getCoreArea]
set band_size [expr {double($total) / $chain_count}]
puts "scan_stitch: $chain_count bands of about [format %.0f $band_size] flip-flops"

# Order each band as a snake
set band_chains {}
for {set band 0} {$band < $chain_count} {incr band} {
  set first [expr {int($band * $band_size)}]
  set last [expr {$band + 1 == $chain_count ? $total - 1 : int(($band + 1) * $band_size) - 1}]
  set members [lrange $located $first $last]
  set size [llength $members]
  # The number of passes weighs the band's width, crossed once a pass,
  # against the height jumped at each step, and is even so that both ends
  # of the chain lie at the west edge.
  set height [expr {max(1, [lindex $members end 2] - [lindex $members 0 2])}]
  set xs [lsort -integer [lmap element $members {lindex $element 1}]]
  set width [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
  set passes [expr {2 * max(1, round(sqrt($size * $height / (3.0 * $width)) / 2))}]
  set order {}
  for {set pass 0} {$pass < $passes} {incr pass} {
    set row [lrange $members [expr {$pass * $size / $passes}] [expr {($pass + 1) * $size / $passes - 1}]]
    if {$pass % 2 == 0} {
      set row [lsort -integer -increasing -index 1 $row]
    } else {
      set row [lsort -integer -decreasing -index 1 $row]
    }
    foreach element $row { lappend order [lindex $element 0] }
  }
  # Group each clock tree's flip-flops, keeping the snake order within each,
  # so that a band changes tree at most once. The tail's tree goes last.
  set tail_clock $clock_of([lindex $order end])
  set leading {}
  set trailing {}
  foreach inst $order {
    if {$clock_of($inst) eq $tail_clock} { lappend trailing $inst } else { lappend leading $inst }
  }
  lappend band_chains [concat $leading $trailing]
  puts "scan_stitch: band $band: $size flip-flops in $passes passes"
}

# Give each band to the chain whose ports rank alike
set chains [dict create]
set band 0
foreach entry [lsort -integer -index 1 $port_heights] {
  dict set chains [lindex $entry 0] [lindex $band_chains $band]
  incr band
}

# Move a synchronizer's first stage away from each chain's end
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [dict get $chains $chain]
  set position [expr {[llength $order] - 1}]
  while {$position >= 0 && [first_stage [lindex $order $position]]} { incr position -1 }
  if {$position < 0} {
    error "scan_stitch: chain $chain holds only synchronizer first stages"
  }
  if {$position != [llength $order] - 1} {
    set tail [lindex $order $position]
    set order [lreplace $order $position $position]
    lappend order $tail
    puts "scan_stitch: chain $chain ends on [$tail getName], not a synchronizer's first stage"
  }
  dict set chains $chain $order
}

# Check the balance
set lengths [lmap chain [dict keys $chains] {llength [dict get $chains $chain]}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set imbalance [expr {100.0 * ($longest - $shortest) / $shortest}]
if {$imbalance > $balance_limit} {
  error "scan_stitch: chains from $shortest to $longest differ by [format %.2f $imbalance]%, over $balance_limit%"
}

# Remove the scan output ties
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm scan_out\[$chain\]]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_out\[$chain\]]
    $port connect $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal]} {
      error "scan_stitch: scan_out\[$chain\] has a load, [$inst getName]"
    }
    if {![regexp {^sg13g2_tie(lo|hi)$} [[$inst getMaster] getName]]} {
      error "scan_stitch: scan_out\[$chain\] is driven by [$inst getName], not a tie cell"
    }
    odb::dbInst_destroy $inst
  }
}
puts "scan_stitch: scan output ties removed"

# Check the lockup latch and gate cells
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set gate_master [$db findMaster sg13g2_and2_1]
set buffer_master [$db findMaster sg13g2_buf_4]
foreach master [list $latch_master $tie_master $gate_master $buffer_master] {
  if {$master eq "NULL"} {
    error "scan_stitch: a lockup, tie, gate or buffer cell is missing from the library"
  }
}
if {[$latch_master findMTerm GATE_N] eq "NULL"} {
  error "scan_stitch: sg13g2_dllrq_1 has no GATE_N; the lockup polarity needs review"
}

# Stitch the chains
set chain_file ""
if {[info exists ::env(SMAR_CHAINS)]} {
  set chain_file $::env(SMAR_CHAINS)
} elseif {[info exists ::env(RESULTS_DIR)]} {
  set chain_file $::env(RESULTS_DIR)/scan_chains.txt
} else {
  error "scan_stitch: set SMAR_CHAINS to name the chain file"
}
set output [open $chain_file w]
puts $output "# chain position instance clock"
set lockups 0
set micron [expr {double([$block getDbUnitsPerMicron])}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [dict get $chains $chain]

  # Take the scan input through a buffer of its own beside the port, for
  # the same reason as the scan output. Without one, the head flip-flop of a
  # chain that hold repair leaves alone meets the port directly.
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  [$buffer findITerm A] connect [[$block findBTerm scan_in\[$chain\]] getNet]
  set net [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm X] connect $net
  set box [[$block findBTerm scan_in\[$chain\]] getBBox]
  place_beside $buffer [$core xMin] [$box yMin]
  set previous ""
  set chain_lockups 0
  set position 0
  set wire_length 0
  foreach inst $order {
    # Insert a lockup latch at a change of clock tree
    if {$previous ne "" && $clock_of($previous) ne $clock_of($inst)} {
      # The latch is open while the launching clock is low, so it holds the
      # launched bit through the high phase in which the other tree captures.
      set name scan_lockup_${chain}_$position
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      set tie_net [odb::dbNet_create $block ${name}_reset]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [output_net $block $latch Q]
      set location [$previous getLocation]
      place_beside $latch {*}$location
      place_beside $tie {*}$location
      incr chain_lockups
    }
    # Connect scan input
    [$inst findITerm SCD] connect $net
    lassign [$inst getLocation] x y
    if {$previous ne ""} {
      set wire_length [expr {$wire_length + abs($x - $previous_x) + abs($y - $previous_y)}]
    }
    set previous_x $x
    set previous_y $y
    set net [output_net $block $inst Q]
    puts $output "$chain $position [$inst getName] $clock_of($inst)"
    set previous $inst
    incr position
  }
  # Gate the scan output with test_mode, and drive the port through a
  # buffer of its own, as the flow's port buffering does for every other
  # output (it ran before the chains reached the ports)
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_mode
  set gated [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm X] connect $gated
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm X] connect [[$block findBTerm scan_out\[$chain\]] getNet]
  set box [[$block findBTerm scan_out\[$chain\]] getBBox]
  place_beside $gate [$core xMin] [$box yMin]
  place_beside $buffer [$core xMin] [$box yMin]
  lassign [[lindex $order 0] getLocation] head_x head_y
  puts [format "scan_stitch: chain %d: %d flip-flops, %d lockup latches, %.0f um between them, head at (%.0f, %.0f) um" \
    $chain [llength $order] $chain_lockups [expr {$wire_length / $micron}] [expr {$head_x / $micron}] [expr {$head_y / $micron}]]
  incr lockups $chain_lockups
}
close $output

# Check every scan input connected
foreach inst $flops {
  if {[[$inst findITerm SCD] getNet] eq "NULL"} {
    error "scan_stitch: SCD of [$inst getName] is unconnected"
  }
}
puts [format "scan_stitch: %d chains of %d to %d flip-flops (%.2f%% apart), %d lockup latches, order in %s" \
  $chain_count $shortest $longest $imbalance $lockups $chain_file]
