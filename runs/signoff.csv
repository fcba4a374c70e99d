name,figure,value
matlock_nce,bench_cycles,4501
matlock_nce,bench_elements_per_us,276.55
matlock_nce,bench_latency_cycles,34
matlock_nce,cell_area_um2,10167.9
matlock_nce,core_area_um2,28373
matlock_nce,die_area_um2,29108.7
matlock_nce,excepted_endpoints,924
matlock_nce,exceptions,16
matlock_nce,hold_slack_ns,0.006388
matlock_nce,max_delays_ns,4.3236
matlock_nce,period_ns,0.904
matlock_nce,power_mw,65.0242
matlock_nce,setup_slack_ns,0.007056
matlock_nce,synth_cells,65864
matlock_nce,timed_endpoints,42821
matlock_nce,wire_length_um,384374
