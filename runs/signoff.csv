name,figure,value
rps,bench_admitted_per_cycle,1
rps,bench_cycles,7896
rps,bench_empty_queue_recirc_cycles,3
rps,bench_two_pass_new_per_cycle,0.5
rps,cell_area_um2,9934.36
rps,core_area_um2,31659
rps,die_area_um2,33313
rps,die_aspect_ratio,2
rps,excepted_endpoints,2748
rps,exceptions,22
rps,hold_slack_ns,0.001375
rps,max_delays_ns,2.5
rps,period_ns,1
rps,power_mw,83.7101
rps,setup_slack_ns,0.043733
rps,synth_cells,54084
rps,timed_endpoints,62238
rps,wire_length_um,693070
rps_eco,bench_admitted_per_cycle,1
rps_eco,bench_cycles,7896
rps_eco,bench_empty_queue_recirc_cycles,3
rps_eco,bench_two_pass_new_per_cycle,0.5
rps_eco,cell_area_um2,9956
rps_eco,core_area_um2,31659
rps_eco,die_area_um2,33313
rps_eco,die_aspect_ratio,2
rps_eco,excepted_endpoints,2748
rps_eco,exceptions,22
rps_eco,hold_slack_ns,0.007574
rps_eco,max_delays_ns,2.5
rps_eco,period_ns,1
rps_eco,power_mw,84.0245
rps_eco,setup_slack_ns,0.021818
rps_eco,synth_cells,54084
rps_eco,timed_endpoints,62238
rps_eco,wire_length_um,693004
