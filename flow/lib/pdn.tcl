# Power grid stage: supply connections, the level's grid, and a check that every supply pin is on it
source flow/lib/setup.tcl

load_stage 2_1_floorplan ss

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/$level/pdn.tcl
pdngen

check_supplies
save_stage 2_2_pdn
