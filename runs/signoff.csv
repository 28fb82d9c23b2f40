name,figure,value
pce,bench_cycles,7230
pce,bench_result_latency_cycles,16
pce,bench_samples_per_cycle,4
pce,cell_area_um2,1.8239e+06
pce,core_area_um2,3.77016e+06
pce,die_area_um2,3.85727e+06
pce,excepted_endpoints,2036
pce,exceptions,13
pce,hold_slack_ns,0.031877
pce,max_delays_ns,28.695
pce,period_ns,8.695
pce,power_mw,40.4269
pce,setup_slack_ns,0.114159
pce,synth_cells,89444
pce,timed_endpoints,50437
pce,wire_length_um,5.75588e+06
