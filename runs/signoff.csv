name,figure,value
matlock_nce,bench_cycles,4507
matlock_nce,bench_elements_per_us,276.55
matlock_nce,bench_latency_cycles,40
matlock_nce,cell_area_um2,10112.2
matlock_nce,core_area_um2,28373
matlock_nce,die_area_um2,29108.7
matlock_nce,excepted_endpoints,1252
matlock_nce,exceptions,12
matlock_nce,hold_slack_ns,0.009916
matlock_nce,max_delays_ns,9.2276
matlock_nce,period_ns,0.904
matlock_nce,power_mw,66.09
matlock_nce,setup_slack_ns,0.0013
matlock_nce,synth_cells,62246
matlock_nce,timed_endpoints,39826
matlock_nce,wire_length_um,355366
