# Samarinda-MAR TAP mode

set clk_period 7.5
set cfg_clk_period 20.0
set tck_period 50.0

# The flow reads a copy of this file elsewhere and names the folder instead
set constraints [expr {[info exists ::env(SMAR_CONSTRAINTS)] ? $::env(SMAR_CONSTRAINTS) : [file dirname [info script]]}]
source [file join $constraints smar_clocks.sdc]
source [file join $constraints smar_test.sdc]

# TAP mode: the chains do not shift
set_case_analysis 0 [get_ports scan_en]
# TAP mode: only SCAN raises test_mode, and its paths run at the shift
# clocks. The BIST start and enable stay free, so that the entry to and exit
# from the March test are timed.
set_case_analysis 0 $test_mode

source [file join $constraints smar_ports.sdc]
source [file join $constraints smar_crossings.sdc]
