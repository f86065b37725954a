# Floorplan stage: netlist, scan flops, core, tracks, pins and macros of the level, taps
source flow/lib/setup.tcl
source flow/lib/scan.tcl
source flow/lib/pins.tcl
source flow/lib/report.tcl

read_lefs
read_libs ss
read_verilog $build/synth.v
link_design $design
read_mode func
check_mode func

scan_swap_flops

# Outline from the settings, or a core of the settings' height whose width follows from the cell
# area at the target utilization
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
if {![info exists die_area]} {
  set core_width [expr {ceil($cell_area / $core_utilization / $core_height / $width_step) * $width_step}]
  set die_area [lmap value [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] {
    format %.3f $value
  }]
  set core_area [lmap value [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] {
    format %.3f $value
  }]
}
initialize_floorplan -site asap7sc7p5t -die_area $die_area -core_area $core_area
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: %.1f um2 of cells, core %s" $cell_area $core_area]

# Pins and macros of the level
source flow/$level/floorplan.tcl
check_pins_placed

# Taps, with the same cell at the row ends
if {![info exists macro_halo]} { set macro_halo {2 2} }
tapcell -distance $tap_distance \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1] \
  -tapcell_master TAPCELL_ASAP7_75t_$primary \
  -endcap_master TAPCELL_ASAP7_75t_$primary

report_floorplan 2_1_floorplan
save_stage 2_1_floorplan
