name,figure,value
bbf,bench_bunches_per_cycle,3
bbf,bench_cycles,3730
bbf,bench_latency_cycles,9
bbf,bench_window_end_ns,31791.2
bbf,bench_window_start_ns,13358
bbf,cell_area_um2,766450
bbf,core_area_um2,3.87499e+06
bbf,die_area_um2,3.9626e+06
bbf,excepted_endpoints,3087
bbf,exceptions,13
bbf,hold_slack_ns,0.047159
bbf,max_delays_ns,8.5
bbf,period_ns,8.525
bbf,power_mw,95.4043
bbf,setup_slack_ns,0.849309
bbf,synth_cells,38583
bbf,timed_endpoints,21347
bbf,wire_length_um,3.45146e+06
bbf_eco,bench_bunches_per_cycle,3
bbf_eco,bench_cycles,3730
bbf_eco,bench_latency_cycles,9
bbf_eco,bench_window_end_ns,31791.2
bbf_eco,bench_window_start_ns,13358
bbf_eco,cell_area_um2,767212
bbf_eco,core_area_um2,3.87499e+06
bbf_eco,die_area_um2,3.9626e+06
bbf_eco,excepted_endpoints,3087
bbf_eco,exceptions,13
bbf_eco,hold_slack_ns,0.047159
bbf_eco,max_delays_ns,8.5
bbf_eco,period_ns,8.525
bbf_eco,power_mw,95.4131
bbf_eco,setup_slack_ns,0.849309
bbf_eco,synth_cells,38585
bbf_eco,timed_endpoints,21347
bbf_eco,wire_length_um,3.46385e+06
