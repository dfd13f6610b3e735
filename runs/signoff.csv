name,figure,value
rps,bench_admitted_per_cycle,1
rps,bench_cycles,7896
rps,bench_empty_queue_recirc_cycles,3
rps,bench_two_pass_new_per_cycle,0.5
rps,cell_area_um2,9962.76
rps,core_area_um2,31659
rps,die_area_um2,33313
rps,die_aspect_ratio,2
rps,excepted_endpoints,2944
rps,exceptions,26
rps,hold_slack_ns,0.001205
rps,max_delays_ns,2.5
rps,period_ns,1
rps,power_mw,83.5241
rps,setup_slack_ns,0.043545
rps,synth_cells,54074
rps,timed_endpoints,62436
rps,wire_length_um,685969
rps_eco,bench_admitted_per_cycle,1
rps_eco,bench_cycles,7896
rps_eco,bench_empty_queue_recirc_cycles,3
rps_eco,bench_two_pass_new_per_cycle,0.5
rps_eco,cell_area_um2,9979.88
rps_eco,core_area_um2,31659
rps_eco,die_area_um2,33313
rps_eco,die_aspect_ratio,2
rps_eco,excepted_endpoints,2944
rps_eco,exceptions,26
rps_eco,hold_slack_ns,0.006996
rps_eco,max_delays_ns,2.5
rps_eco,period_ns,1
rps_eco,power_mw,83.8363
rps_eco,setup_slack_ns,0.024335
rps_eco,synth_cells,54074
rps_eco,timed_endpoints,62436
rps_eco,wire_length_um,686207
