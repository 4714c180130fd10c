# Samarinda-MAR functional mode

set clk_period 7.5
set cfg_clk_period 20.0
set tck_period 50.0

# The flow reads a copy of this file elsewhere and names the folder instead
set constraints [expr {[info exists ::env(SMAR_CONSTRAINTS)] ? $::env(SMAR_CONSTRAINTS) : [file dirname [info script]]}]
source [file join $constraints smar_clocks.sdc]
source [file join $constraints smar_test.sdc]

# Hold the chains still, except in the flow (see the end of this file)
if {![info exists ::env(SMAR_FLOW)]} {
  # Functional mode: the chains do not shift
  set_case_analysis 0 [get_ports scan_en]
}
# Functional mode: the TAP holds no SCAN instruction
set_case_analysis 0 $test_mode
# Functional mode: the March test is not running
set_case_analysis 0 $bist_enable

source [file join $constraints smar_ports.sdc]
source [file join $constraints smar_crossings.sdc]

# Leave scan_en free in the flow, because the resizer does not buffer a net
# that case analysis holds constant
if {[info exists ::env(SMAR_FLOW)]} {
  # Flow only: bound scan_en like trst_n, to its tck budget plus one clk
  # period into the scan enables and clock gates
  set_max_delay -ignore_clock_latency -from [get_ports scan_en] [expr {$test_budget + $clk_period}]
}
