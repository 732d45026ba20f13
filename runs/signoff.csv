name,figure,value
magdalena,bench_bist_cycles,5129
magdalena,bench_hop_cycles,59428
magdalena,bench_idle_end_ns,88004
magdalena,bench_idle_start_ns,28004
magdalena,bench_imaging_end_ns,6.34652e+06
magdalena,cell_area_um2,1.25776e+06
magdalena,core_area_um2,4.35373e+06
magdalena,die_area_um2,7.82321e+06
magdalena,excepted_endpoints,10502
magdalena,exceptions,29
magdalena,hold_slack_ns,0.079837
magdalena,max_delays_ns,48.6806
magdalena,period_ns,8.6806
magdalena,power_mw,97.1993
magdalena,setup_slack_ns,0.032847
magdalena,synth_cells,113404
magdalena,timed_endpoints,85668
magdalena,wire_length_um,5.36762e+06
