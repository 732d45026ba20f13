name,figure,value
magdalena,bench_bist_cycles,5129
magdalena,bench_hop_cycles,59428
magdalena,bench_idle_end_ns,88004
magdalena,bench_idle_start_ns,28004
magdalena,bench_imaging_end_ns,6.34652e+06
magdalena,cell_area_um2,1.25717e+06
magdalena,core_area_um2,4.35373e+06
magdalena,die_area_um2,7.82321e+06
magdalena,excepted_endpoints,10490
magdalena,exceptions,29
magdalena,hold_slack_ns,0.078372
magdalena,max_delays_ns,48.6806
magdalena,period_ns,8.6806
magdalena,power_mw,96.7587
magdalena,setup_slack_ns,-0.463126
magdalena,synth_cells,113404
magdalena,timed_endpoints,85662
magdalena,wire_length_um,5.4387e+06
