# Samarinda-MAR BIST mode

set clk_period 7.5
set cfg_clk_period 20.0
set tck_period 50.0

# The flow reads a copy of this file elsewhere and names the folder instead
set constraints [expr {[info exists ::env(SMAR_CONSTRAINTS)] ? $::env(SMAR_CONSTRAINTS) : [file dirname [info script]]}]
source [file join $constraints smar_clocks.sdc]
source [file join $constraints smar_test.sdc]

# BIST mode: the chains do not shift
set_case_analysis 0 [get_ports scan_en]
# BIST mode: RUNBIST is loaded, so the TAP holds no SCAN instruction
set_case_analysis 0 $test_mode
# BIST mode: the March test drives every macro through its BIST port
set_case_analysis 1 $bist_enable

source [file join $constraints smar_ports.sdc]
source [file join $constraints smar_crossings.sdc]
