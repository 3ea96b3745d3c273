name,figure,value
merc_slice,bench_cycles,2964
merc_slice,bench_groups_window_end_ns,3566
merc_slice,bench_groups_window_start_ns,2231
merc_slice,bench_host_lines_per_kcycle,1000
merc_slice,bench_progress_mixed_slice0_latency24_flush_worst_cycles,232
merc_slice,bench_progress_mixed_slice1_latency24_flush_worst_cycles,218
merc_slice,bench_progress_partial_writes_slice0_latency2_writeback_worst_cycles,150
merc_slice,bench_progress_partial_writes_slice3_latency24_writeback_worst_cycles,235
merc_slice,bench_progress_reads_slice1_read_worst_cycles,43
merc_slice,bench_progress_whole_writes_slice2_latency24_writeback_worst_cycles,145
merc_slice,bench_random_bits_window_end_ns,5011
merc_slice,bench_random_bits_window_start_ns,3899
merc_slice,bench_random_order_lines_per_kcycle,1000
merc_slice,bench_random_slice_lines_per_kcycle,781
merc_slice,bench_rotation_lines_per_kcycle,1000
merc_slice,bench_rotation_window_end_ns,1898
merc_slice,bench_rotation_window_start_ns,563
merc_slice,bench_tap_starts_run_after_early_trst,7
merc_slice,bench_workload_window_end_ns,2898
merc_slice,bench_workload_window_start_ns,674
merc_slice,cell_area_um2,11340.5
merc_slice,core_area_um2,20061.9
merc_slice,die_area_um2,20166.2
merc_slice,excepted_endpoints,4736
merc_slice,exceptions,9
merc_slice,hold_slack_ns,0.01064
merc_slice,max_delays_ns,10
merc_slice,period_ns,1.111
merc_slice,power_mw,78.8653
merc_slice,setup_slack_ns,0.056331
merc_slice,synth_cells,56344
merc_slice,timed_endpoints,82129
merc_slice,wire_length_um,773384
merc_top,bench_cycles,2964
merc_top,bench_groups_window_end_ns,3566
merc_top,bench_groups_window_start_ns,2231
merc_top,bench_host_lines_per_kcycle,1000
merc_top,bench_progress_mixed_slice0_latency24_flush_worst_cycles,232
merc_top,bench_progress_mixed_slice1_latency24_flush_worst_cycles,218
merc_top,bench_progress_partial_writes_slice0_latency2_writeback_worst_cycles,150
merc_top,bench_progress_partial_writes_slice3_latency24_writeback_worst_cycles,235
merc_top,bench_progress_reads_slice1_read_worst_cycles,43
merc_top,bench_progress_whole_writes_slice2_latency24_writeback_worst_cycles,145
merc_top,bench_random_bits_window_end_ns,5011
merc_top,bench_random_bits_window_start_ns,3899
merc_top,bench_random_order_lines_per_kcycle,1000
merc_top,bench_random_slice_lines_per_kcycle,781
merc_top,bench_rotation_lines_per_kcycle,1000
merc_top,bench_rotation_window_end_ns,1898
merc_top,bench_rotation_window_start_ns,563
merc_top,bench_tap_starts_run_after_early_trst,7
merc_top,bench_workload_window_end_ns,2898
merc_top,bench_workload_window_start_ns,674
merc_top,cell_area_um2,9084.24
merc_top,core_area_um2,117836
merc_top,die_area_um2,118623
merc_top,excepted_endpoints,4764
merc_top,exceptions,21
merc_top,hold_slack_ns,0.00362
merc_top,max_delays_ns,16.111
merc_top,period_ns,1.111
merc_top,power_mw,413.507
merc_top,setup_slack_ns,0.043445
merc_top,synth_cells,34778
merc_top,timed_endpoints,89912
merc_top,wire_length_um,1.49158e+06
