name,figure,value
bbf,bench_bunches_per_cycle,3
bbf,bench_cycles,3728
bbf,bench_latency_cycles,9
bbf,bench_window_end_ns,31774.1
bbf,bench_window_start_ns,13340.9
bbf,cell_area_um2,759285
bbf,core_area_um2,3.87499e+06
bbf,die_area_um2,3.9626e+06
bbf,excepted_endpoints,3103
bbf,exceptions,13
bbf,hold_slack_ns,0.058609
bbf,max_delays_ns,8.5
bbf,period_ns,8.525
bbf,power_mw,95.8776
bbf,setup_slack_ns,1.14201
bbf,synth_cells,38543
bbf,timed_endpoints,21347
bbf,wire_length_um,3.42627e+06
bbf_eco,bench_bunches_per_cycle,3
bbf_eco,bench_cycles,3728
bbf_eco,bench_latency_cycles,9
bbf_eco,bench_window_end_ns,31774.1
bbf_eco,bench_window_start_ns,13340.9
bbf_eco,cell_area_um2,760074
bbf_eco,core_area_um2,3.87499e+06
bbf_eco,die_area_um2,3.9626e+06
bbf_eco,excepted_endpoints,3103
bbf_eco,exceptions,13
bbf_eco,hold_slack_ns,0.064998
bbf_eco,max_delays_ns,8.5
bbf_eco,period_ns,8.525
bbf_eco,power_mw,95.884
bbf_eco,setup_slack_ns,1.14201
bbf_eco,synth_cells,38545
bbf_eco,timed_endpoints,21347
bbf_eco,wire_length_um,3.43718e+06
