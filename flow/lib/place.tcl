# Placement stage: global placement, scan chains, repair, detailed placement
source flow/lib/setup.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl

load_stage 2_2_pdn ss
read_mode func
free_scan_enable
set_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global placement
set density_args [list -density $place_density]
if {$place_timing_driven} { lappend density_args -timing_driven }
global_placement -routability_driven {*}$density_args
save_stage 3_1_place_gp
elapsed "global placement"

# Scan chains by location
scan_stitch_chains
check_mode func
estimate_parasitics -placement

# Port buffers, electrical repair and setup repair at the slow corner
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$primary
repair_design
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_$primary/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_$primary/H
estimate_parasitics -placement
repair_timing -setup -verbose
elapsed repair

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
estimate_parasitics -placement

check_supplies
report_stage 3_place
report_floorplan 3_place
save_stage 3_place
