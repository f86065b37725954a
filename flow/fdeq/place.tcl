# Top placement at the slow corner: global placement, repair and detailed placement
source flow/lib/setup.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
source flow/fdeq/scan.tcl

load_stage 2_2_pdn ss
read_mode func
set_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global placement
# Not routability-driven: its estimate counts only M7 over a lane for every net whose box spans
# one, and it inflated cells round after round without gain. The global route judges congestion.
global_placement -timing_driven -density $place_density
save_stage 3_1_place_gp

# Scan chains by location
scan_stitch_top
check_mode func

# Port buffers, electrical repair and setup repair
# The resizer leaves nets under case analysis alone, so scan_enable and test_mode, each with a pin
# on every scan flop or clock gate, lose theirs while their trees are built.
estimate_parasitics -placement
set test_ports [get_ports {scan_enable test_mode}]
unset_case_analysis $test_ports
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$primary
repair_design
set_case_analysis 0 $test_ports
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_$primary/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_$primary/H
estimate_parasitics -placement
repair_timing -setup -sequence unbuffer,sizeup,swap,buffer,vt_swap

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

check_supplies
report_stage 3_place
report_floorplan 3_place
save_stage 3_place
