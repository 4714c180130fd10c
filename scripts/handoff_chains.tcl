# Scan chain order

set chain_count 8
read_db $::env(SMAR_ODB)
set block [ord::get_db_block]
puts "handoff_chains: $::env(SMAR_ODB)"

# Return the clock port behind a clock pin, through buffers and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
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

# Return the one scan load of a net, through buffers: {kind instance pin}
# or {port name} at a scan output
proc next_element {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} { lappend found [list port [$bterm getName] ""] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$master eq "sg13g2_sdfrbpq_1" && $pin eq "SCD"} {
        lappend found [list flop $inst Q]
      } elseif {$master eq "sg13g2_dllrq_1" && $pin eq "D"} {
        lappend found [list latch $inst Q]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_and2_* $master]} {
        # the test_mode gate ahead of each scan output
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] scan loads on [$net getName]"
  }
  return [lindex $found 0]
}

# Walk each chain from scan_in to scan_out. A branch, an open pin or an
# unknown cell on the way stops the script.
set output [open $::env(SMAR_CHAIN_FILE) w]
puts $output "chain,scan_in,scan_out,element,bit,kind,instance,cell,clock"
set total_flops 0
set total_latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in "scan_in\[$chain\]"
  set scan_out "scan_out\[$chain\]"
  set port [$block findBTerm $scan_in]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "handoff_chains: no net on $scan_in" }
  set net [$port getNet]
  set element 0
  set bit 0
  set latches 0
  while 1 {
    lassign [next_element $net] kind inst pin
    if {$kind eq "port"} {
      if {$inst ne $scan_out} { error "handoff_chains: chain $chain ends at $inst" }
      break
    }
    set name [string map {\\ ""} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {$kind eq "flop"} {
      set clock [clock_port [[$inst findITerm CLK] getNet]]
      set position $bit
      incr bit
    } else {
      set clock [clock_port [[$inst findITerm GATE_N] getNet]]
      set position ""
      incr latches
    }
    if {$clock eq ""} { error "handoff_chains: no clock port found for $name" }
    puts $output "$chain,$scan_in,$scan_out,$element,$position,$kind,$name,$master,$clock"
    incr element
    if {$element > 100000} { error "handoff_chains: chain $chain does not end" }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "handoff_chains: $name/$pin is open" }
  }
  puts "handoff_chains: chain $chain: $scan_in to $scan_out, $bit flip-flops, $latches lockup latches"
  incr total_flops $bit
  incr total_latches $latches
}
close $output
puts "handoff_chains: $total_flops flip-flops and $total_latches lockup latches in $::env(SMAR_CHAIN_FILE)"
