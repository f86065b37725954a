name,figure,value
fdeq,bench_block_bins,64
fdeq,bench_close_windows_update_cycles_max,638
fdeq,bench_eq_latency_cycles,9
fdeq,bench_lane_write_at_close_skipped,10
fdeq,bench_lane_write_at_close_trials,20
fdeq,bench_lane_write_at_close_updated,10
fdeq,bench_lanes_on_lanes_apart,0
fdeq,bench_paused_input_err_full,0
fdeq,bench_paused_input_windows,7
fdeq,bench_pending_first_random_trials_apart,0
fdeq,bench_pending_first_random_update_cycles_max,740
fdeq,bench_pending_first_trials_apart,0
fdeq,bench_pending_first_update_cycles_max,740
fdeq,bench_short_after_full_err_full_rise,1
fdeq,bench_steady_late_err_full,0
fdeq,bench_steady_late_windows,6
fdeq,bench_stopped_block_update_cycles,615
fdeq,bench_symbols_per_kcycle,4000
fdeq,bench_update_loop_burst_cycles,711
fdeq,bench_update_loop_burst_register,710
fdeq,bench_update_loop_cycles,689
fdeq,bench_update_loop_search_ports,740
fdeq,bench_update_loop_search_register,739
fdeq,bench_xe_high_water,3
fdeq,cell_area_um2,11798.6
fdeq,core_area_um2,165734
fdeq,die_area_um2,167500
fdeq,excepted_endpoints,468
fdeq,exceptions,14
fdeq,hold_slack_ns,0.003993
fdeq,max_delays_ns,5.941
fdeq,period_ns,0.941
fdeq,power_mw,209.491
fdeq,setup_slack_ns,-0.018573
fdeq,synth_cells,57723
fdeq,timed_endpoints,70059
fdeq,update_loop_cycles_per_64_bins,689
fdeq,wire_length_um,995788
fdeq_lane,bench_block_bins,64
fdeq_lane,bench_close_windows_update_cycles_max,638
fdeq_lane,bench_eq_latency_cycles,9
fdeq_lane,bench_lane_write_at_close_skipped,10
fdeq_lane,bench_lane_write_at_close_trials,20
fdeq_lane,bench_lane_write_at_close_updated,10
fdeq_lane,bench_lanes_on_lanes_apart,0
fdeq_lane,bench_paused_input_err_full,0
fdeq_lane,bench_paused_input_windows,7
fdeq_lane,bench_pending_first_random_trials_apart,0
fdeq_lane,bench_pending_first_random_update_cycles_max,740
fdeq_lane,bench_pending_first_trials_apart,0
fdeq_lane,bench_pending_first_update_cycles_max,740
fdeq_lane,bench_short_after_full_err_full_rise,1
fdeq_lane,bench_steady_late_err_full,0
fdeq_lane,bench_steady_late_windows,6
fdeq_lane,bench_stopped_block_update_cycles,615
fdeq_lane,bench_symbols_per_kcycle,4000
fdeq_lane,bench_update_loop_burst_cycles,711
fdeq_lane,bench_update_loop_burst_register,710
fdeq_lane,bench_update_loop_cycles,689
fdeq_lane,bench_update_loop_search_ports,740
fdeq_lane,bench_update_loop_search_register,739
fdeq_lane,bench_xe_high_water,3
fdeq_lane,cell_area_um2,6235.37
fdeq_lane,core_area_um2,10153.3
fdeq_lane,die_area_um2,10600.2
fdeq_lane,excepted_endpoints,0
fdeq_lane,exceptions,4
fdeq_lane,hold_slack_ns,0.009065
fdeq_lane,period_ns,0.941
fdeq_lane,power_mw,25.7602
fdeq_lane,setup_slack_ns,0.015978
fdeq_lane,synth_cells,39177
fdeq_lane,timed_endpoints,22636
fdeq_lane,wire_length_um,217200
