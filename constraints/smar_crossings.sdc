# Samarinda-MAR clock crossings

# The register handshake crosses between cfg_clk and clk through
# synchronizers. Bound each way to the clk period, so that the held request
# and read data settle before the synchronized edge is used, and drop the
# hold check, which has no meaning between unrelated clocks.
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# BIST start and status cross between tck and clk through synchronizers.
# Bound and release them as above. The flow keeps the hold check both ways,
# because the shift and capture modes time clk and tck together: from tck
# to clk for scan_in into the chain heads, and from clk to tck for the BIST
# status into the TAP's synchronizer (0.034 ns short at the slow corner in
# the shift mode of the first final layout, where the flow had dropped it).
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] $clk_period
if {![info exists ::env(SMAR_FLOW)]} {
  # Release the hold checks of the BIST crossings, as above
  set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
}

# trst_n also enters a synchronizer in the clk domain, so that the BIST sees
# the TAP's reset. Bound it to its tck budget plus one clk period.
set_max_delay -ignore_clock_latency -from [get_ports trst_n] -to [get_clocks clk] [expr {$test_budget + $clk_period}]

# With scan_en at 0 scan_in reaches no register, but the scan flip-flops
# keep their SCD setup check whatever SCE holds. Bound the chain heads like
# trst_n.
set_max_delay -ignore_clock_latency -from [get_ports {scan_in[*]}] [expr {$test_budget + $clk_period}]
