name,figure,value
smar,bench_cycles_per_block,87
smar,bench_decision_loop_cycles,8
smar,cell_area_um2,996127
smar,core_area_um2,3.07618e+06
smar,die_area_um2,3.21489e+06
smar,excepted_endpoints,639
smar,exceptions,22
smar,hold_slack_ns,0.049767
smar,max_delays_ns,37
smar,period_ns,7.5
smar,power_mw,71.0913
smar,setup_slack_ns,0.062266
smar,synth_cells,49482
smar,timed_endpoints,94667
smar,wire_length_um,3.27139e+06
