# Placed layout and global-route congestion pictures of the top (openroad -gui on the offscreen platform)
source flow/lib/setup.tcl

load_stage 3_place ss
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -allow_congestion -congestion_iterations 5 -congestion_report_file $reports/congestion.rpt -verbose

# Whole die at 0.6 um a pixel, where single cells vanish: the cell density map shows them instead
set box [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area $area -resolution 0.6 runs/fdeq_place.png

gui::set_display_controls "Heat Maps/Placement Density" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area $area -resolution 0.6 runs/fdeq_congestion.png
exit
