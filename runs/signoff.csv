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
smar-mc_off,bench_cycles_per_block,87
smar-mc_off,bench_decision_loop_cycles,8
smar-mc_off,cell_area_um2,1.0147e+06
smar-mc_off,core_area_um2,3.07618e+06
smar-mc_off,die_area_um2,3.21489e+06
smar-mc_off,excepted_endpoints,639
smar-mc_off,exceptions,22
smar-mc_off,hold_slack_ns,0.0474
smar-mc_off,max_delays_ns,37
smar-mc_off,period_ns,7.5
smar-mc_off,power_mw,71.1471
smar-mc_off,setup_slack_ns,0.056563
smar-mc_off,synth_cells,49600
smar-mc_off,timed_endpoints,94697
smar-mc_off,wire_length_um,3.30419e+06
