# Route stage: global route, repair on routed estimates, detailed route, fill
source flow/lib/setup.tcl

load_stage 4_cts {ss ff}
set clock_tree_built 1
read_mode func
free_scan_enable
set_propagated_clock [all_clocks]
set_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# Global route, then repair on its parasitics with the changed nets routed again
global_route -congestion_report_file $reports/5_route.congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -verbose
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
elapsed "global route"

# Detailed route
detailed_route -output_drc $reports/5_route.drc.rpt -verbose 1
elapsed "detailed route"

# Fill and supplies
filler_placement $fill_cells
check_supplies
report_stage 5_route
save_stage 5_route
