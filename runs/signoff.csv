name,figure,value
fdeq,bench_block_bins,64
fdeq,bench_eq_latency_cycles,9
fdeq,bench_symbols_per_kcycle,4000
fdeq,bench_update_loop_cycles,745
fdeq,bench_xe_high_water,3
fdeq,cell_area_um2,11950.3
fdeq,core_area_um2,166235
fdeq,die_area_um2,168004
fdeq,excepted_endpoints,468
fdeq,exceptions,14
fdeq,hold_slack_ns,-0.043961
fdeq,period_ns,0.941
fdeq,power_mw,416.112
fdeq,setup_slack_ns,-0.046805
fdeq,synth_cells,59454
fdeq,timed_endpoints,70035
fdeq,wire_length_um,1.01965e+06
fdeq_lane,bench_block_bins,64
fdeq_lane,bench_close_windows_update_cycles_max,638
fdeq_lane,bench_eq_latency_cycles,9
fdeq_lane,bench_lanes_on_lanes_apart,0
fdeq_lane,bench_pending_first_random_trials_apart,0
fdeq_lane,bench_pending_first_random_update_cycles_max,740
fdeq_lane,bench_pending_first_trials_apart,0
fdeq_lane,bench_pending_first_update_cycles_max,740
fdeq_lane,bench_short_after_full_err_full_rise,1
fdeq_lane,bench_stopped_block_update_cycles,615
fdeq_lane,bench_symbols_per_kcycle,4000
fdeq_lane,bench_update_loop_burst_cycles,711
fdeq_lane,bench_update_loop_burst_register,710
fdeq_lane,bench_update_loop_cycles,689
fdeq_lane,bench_update_loop_search_ports,731
fdeq_lane,bench_update_loop_search_register,730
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
