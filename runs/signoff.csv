name,figure,value
merc_slice,bench_cycles,2964
merc_slice,bench_groups_window_end_ns,3566
merc_slice,bench_groups_window_start_ns,2231
merc_slice,bench_host_lines_per_kcycle,1000
merc_slice,bench_random_bits_window_end_ns,5011
merc_slice,bench_random_bits_window_start_ns,3899
merc_slice,bench_random_order_lines_per_kcycle,1000
merc_slice,bench_random_slice_lines_per_kcycle,736
merc_slice,bench_rotation_lines_per_kcycle,1000
merc_slice,bench_rotation_window_end_ns,1898
merc_slice,bench_rotation_window_start_ns,563
merc_slice,bench_workload_window_end_ns,2898
merc_slice,bench_workload_window_start_ns,674
merc_slice,cell_area_um2,11312.2
merc_slice,core_area_um2,20061.9
merc_slice,die_area_um2,20166.2
merc_slice,excepted_endpoints,4736
merc_slice,exceptions,9
merc_slice,hold_slack_ns,0.008545
merc_slice,max_delays_ns,10
merc_slice,period_ns,1.111
merc_slice,power_mw,77.9531
merc_slice,setup_slack_ns,0.038367
merc_slice,synth_cells,55961
merc_slice,timed_endpoints,82000
merc_slice,wire_length_um,737030
merc_top,bench_cycles,2964
merc_top,bench_groups_window_end_ns,3566
merc_top,bench_groups_window_start_ns,2231
merc_top,bench_host_lines_per_kcycle,1000
merc_top,bench_random_bits_window_end_ns,5011
merc_top,bench_random_bits_window_start_ns,3899
merc_top,bench_random_order_lines_per_kcycle,1000
merc_top,bench_random_slice_lines_per_kcycle,736
merc_top,bench_rotation_lines_per_kcycle,1000
merc_top,bench_rotation_window_end_ns,1898
merc_top,bench_rotation_window_start_ns,563
merc_top,bench_workload_window_end_ns,2898
merc_top,bench_workload_window_start_ns,674
merc_top,cell_area_um2,9030.5
merc_top,core_area_um2,117836
merc_top,die_area_um2,118623
merc_top,excepted_endpoints,4756
merc_top,exceptions,21
merc_top,hold_slack_ns,0.004642
merc_top,max_delays_ns,16.111
merc_top,period_ns,1.111
merc_top,power_mw,408.65
merc_top,setup_slack_ns,0.0392
merc_top,synth_cells,33709
merc_top,timed_endpoints,89863
merc_top,wire_length_um,1.47194e+06
