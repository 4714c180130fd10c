# Samarinda-MAR clocks

# Periods come from the mode's file
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_clk_period [get_ports cfg_clk]
create_clock -name tck -period $tck_period [get_ports tck]

set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
