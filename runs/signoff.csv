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
fdeq_lane,bench_eq_latency_cycles,9
fdeq_lane,bench_symbols_per_kcycle,4000
fdeq_lane,bench_update_loop_cycles,689
fdeq_lane,bench_xe_high_water,3
fdeq_lane,cell_area_um2,6233.96
fdeq_lane,core_area_um2,10262.5
fdeq_lane,die_area_um2,10712.2
fdeq_lane,excepted_endpoints,0
fdeq_lane,exceptions,4
fdeq_lane,hold_slack_ns,0.008933
fdeq_lane,period_ns,0.941
fdeq_lane,power_mw,25.9888
fdeq_lane,setup_slack_ns,0.084538
fdeq_lane,synth_cells,39165
fdeq_lane,timed_endpoints,22620
fdeq_lane,wire_length_um,218568
