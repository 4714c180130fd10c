# Samarinda-MAR scan capture mode

# The tester drives all three clocks from one timing set, so they are timed
# together.
set clk_period 50.0
set cfg_clk_period 50.0
set tck_period 50.0

# The flow reads a copy of this file elsewhere and names the folder instead
set constraints [expr {[info exists ::env(SMAR_CONSTRAINTS)] ? $::env(SMAR_CONSTRAINTS) : [file dirname [info script]]}]
source [file join $constraints smar_clocks.sdc]
source [file join $constraints smar_test.sdc]

# Capture mode: every scan flip-flop takes its functional input
set_case_analysis 0 [get_ports scan_en]
# Capture mode: the TAP holds the SCAN instruction, which bypasses the reset
# synchronizers and opens the scan outputs
set_case_analysis 1 $test_mode

source [file join $constraints smar_ports.sdc]
