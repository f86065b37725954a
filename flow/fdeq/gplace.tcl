# Top global placement at the slow corner
source flow/lib/setup.tcl

load_stage 2_2_pdn ss
read_mode func
set_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Not routability-driven: its estimate counts only M7 over a lane for every net whose box spans
# one, and it inflated cells round after round without gain. The global route judges congestion.
global_placement -timing_driven -density $place_density
save_stage 3_1_place_gp
