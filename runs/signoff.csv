name,figure,value
qsc_slice,bench_epoch_hit_latency_max_cycles,10
qsc_slice,bench_epoch_hit_updates_per_cycle,4
qsc_slice,bench_hit_latency_max_cycles,10
qsc_slice,bench_hit_updates_per_cycle,4
qsc_slice,bench_slice_hit_updates_per_cycle,0.99217
qsc_slice,bench_workload_from_ns,1176
qsc_slice,bench_workload_link_messages_per_cycle,0.903
qsc_slice,bench_workload_to_ns,3276
qsc_slice,bench_workload_updates_per_cycle,3.363
qsc_slice,cell_area_um2,4575.26
qsc_slice,core_area_um2,19408.9
qsc_slice,die_area_um2,20748.9
qsc_slice,excepted_endpoints,0
qsc_slice,exceptions,2
qsc_slice,hold_slack_ns,0.005345
qsc_slice,period_ns,1
qsc_slice,power_mw,67.8473
qsc_slice,setup_slack_ns,0.005186
qsc_slice,synth_cells,22864
qsc_slice,timed_endpoints,21456
qsc_slice,wire_length_um,233997
qsc_top,bench_epoch_hit_latency_max_cycles,10
qsc_top,bench_epoch_hit_updates_per_cycle,4
qsc_top,bench_hit_latency_max_cycles,10
qsc_top,bench_hit_updates_per_cycle,4
qsc_top,bench_workload_from_ns,1176
qsc_top,bench_workload_link_messages_per_cycle,0.903
qsc_top,bench_workload_to_ns,3276
qsc_top,bench_workload_updates_per_cycle,3.363
qsc_top,cell_area_um2,6776.33
qsc_top,core_area_um2,202629
qsc_top,die_area_um2,206559
qsc_top,excepted_endpoints,8
qsc_top,exceptions,4
qsc_top,hold_slack_ns,0.005632
qsc_top,max_delays_ns,1
qsc_top,period_ns,1
qsc_top,power_mw,560.462
qsc_top,setup_slack_ns,0.007745
qsc_top,synth_cells,25645
qsc_top,timed_endpoints,33966
qsc_top,wire_length_um,581390
