# Placed timing

# Run through the flow's make target 'run', which loads the platform and the
# corners. Parasitics are estimated from placement, so the figures are
# estimates.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

foreach corner {slow fast} {
  set setup_wns [worst_slack -corner $corner -max]
  set setup_tns [total_negative_slack -corner $corner -max]
  set hold_wns [worst_slack -corner $corner -min]
  puts [format "placed_timing: %s corner, setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" \
    $corner $setup_wns $setup_tns $hold_wns]
}
report_checks -corner slow -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -corner slow -path_delay max -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
