# Netlist, parasitics and constraints read-back

# Read the files that the sourcing script names, since plain OpenSTA runs
# here with no environment
foreach lib $libs { read_liberty $lib }
read_verilog $netlist
link_design smar
read_spef $spef
puts "handoff_sdc_check: read $netlist and $spef"

# Check that every driver without parasitics drives nothing
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
  puts "handoff_sdc_check: FAIL unreadable annotation report"
  exit 1
}
set loaded 0
foreach line [split $report "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "handoff_sdc_check: FAIL unannotated driver $name not found"
    exit 1
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    puts "handoff_sdc_check: MISS $name drives loads without parasitics"
    incr loaded
  }
}
puts "handoff_sdc_check: $unannotated drivers without parasitics, $loaded of them with loads, $partial partly annotated"
if {$loaded > 0 || $partial > 0} {
  puts "handoff_sdc_check: FAIL parasitics do not cover the netlist"
  exit 1
}

# Read the constraints and time the block
if {[info exists sdc]} {
  read_sdc $sdc
  puts [format "handoff_sdc_check: read %s, worst setup %.6f ns, worst hold %.6f ns" $sdc \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
}
puts "handoff_sdc_check: PASS"
