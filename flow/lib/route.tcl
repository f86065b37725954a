# Route stage: detailed route and fill
source flow/lib/setup.tcl

load_stage 5_1_groute {ss ff}
set clock_tree_built 1
read_mode func
free_scan_enable
set_propagated_clock [all_clocks]
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# Detailed route on the global route that the database holds
if {![grt::have_routes]} { error "5_1_groute.odb holds no global route" }
set route_args {}
if {[info exists route_iterations]} { lappend route_args -droute_end_iter $route_iterations }
detailed_route -output_drc $reports/5_route.drc.rpt -verbose 1 {*}$route_args
elapsed "detailed route"

# Fill and supplies
filler_placement $fill_cells
check_supplies
report_stage 5_route
save_stage 5_route
