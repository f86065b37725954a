# Clock stage: clock tree, port budgets against the built tree, setup and hold repair at SS and FF
source flow/lib/setup.tcl

load_stage 3_place {ss ff}
read_mode func
free_scan_enable
set_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Tree of primary-Vt buffers
set clock_buffers [lmap size $clock_buffer_sizes {string cat BUFx$size _ASAP7_75t_$primary}]
clock_tree_synthesis -root_buf [lindex $clock_buffers end] -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels
set_propagated_clock [all_clocks]
repair_clock_nets
detailed_placement
estimate_parasitics -placement
elapsed "clock tree"

# The port delays now count from the mean arrival of the built tree
set clock_tree_built 1
read_mode func
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $reports/4_cts.skew.txt
report_clock_latency > $reports/4_cts.latency.txt

# Setup, then hold with the delay cells that the synthesis dont-use list keeps out
repair_timing -setup -verbose
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
elapsed repair

check_supplies
report_stage 4_cts
save_stage 4_cts
