name,figure,value
matlock_nce,bench_cycles,4501
matlock_nce,bench_elements_per_us,276.55
matlock_nce,bench_latency_cycles,34
matlock_nce,cell_area_um2,10339.4
matlock_nce,core_area_um2,28373
matlock_nce,die_area_um2,29108.7
matlock_nce,excepted_endpoints,924
matlock_nce,exceptions,15
matlock_nce,hold_slack_ns,0.007824
matlock_nce,max_delays_ns,4.3236
matlock_nce,period_ns,0.904
matlock_nce,power_mw,65.6624
matlock_nce,setup_slack_ns,0.007124
matlock_nce,synth_cells,65613
matlock_nce,timed_endpoints,53227
matlock_nce,wire_length_um,386897
matlock_nce-eco,bench_cycles,4501
matlock_nce-eco,bench_elements_per_us,276.55
matlock_nce-eco,bench_latency_cycles,34
matlock_nce-eco,cell_area_um2,10288.5
matlock_nce-eco,core_area_um2,28373
matlock_nce-eco,die_area_um2,29108.7
matlock_nce-eco,excepted_endpoints,975
matlock_nce-eco,exceptions,15
matlock_nce-eco,hold_slack_ns,0.007296
matlock_nce-eco,max_delays_ns,4.3236
matlock_nce-eco,period_ns,0.904
matlock_nce-eco,power_mw,65.2649
matlock_nce-eco,setup_slack_ns,0.007046
matlock_nce-eco,synth_cells,65245
matlock_nce-eco,timed_endpoints,53227
matlock_nce-eco,wire_length_um,387747
matlock_nce_1229,bench_cycles,4532
matlock_nce_1229,bench_elements_per_us,307.2
matlock_nce_1229,bench_latency_cycles,34
matlock_nce_1229,cell_area_um2,11314.7
matlock_nce_1229,core_area_um2,28373
matlock_nce_1229,die_area_um2,29108.7
matlock_nce_1229,excepted_endpoints,975
matlock_nce_1229,exceptions,15
matlock_nce_1229,hold_slack_ns,0.006716
matlock_nce_1229,max_delays_ns,4.01692
matlock_nce_1229,period_ns,0.8138
matlock_nce_1229,power_mw,72.359
matlock_nce_1229,setup_slack_ns,0.009085
matlock_nce_1229,synth_cells,72669
matlock_nce_1229,timed_endpoints,53370
matlock_nce_1229,wire_length_um,427465
matlock_nce_lanes3,bench_cycles,3226
matlock_nce_lanes3,bench_elements_per_us,414.82
matlock_nce_lanes3,bench_latency_cycles,35
matlock_nce_lanes3,cell_area_um2,12466.7
matlock_nce_lanes3,core_area_um2,32543.1
matlock_nce_lanes3,die_area_um2,33331.1
matlock_nce_lanes3,excepted_endpoints,975
matlock_nce_lanes3,exceptions,15
matlock_nce_lanes3,hold_slack_ns,0.005573
matlock_nce_lanes3,max_delays_ns,4.3236
matlock_nce_lanes3,period_ns,0.904
matlock_nce_lanes3,power_mw,88.6982
matlock_nce_lanes3,setup_slack_ns,0.00704
matlock_nce_lanes3,synth_cells,80035
matlock_nce_lanes3,timed_endpoints,62247
matlock_nce_lanes3,wire_length_um,473577
