name,figure,value
pce,bench_cycles,7267
pce,bench_result_latency_cycles,16
pce,bench_samples_per_cycle,4
pce,cell_area_um2,1.83264e+06
pce,core_area_um2,3.77016e+06
pce,die_area_um2,3.85727e+06
pce,excepted_endpoints,2034
pce,exceptions,13
pce,hold_slack_ns,0.023476
pce,max_delays_ns,28.695
pce,period_ns,8.695
pce,power_mw,40.3149
pce,setup_slack_ns,0.132424
pce,synth_cells,89629
pce,timed_endpoints,50309
pce,wire_length_um,5.77786e+06
pce_trim,bench_cycles,7267
pce_trim,bench_result_latency_cycles,16
pce_trim,bench_samples_per_cycle,4
pce_trim,cell_area_um2,1.83588e+06
pce_trim,core_area_um2,3.46372e+06
pce_trim,die_area_um2,3.54831e+06
pce_trim,excepted_endpoints,2034
pce_trim,exceptions,13
pce_trim,hold_slack_ns,0.030751
pce_trim,max_delays_ns,28.695
pce_trim,period_ns,8.695
pce_trim,power_mw,40.4012
pce_trim,setup_slack_ns,0.1186
pce_trim,synth_cells,89629
pce_trim,timed_endpoints,50309
pce_trim,wire_length_um,5.74037e+06
