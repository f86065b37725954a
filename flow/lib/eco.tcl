# ECO stage: an ECO script of eco/ applied to the final database, then placement and routing of
# what it changed. Set ECO to the script's name (eco/$ECO.tcl); the result is eco_$ECO.odb.
source flow/lib/setup.tcl

set eco $::env(ECO)
load_stage final {ss ff}
set clock_tree_built 1
read_mode func
free_scan_enable
set_propagated_clock [all_clocks]
set_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $build/final.spef

# Unchanged cells stay where they are
remove_fillers
set fixed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}

global_route -start_incremental
source eco/$eco.tcl
detailed_placement
foreach inst $fixed { $inst setPlacementStatus PLACED }
global_route -end_incremental

detailed_route -output_drc $reports/eco_$eco.drc.rpt -verbose 1
filler_placement $fill_cells
check_supplies
report_stage eco_$eco
save_stage eco_$eco
