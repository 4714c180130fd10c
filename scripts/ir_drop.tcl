# Static IR drop at the specification's load

proc fail {message} {
  puts "ir_drop: FAIL $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set root [file normalize [file join [file dirname [info script]] ..]]
set work [file normalize [setting SMAR_IR_DIR $root/build/ir]]
set toml [setting SMAR_TOML $root/signoff/smar.toml]
set threads [setting SMAR_THREADS 3]
set corners [setting SMAR_CORNERS {slow typ fast}]
set scale 1.25
set limit_pct 2.0
file mkdir $work

# Feed points from the sign-off configuration
set reader {
import sys, tomllib
with open(sys.argv[1], "rb") as f:
    sources = tomllib.load(f).get("power", {}).get("sources", {})
for net in ("VDD", "VSS"):
    points = sources.get(net)
    if not points:
        sys.exit(f"no power.sources.{net}")
    if len(points) != 6:
        sys.exit(f"power.sources.{net} has {len(points)} points, not six")
    for layer, x, y in points:
        print(net, layer, float(x), float(y))
}
if {[catch {exec python3 -c $reader $toml} sources]} { fail "feed points from $toml: $sources" }
set handle [open $work/sources.txt w]
puts $handle $sources
close $handle
puts "ir_drop: [llength [split $sources \n]] feed points from $toml"

foreach case_name {workload bist} {
  if {![catch {exec grep {^POWER window} $work/$case_name.sim.log} window]} {
    foreach line [split $window \n] { puts "ir_drop: $case_name: $line" }
  }
}

# One session for each corner and case, since each case reads its own
# mode's constraints
set ::env(SMAR_IR_DIR) $work
set ::env(SMAR_IR_SOURCES) $work/sources.txt
foreach corner $corners {
  foreach case_name {workload bist} {
    set ::env(SMAR_CORNER) $corner
    set ::env(SMAR_IR_CASE) $case_name
    set name $corner.$case_name
    set result $work/$name.result
    file delete -force $result
    set log [open $work/$name.log w]
    set started [clock seconds]
    set session [open "|openroad -no_init -no_splash -threads $threads -exit $root/scripts/power_case.tcl 2>@1"]
    set psm {}
    while {[gets $session line] >= 0} {
      puts $log $line
      if {[string match power_case:* $line] || [string match {*ERROR*} $line] || [string match {*PSM-*} $line]} {
        puts "ir_drop: $name: $line"
      }
      # Keep PSM's own report of each net
      regexp {^Net\s*:\s*(\S+)} $line -> psm_net
      if {[regexp {^Total power\s*:\s*(\S+) W} $line -> watts]} { dict set psm $psm_net total_mw [expr {1e3 * $watts}] }
      if {[regexp {^Worstcase IR drop\s*:\s*(\S+) V} $line -> volts]} { dict set psm $psm_net drop_mv [expr {1e3 * $volts}] }
    }
    close $log
    if {[catch {close $session}]} { fail "$name session failed, see $work/$name.log" }
    if {![file readable $result]} { fail "$name gave no result, see $work/$name.log" }
    set values {}
    set handle [open $result]
    while {[gets $handle line] >= 0} { dict set values [lindex $line 0] [lrange $line 1 end] }
    close $handle
    foreach key {power_mw macro_mw supply_v coverage_pct parasitics VDD VSS} {
      if {![dict exists $values $key]} { fail "$result has no $key" }
    }

    # PSM must carry the whole of report_power's load, and its own worst
    # node counts where it lies above the worst pin.
    set power [lindex [dict get $values power_mw] 0]
    foreach net_name {VDD VSS} {
      if {![dict exists $psm $net_name total_mw] || ![dict exists $psm $net_name drop_mv]} {
        fail "no PSM report for $net_name in $work/$name.log"
      }
      set carried [dict get $psm $net_name total_mw]
      if {abs($carried - $power) > 0.01 * $power} {
        fail [format "%s: PSM carries %.2f mW on %s, report_power gives %.2f mW" $name $carried $net_name $power]
      }
      set pin [dict get $values $net_name]
      lset pin 0 [expr {max([lindex $pin 0], [dict get $psm $net_name drop_mv])}]
      dict set values $net_name $pin
    }
    dict set cases $corner $case_name $values
    puts "ir_drop: $name took [expr {[clock seconds] - $started}] s"
  }
}

puts "ir_drop:"
puts [format "ir_drop: %-6s %-9s %9s %10s %9s  %s" corner case power_mW macros_mW pins_pct parasitics]
foreach corner $corners {
  foreach case_name {workload bist} {
    set values [dict get $cases $corner $case_name]
    puts [format "ir_drop: %-6s %-9s %9.2f %10.2f %9.1f  %s" $corner $case_name [dict get $values power_mw] \
      [dict get $values macro_mw] [dict get $values coverage_pct] [dict get $values parasitics]]
  }
}

# At each corner the load is 1.25 times the larger case. Static drop is
# linear in the load currents, so each drop is PSM's at the case's own power
# times 1.25. The other case is shown at 1.25 times its own power.
puts "ir_drop:"
puts "ir_drop: drops are PSM's worst at each case's own power times $scale, as static drop is linear in the load"
puts [format "ir_drop: %-6s %-4s %-9s %8s %8s %7s %6s  %s" corner net case load_mW drop_mV pct limit location]
set verdict PASS
foreach corner $corners {
  set workload [lindex [dict get $cases $corner workload power_mw] 0]
  set bist [lindex [dict get $cases $corner bist power_mw] 0]
  set judged [expr {$bist > $workload ? "bist" : "workload"}]
  set supply [lindex [dict get $cases $corner $judged supply_v] 0]
  foreach case_name [list $judged [expr {$judged eq "bist" ? "workload" : "bist"}]] {
    set load [expr {$scale * [lindex [dict get $cases $corner $case_name power_mw] 0]}]
    foreach net_name {VDD VSS} {
      lassign [dict get $cases $corner $case_name $net_name] drop instance terminal x y
      set scaled [expr {$scale * $drop}]
      set pct [expr {0.1 * $scaled / $supply}]
      if {$case_name ne $judged} {
        set status info
      } elseif {$pct <= $limit_pct} {
        set status pass
      } else {
        set status FAIL
        set verdict FAIL
      }
      puts [format "ir_drop: %-6s %-4s %-9s %8.2f %8.2f %6.3f%% %5.1f%%  %s/%s (%.1f, %.1f) %s" \
        $corner $net_name $case_name $load $scaled $pct $limit_pct $instance $terminal $x $y $status]
    }
  }
}
puts "ir_drop: $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
