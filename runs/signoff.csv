name,figure,value
pce,bench_cycles,7230
pce,bench_result_latency_cycles,16
pce,bench_samples_per_cycle,4
pce,cell_area_um2,1.82261e+06
pce,core_area_um2,3.77016e+06
pce,die_area_um2,3.85727e+06
pce,excepted_endpoints,2036
pce,exceptions,13
pce,hold_slack_ns,0.030912
pce,max_delays_ns,28.695
pce,period_ns,8.695
pce,power_mw,39.9628
pce,setup_slack_ns,0.118293
pce,synth_cells,89444
pce,timed_endpoints,50437
pce,wire_length_um,5.7585e+06
