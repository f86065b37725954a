# Top global route stage: as the library's, with legalization allowed to move a cell out of the notch
source flow/lib/setup.tcl
source flow/fdeq/notch.tcl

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
# The router's rounds take two minutes each here, and the overflow that they leave sits at the
# notch's inner corner, where the engine's spill up the east channel meets the common region. Ten
# rounds are run and what is left goes to the detailed router, with its figure in the report.
global_route -congestion_iterations 10 -allow_congestion \
  -congestion_report_file $reports/5_1_groute.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_groute_before_repair
global_route -start_incremental
repair_timing -setup -verbose
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_use $hold_cells
leave_notch
detailed_placement -max_displacement $legalize_displacement
global_route -end_incremental
estimate_parasitics -global_routing
elapsed "global route"

check_supplies
report_stage 5_1_groute
save_stage 5_1_groute
