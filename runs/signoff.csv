name,figure,value
l1d_top-func,bench_bist_cycles,5440
l1d_top-func,bench_corrected_latency_cycles,7
l1d_top-func,bench_fill_accesses_per_kcycle,151
l1d_top-func,bench_fill_latency_cycles,2
l1d_top-func,bench_hit_accesses_per_kcycle,999
l1d_top-func,bench_hit_latency_cycles,4
l1d_top-func,bench_random_accesses,6027
l1d_top-func,bench_register_write_ns,320
l1d_top-func,bench_reset_to_ready_cycles,260
l1d_top-func,bench_shift_cycles,2000
l1d_top-func,bench_shift_end_ns,86502
l1d_top-func,bench_shift_start_ns,6518
l1d_top-func,bench_stream_even_accesses_per_kcycle,1000
l1d_top-func,bench_stream_hit_latency_cycles,4
l1d_top-func,bench_stream_mixed_accesses_per_kcycle,1000
l1d_top-func,bench_stream_odd_accesses_per_kcycle,1000
l1d_top-func,bench_stream_partial_even_accesses_per_kcycle,501
l1d_top-func,bench_stream_partial_even_completions_per_kcycle,499
l1d_top-func,bench_stream_partial_odd_accesses_per_kcycle,501
l1d_top-func,bench_stream_partial_odd_completions_per_kcycle,499
l1d_top-func,bench_stream_partial_one_word_accesses_per_kcycle,334
l1d_top-func,bench_stream_partial_one_word_completions_per_kcycle,333
l1d_top-func,bench_workload_bus_beats_per_kcycle,102
l1d_top-func,bench_workload_end_ns,283334
l1d_top-func,bench_workload_fill_lines_per_kcycle,37
l1d_top-func,bench_workload_hits_per_kcycle,113
l1d_top-func,bench_workload_start_ns,59828
l1d_top-func,bench_workload_victim_beats_per_kcycle,27
l1d_top-func,cell_area_um2,478987
l1d_top-func,core_area_um2,4.78469e+06
l1d_top-func,die_area_um2,4.88534e+06
l1d_top-func,excepted_endpoints,5357
l1d_top-func,exceptions,10
l1d_top-func,hold_slack_ns,0.042344
l1d_top-func,max_delays_ns,8.47
l1d_top-func,period_ns,8.47
l1d_top-func,power_mw,86.1097
l1d_top-func,setup_slack_ns,0.056249
l1d_top-func,synth_cells,22927
l1d_top-func,timed_endpoints,35534
l1d_top-func,wire_length_um,3.47497e+06
l1d_top-shift,bench_bist_cycles,5440
l1d_top-shift,bench_corrected_latency_cycles,7
l1d_top-shift,bench_fill_accesses_per_kcycle,151
l1d_top-shift,bench_fill_latency_cycles,2
l1d_top-shift,bench_hit_accesses_per_kcycle,999
l1d_top-shift,bench_hit_latency_cycles,4
l1d_top-shift,bench_random_accesses,6027
l1d_top-shift,bench_register_write_ns,320
l1d_top-shift,bench_reset_to_ready_cycles,260
l1d_top-shift,bench_shift_cycles,2000
l1d_top-shift,bench_shift_end_ns,86502
l1d_top-shift,bench_shift_start_ns,6518
l1d_top-shift,bench_stream_even_accesses_per_kcycle,1000
l1d_top-shift,bench_stream_hit_latency_cycles,4
l1d_top-shift,bench_stream_mixed_accesses_per_kcycle,1000
l1d_top-shift,bench_stream_odd_accesses_per_kcycle,1000
l1d_top-shift,bench_stream_partial_even_accesses_per_kcycle,501
l1d_top-shift,bench_stream_partial_even_completions_per_kcycle,499
l1d_top-shift,bench_stream_partial_odd_accesses_per_kcycle,501
l1d_top-shift,bench_stream_partial_odd_completions_per_kcycle,499
l1d_top-shift,bench_stream_partial_one_word_accesses_per_kcycle,334
l1d_top-shift,bench_stream_partial_one_word_completions_per_kcycle,333
l1d_top-shift,bench_workload_bus_beats_per_kcycle,102
l1d_top-shift,bench_workload_end_ns,283334
l1d_top-shift,bench_workload_fill_lines_per_kcycle,37
l1d_top-shift,bench_workload_hits_per_kcycle,113
l1d_top-shift,bench_workload_start_ns,59828
l1d_top-shift,bench_workload_victim_beats_per_kcycle,27
l1d_top-shift,cell_area_um2,478987
l1d_top-shift,core_area_um2,4.78469e+06
l1d_top-shift,die_area_um2,4.88534e+06
l1d_top-shift,excepted_endpoints,5357
l1d_top-shift,exceptions,10
l1d_top-shift,hold_slack_ns,0.042344
l1d_top-shift,max_delays_ns,8.47
l1d_top-shift,period_ns,8.47
l1d_top-shift,power_mw,22.8108
l1d_top-shift,setup_slack_ns,0.056249
l1d_top-shift,synth_cells,22927
l1d_top-shift,timed_endpoints,35534
l1d_top-shift,wire_length_um,3.47497e+06
l1d_way-func,bench_bist_cycles,5440
l1d_way-func,bench_corrected_latency_cycles,7
l1d_way-func,bench_fill_accesses_per_kcycle,151
l1d_way-func,bench_fill_latency_cycles,2
l1d_way-func,bench_hit_accesses_per_kcycle,999
l1d_way-func,bench_hit_latency_cycles,4
l1d_way-func,bench_random_accesses,6027
l1d_way-func,bench_register_write_ns,320
l1d_way-func,bench_reset_to_ready_cycles,260
l1d_way-func,bench_shift_cycles,2000
l1d_way-func,bench_shift_end_ns,86502
l1d_way-func,bench_shift_start_ns,6518
l1d_way-func,bench_stream_even_accesses_per_kcycle,1000
l1d_way-func,bench_stream_hit_latency_cycles,4
l1d_way-func,bench_stream_mixed_accesses_per_kcycle,1000
l1d_way-func,bench_stream_odd_accesses_per_kcycle,1000
l1d_way-func,bench_stream_partial_even_accesses_per_kcycle,501
l1d_way-func,bench_stream_partial_even_completions_per_kcycle,499
l1d_way-func,bench_stream_partial_odd_accesses_per_kcycle,501
l1d_way-func,bench_stream_partial_odd_completions_per_kcycle,499
l1d_way-func,bench_stream_partial_one_word_accesses_per_kcycle,334
l1d_way-func,bench_stream_partial_one_word_completions_per_kcycle,333
l1d_way-func,bench_workload_bus_beats_per_kcycle,102
l1d_way-func,bench_workload_end_ns,283334
l1d_way-func,bench_workload_fill_lines_per_kcycle,37
l1d_way-func,bench_workload_hits_per_kcycle,113
l1d_way-func,bench_workload_start_ns,59828
l1d_way-func,bench_workload_victim_beats_per_kcycle,27
l1d_way-func,cell_area_um2,110259
l1d_way-func,core_area_um2,900284
l1d_way-func,die_area_um2,916533
l1d_way-func,excepted_endpoints,368
l1d_way-func,exceptions,4
l1d_way-func,hold_slack_ns,0.077491
l1d_way-func,max_delays_ns,1.9
l1d_way-func,period_ns,8.47
l1d_way-func,power_mw,9.78278
l1d_way-func,setup_slack_ns,0.084271
l1d_way-func,synth_cells,5787
l1d_way-func,timed_endpoints,5276
l1d_way-func,wire_length_um,628548
l1d_way-shift,bench_bist_cycles,5440
l1d_way-shift,bench_corrected_latency_cycles,7
l1d_way-shift,bench_fill_accesses_per_kcycle,151
l1d_way-shift,bench_fill_latency_cycles,2
l1d_way-shift,bench_hit_accesses_per_kcycle,999
l1d_way-shift,bench_hit_latency_cycles,4
l1d_way-shift,bench_random_accesses,6027
l1d_way-shift,bench_register_write_ns,320
l1d_way-shift,bench_reset_to_ready_cycles,260
l1d_way-shift,bench_shift_cycles,2000
l1d_way-shift,bench_shift_end_ns,86502
l1d_way-shift,bench_shift_start_ns,6518
l1d_way-shift,bench_stream_even_accesses_per_kcycle,1000
l1d_way-shift,bench_stream_hit_latency_cycles,4
l1d_way-shift,bench_stream_mixed_accesses_per_kcycle,1000
l1d_way-shift,bench_stream_odd_accesses_per_kcycle,1000
l1d_way-shift,bench_stream_partial_even_accesses_per_kcycle,501
l1d_way-shift,bench_stream_partial_even_completions_per_kcycle,499
l1d_way-shift,bench_stream_partial_odd_accesses_per_kcycle,501
l1d_way-shift,bench_stream_partial_odd_completions_per_kcycle,499
l1d_way-shift,bench_stream_partial_one_word_accesses_per_kcycle,334
l1d_way-shift,bench_stream_partial_one_word_completions_per_kcycle,333
l1d_way-shift,bench_workload_bus_beats_per_kcycle,102
l1d_way-shift,bench_workload_end_ns,283334
l1d_way-shift,bench_workload_fill_lines_per_kcycle,37
l1d_way-shift,bench_workload_hits_per_kcycle,113
l1d_way-shift,bench_workload_start_ns,59828
l1d_way-shift,bench_workload_victim_beats_per_kcycle,27
l1d_way-shift,cell_area_um2,110259
l1d_way-shift,core_area_um2,900284
l1d_way-shift,die_area_um2,916533
l1d_way-shift,excepted_endpoints,368
l1d_way-shift,exceptions,4
l1d_way-shift,hold_slack_ns,0.077491
l1d_way-shift,max_delays_ns,1.9
l1d_way-shift,period_ns,8.47
l1d_way-shift,power_mw,2.98881
l1d_way-shift,setup_slack_ns,0.084271
l1d_way-shift,synth_cells,5787
l1d_way-shift,timed_endpoints,5276
l1d_way-shift,wire_length_um,628548
