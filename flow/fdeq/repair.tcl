# Repair stage of the top: one round of slew, setup and hold repair in one mode, timed on the
# extracted parasitics of the ECO's final route, and a detailed route of the nets that it changes.
# The ECO's passes route the whole layout again after their repair, so their wires differ from the
# ones that they timed. This round keeps every other wire.
source flow/lib/setup.tcl

# Lane views by corner, as in the ECO
source flow/fdeq/eco.tcl

set repair_mode $::env(REPAIR_MODE)
set repair_from [expr {[info exists ::env(REPAIR_FROM)] ? $::env(REPAIR_FROM) : "5_2_eco"}]
set repair_to [expr {[info exists ::env(REPAIR_TO)] ? $::env(REPAIR_TO) : "5_3_repair"}]

load_stage $repair_from {ss ff}
set block [ord::get_db_block]
set clock_tree_built 1
read_mode $repair_mode
set_propagated_clock [all_clocks]

# Shift mode opens every clock gate by its test pin, which OpenSTA passes no clock through, so
# those pins are held at 0 for timing, where the clock passes in the same way
if {$repair_mode eq "shift"} {
  set forced_gates {}
  foreach pin [get_pins -quiet -hierarchical -filter "lib_pin_name == SE"] {
    if {[string match ICG* [get_property [$pin instance] ref_name]] && [sta::pin_sim_logic_value $pin] eq "1"} {
      lappend forced_gates $pin
    }
  }
  set_case_analysis 0 $forced_gates
  puts "repair: test pins of [llength $forced_gates] clock gates held at 0 for timing"
}
set_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Parasitics of the routed database
exec env LEVEL=$level STAGE=$repair_from openroad -no_init -exit flow/lib/extract.tcl >@ stdout 2>@ stderr
read_spef $build/$repair_from.spef

proc report_repair {file} {
  report_worst_slack -max > $file
  report_worst_slack -min >> $file
  report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 -format end >> $file
  report_checks -path_delay min -corner ff -group_path_count 20 -endpoint_path_count 1 -format end >> $file
  report_check_types -max_slew -max_capacitance -violators >> $file
}
report_repair $reports/$repair_to.before.txt

# Cells and their places before the repair
remove_fillers
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getOrigin] [[$inst getMaster] getName]]
}
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -start_incremental

# Slew and capacitance, with the scan ports free so that their trees are repaired too. The margin
# is the lane ECO's.
set repair_slew_margin 15
set test_ports [get_ports {scan_enable test_mode}]
unset_case_analysis $test_ports
repair_design -slew_margin $repair_slew_margin -verbose
set_case_analysis [expr {$repair_mode eq "shift" ? 1 : 0}] $test_ports

# Clock buffers, which repair_design leaves alone. A buffer whose net has a pin over the Liberty
# limit of 320 ps less the margin takes the next larger size while one is. The BUFx4 cells that
# drive the clock pins of a lane's two SRAMs read 350 to 393 ps after the ECO, and a larger buffer
# there clocks the SRAMs earlier (about 65 ps with a BUFx8), which the repairs below then time.
set slew_target [expr {320 * (1 - $repair_slew_margin / 100.0)}]
set clock_sizes {BUFx4 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
proc worst_load_slew {inst_name} {
  set output [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"]
  set worst 0
  foreach pin [get_pins -of_objects [get_nets -of_objects $output]] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  return $worst
}
set resized_clock 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![regexp {^(BUFx\w+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
  set index [lsearch $clock_sizes $size]
  if {$index < 0} continue
  set name [$inst getName]
  set before [worst_load_slew $name]
  while {[worst_load_slew $name] > $slew_target && $index < [llength $clock_sizes] - 1} {
    incr index
    replace_cell [get_cells $name] [lindex $clock_sizes $index]_ASAP7_75t_$vt
  }
  if {[[$inst getMaster] getName] ne "${size}_ASAP7_75t_$vt"} {
    puts [format "repair: clock buffer %s %s to %s, worst pin slew %.1f to %.1f ps" $name $size \
      [[$inst getMaster] getName] $before [worst_load_slew $name]]
    incr resized_clock
  }
}
puts "repair: $resized_clock clock buffers resized"

# Setup by sizing alone, so that no path gains a cell
set repair_setup_margin 10
if {$repair_mode eq "func"} {
  repair_timing -setup -setup_margin $repair_setup_margin -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -max_passes 2000 -verbose
}

# Hold with a small margin, since this round times the final wires. A 15 ps margin took 7,353
# hold cells for 9,412 endpoints on the ECO's functional database, whose worst hold was +8.1 ps.
set repair_hold_margin 3
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $repair_hold_margin -max_passes 5000 -verbose
set_dont_use $hold_cells
report_repair $reports/$repair_to.repaired.txt

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name] || [lindex [dict get $places $name] 1] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Nets of new, moved and resized cells
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getOrigin] [[$inst getMaster] getName]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}

# Nets of the cells that abut a changed cell in its row, clock nets aside. The router keeps the pin
# access of a routed cell, and a new neighbour can take it away: the first run of this stage
# stopped on an SE pin so (DRT-1231).
set rows {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set reach [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
set neighbour_nets 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getOrigin] [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  if {![dict exists $rows [$box yMin]]} continue
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry x_min x_max neighbour
    if {$x_max < [$box xMin] - $reach || $x_min > [$box xMax] + $reach} continue
    foreach iterm [$neighbour getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      if {[dict exists $touched [$net getName]]} continue
      dict set touched [$net getName] $net
      incr neighbour_nets
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "repair: $changed cells new, moved or resized, [dict size $touched] nets routed again ($neighbour_nets of neighbours)"
global_route -end_incremental -allow_congestion

# A pin beside a new cell can lose its access point (DRT-1231). Its net loses its wires too and
# the route starts again.
set route_args [list -output_drc $reports/$repair_to.drc.rpt -verbose 1 -droute_end_iter 15]
set unreachable {}
while {1} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin_name]} { error $message }
  if {[dict exists $unreachable $pin_name] || [dict size $unreachable] >= 20} { error "repair: no access to $pin_name after retries" }
  set slash [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
  if {$inst eq "NULL"} { error "repair: no instance for $pin_name" }
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  if {$net eq "NULL" || [$net isSpecial]} { error "repair: $pin_name has no routable net" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  dict set unreachable $pin_name 1
  puts "repair: no access point at $pin_name, net [$net getName] routed again"
}
elapsed "detailed route"

filler_placement $fill_cells
check_supplies
save_stage $repair_to

report_cell_usage -file $reports/$repair_to.cells.txt
