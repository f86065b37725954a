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

# Clock nets at the default rule
# With overflow left at the notch corner, the router drops the clock tree's wide-spacing rule from
# one net at a time and runs all its rounds again after each (GRT-0273, 17 min a time). The rule is
# dropped from every clock net here instead. Sign-off times the top without crosstalk, so the rule
# bought no timing.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "groute: wide-spacing rule dropped from $ndr_nets clock nets"

# Global route
# The router's rounds take two minutes each here, and the overflow that they leave sits at the
# notch's inner corner, where the engine's spill up the east channel meets the common region. Ten
# rounds are run and what is left goes to the detailed router, with its figure in the report.
global_route -congestion_iterations 10 -allow_congestion \
  -congestion_report_file $reports/5_1_groute.first.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_groute_before_repair

# Repair on the global route's parasitics, then the global route again
# Repair inside the incremental router made no move in 20 minutes here, since each change was
# routed again with its congestion rounds, so the repair works on the parasitics as they stand.
# Electrical repair comes first: placement repairs slew and load on its own wire estimates, and
# the first rebuilt top's sign-off still read 215 pins over the 320 ps slew limit at SS (worst
# 499.9 ps on the error unit's lane data), on nets whose routes run longer than those estimates.
repair_design -verbose
repair_timing -setup -verbose
# One pass of hold repair over the failing endpoints. The repair's pass limit counts endpoints
# (the first column of its log), so 300 ends it after the first pass over the 1,123 endpoints
# here. A scan hop that it can't mend heads the list for the whole pass, and the routed ECO repairs
# what is left on extracted parasitics.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_passes 300 -verbose
set_dont_use $hold_cells
leave_notch
detailed_placement -max_displacement $legalize_displacement

# Ten rounds. Thirty took 83 minutes and left 1,509 overflow instead of 2,541, but detoured the
# lanes' error tags by over a nanosecond (setup -1,203 ps), so the corner needs room, not rounds.
global_route -congestion_iterations 10 -allow_congestion \
  -congestion_report_file $reports/5_1_groute.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_groute_second_route

# Second repair on the route just made, inside the incremental router
# The second route took some repaired nets on other tracks. On the layout of the error-path mends
# it read -197 ps where the first repair had ended at +0.4 ps: a 137 um net from the input unit's
# port_valid to the tap unit's set pointers, left without a buffer, reached 556 ps of slew. The
# repair here changes few nets, so the incremental router keeps up, and it removes no buffer,
# because the last repair's removals were judged on the old routes.
global_route -start_incremental
repair_design -verbose
repair_timing -setup -skip_buffer_removal -verbose
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_passes 300 -verbose
set_dont_use $hold_cells
leave_notch
detailed_placement -max_displacement $legalize_displacement
# The few overflows left at the notch corner stop the incremental router's end without this flag
# (GRT-0116); the report below gives them, and the detailed router takes them
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
elapsed "global route"

check_supplies
report_stage 5_1_groute
save_stage 5_1_groute
