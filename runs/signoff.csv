name,figure,value
chip,bench_cycles_per_event,8
chip,cell_area_um2,607456
chip,core_area_um2,5.99e+06
chip,die_area_um2,1.00374e+07
chip,excepted_endpoints,379
chip,exceptions,19
chip,hold_slack_ns,0.087343
chip,max_delays_ns,19.2
chip,period_ns,6.4
chip,power_mw,296.334
chip,setup_slack_ns,0.511879
chip,synth_cells,27763
chip,timed_endpoints,32918
chip,wire_length_um,2.08677e+06
quad,bench_back_to_back_pairs,59
quad,bench_corners,485
quad,bench_cycles_per_event,8
quad,bench_dropped_words,856
quad,bench_edge_corners,62
quad,bench_events,3036
quad,bench_flows,2479
quad,bench_gap_words,2
quad,bench_hazard_pairs,59
quad,bench_lane_resets,5
quad,bench_latency_cycles,16
quad,bench_measured_events,2907
quad,bench_one_bank_full_rate_steps,31
quad,bench_overflow_cycles_per_event,8
quad,bench_skip_regions,2
quad,bench_skipped_events,2351
quad,bench_stream_ticks,71400
quad,bench_test_mode_words,204
quad,bench_words,2391
quad,bench_words_lost_in_reset,24
quad,bench_wrap_ticks,71700
quad,cell_area_um2,449917
quad,core_area_um2,1.11155e+06
quad,die_area_um2,1.15086e+06
quad,excepted_endpoints,94
quad,exceptions,11
quad,hold_slack_ns,0.121478
quad,max_delays_ns,19.2
quad,period_ns,6.4
quad,power_mw,61.9856
quad,setup_slack_ns,0.155301
quad,synth_cells,24050
quad,timed_endpoints,17416
quad,wire_length_um,2.08402e+06
