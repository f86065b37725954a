# ECO stage: hold repair on the routed database in the level's ECO mode, timed on extracted
# parasitics, then placement and routing of what changed. Unchanged cells stay where they are.
source flow/lib/setup.tcl
source flow/$level/eco.tcl

# A level that repairs in more than one mode runs this script once a mode, each pass from the
# database of the one before (ECO_MODE, ECO_FROM and ECO_TO).
if {[info exists ::env(ECO_MODE)]} { set eco_mode $::env(ECO_MODE) }
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "5_route"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "5_2_eco"}]

load_stage $eco_from {ss ff}

# A net named exactly like an instance (the top's region and delay buffers of the clock stage)
# shares one index with it in the SPEF name map, and the timer then lost over 1,000 pins of the
# top's routed parasitics (STA-1652). Such nets get a suffix, and the extraction reads the renamed
# database.
set instance_names [dict create]
foreach inst [[ord::get_db_block] getInsts] { dict set instance_names [$inst getName] 1 }
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  if {[dict exists $instance_names [$net getName]]} {
    $net rename [$net getName]_net
    incr renamed
  }
}
set extract_from $eco_from
if {$renamed} {
  set extract_from ${eco_to}_named
  save_stage $extract_from
}
puts "eco: $renamed nets renamed apart from their instances"
set clock_tree_built 1
read_mode $eco_mode
set_propagated_clock [all_clocks]

# OpenSTA passes no clock through a clock gate whose test pin is held at 1, which is how shift mode
# opens every gate, so the registers behind the gates would be left unclocked and unrepaired. Those
# test pins are held at 0 here instead, where the clock passes as it does through the open gate.
set forced_gates {}
foreach pin [get_pins -quiet -hierarchical -filter "lib_pin_name == SE"] {
  if {[string match ICG* [get_property [$pin instance] ref_name]] && [sta::pin_sim_logic_value $pin] eq "1"} {
    lappend forced_gates $pin
  }
}
if {[llength $forced_gates]} {
  set_case_analysis 0 $forced_gates
  puts "eco: test pins of [llength $forced_gates] clock gates held at 0 for timing"
}
set_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
exec env LEVEL=$level STAGE=$extract_from openroad -no_init -exit flow/lib/extract.tcl >@ stdout 2>@ stderr
read_spef $build/$extract_from.spef
report_worst_slack -min > $reports/$eco_to.before.txt
report_checks -path_delay min -group_path_count 20 -format end >> $reports/$eco_to.before.txt

# Cells and their places before the repair
remove_fillers
set block [ord::get_db_block]
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getOrigin] [[$inst getMaster] getName]]
}

set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -start_incremental

# Electrical repair on the extracted parasitics, in the modes that the level names
# (eco_repair_design_modes), ahead of the hold repair
if {[info exists eco_repair_design_modes] && $eco_mode in $eco_repair_design_modes} {
  report_check_types -max_slew -max_capacitance -violators > $reports/$eco_to.electrical_before.txt
  # The resizer leaves nets under case analysis alone, and the scan enable and test mode trees
  # kept 13 clock gates' test pins over the limit in the top's first such repair
  set test_ports [get_ports -quiet {scan_enable test_mode}]
  if {[llength $test_ports]} { unset_case_analysis $test_ports }
  # A level can ask for a slew margin (eco_slew_margin, percent), because pins that this stage's
  # extraction puts just under the limit can come out just over it at sign-off
  set margin_args [expr {[info exists eco_slew_margin] ? [list -slew_margin $eco_slew_margin] : {}}]
  repair_design -verbose {*}$margin_args
  if {[llength $test_ports]} { set_case_analysis [expr {$eco_mode eq "shift" ? 1 : 0}] $test_ports }
  report_check_types -max_slew -max_capacitance -violators > $reports/$eco_to.electrical_after.txt
  puts "eco: electrical repair done, reports $eco_to.electrical_before.txt and $eco_to.electrical_after.txt"
}
# Hold cells that cost setup
# The hold repair before routing put up to three HB4 cells (about 430 ps at SS) on input port
# paths whose hold at FF then kept 80 ps of room, and those paths missed setup at SS. On each
# endpoint that misses setup by the level's margin (eco_trim_hold_modes, eco_trim_setup_margin),
# the hold cells on its path are taken out, the slowest first, while the path's hold slack at FF
# keeps the hold margin and 10 ps more. Only cells whose output reaches that endpoint alone are
# taken. The hold repair below then times what is left.
set trimmed_nets [dict create]
if {[info exists eco_trim_hold_modes] && $eco_mode in $eco_trim_hold_modes} {
  # Delay of each hold cell on a path, from the arrivals at its input and output. A query
  # deletes the paths of the one before, so each path is read out before the next.
  proc hold_cell_delays {path} {
    set delays {}
    set last_pin ""
    set last_arrival 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$last_pin ne "" && ![get_property $pin is_port] && ![get_property $last_pin is_port]} {
        set inst [get_cells -of_objects $pin]
        if {[get_full_name $inst] eq [get_full_name [get_cells -of_objects $last_pin]] \
              && [string match HB* [get_property $inst ref_name]]} {
          dict set delays [get_full_name $inst] [expr {$arrival - $last_arrival}]
        }
      }
      set last_pin $pin
      set last_arrival $arrival
    }
    return $delays
  }
  set misses {}
  foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 5000 -endpoint_path_count 1 \
                  -slack_max $eco_trim_setup_margin] {
    lappend misses [list [get_full_name [get_property $path endpoint]] [get_property $path slack] [hold_cell_delays $path]]
  }
  set plan {}
  set endpoints 0
  foreach miss $misses {
    lassign $miss endpoint slack ss_delays
    if {![dict size $ss_delays]} continue
    set need [expr {$eco_trim_setup_margin - $slack}]
    set hold_path [lindex [find_timing_paths -path_delay min -corner ff -to [get_pins $endpoint]] 0]
    if {$hold_path eq ""} continue
    set room [expr {[get_property $hold_path slack] - $hold_margin - 10}]
    set ff_delays [hold_cell_delays $hold_path]
    if {$room <= 0} continue
    set candidates {}
    dict for {name ss} $ss_delays {
      if {[dict exists $ff_delays $name]} { lappend candidates [list $name $ss [dict get $ff_delays $name]] }
    }
    set chosen {}
    set gained 0.0
    foreach entry [lsort -real -decreasing -index 1 $candidates] {
      if {$gained >= $need} break
      lassign $entry name ss ff
      if {$ff > $room} continue
      set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
      if {[llength [get_fanout -from $output -endpoints_only -flat]] != 1} continue
      lappend chosen $name
      set room [expr {$room - $ff}]
      set gained [expr {$gained + $ss}]
    }
    if {[llength $chosen]} {
      lappend plan {*}$chosen
      incr endpoints
    }
  }
  set trimmed 0
  foreach name [lsort -unique $plan] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no hold cell $name" }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getBTerms]]} continue
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    puts "eco: hold cell $name taken out"
    odb::dbInst_destroy $inst
    if {[$output getWire] ne "NULL"} { odb::dbWire_destroy [$output getWire] }
    odb::dbNet_destroy $output
    dict set trimmed_nets [$input getName] 1
    incr trimmed
  }
  puts "eco: $trimmed hold cells taken out on $endpoints endpoints that missed setup"
}

# The repair goes on while a pass over the failing endpoints adds a buffer. Its pass limit counts
# endpoints, so it stops after the pass that reaches 5,000, and the loop below mends what is left.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_passes 5000 -verbose
set_dont_use $hold_cells

# The repair can stop short on a few endpoints (RSZ-0064). Each of those gets delay cells in front
# of its pin, one at a time, while it still misses.
set delay_cell [lindex [get_lib_cells [lindex $hold_cells end]] 0]
set added 0
# The endpoints are taken before any edit, since an edit invalidates the timing paths found.
set endpoints [lmap path [find_timing_paths -path_delay min -group_path_count 50 -slack_max [expr {$hold_margin - 0.5}]] {
  list [get_property $path endpoint] $hold_margin
}]

# Paths from the ports that the level names (eco_port_hold_ports) are held to a wider margin
# (eco_port_hold_margin). The repair times its new cells on estimated wires until the route, and
# those run slower than the extracted ones: the scan inputs need eight delay cells in a row at FF,
# and sign-off read scan_in[14] at -41.0 ps where this pass had left every endpoint at 10 ps or more.
if {[info exists eco_port_hold_ports] && $eco_mode in $eco_port_hold_modes} {
  set ports [get_ports $eco_port_hold_ports]
  foreach path [find_timing_paths -path_delay min -from $ports -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max [expr {$eco_port_hold_margin - 0.5}]] {
    lappend endpoints [list [get_property $path endpoint] $eco_port_hold_margin]
  }
}
foreach entry $endpoints {
  lassign $entry pin margin
  set name [get_full_name $pin]
  for {set round 0} {$round < 8} {incr round} {
    set slack [get_property [lindex [find_timing_paths -path_delay min -to $pin] 0] slack]
    if {$slack >= $margin} break
    insert_buffer -buffer_cell [get_name $delay_cell] -load_pins $pin -buffer_name eco_hold_$added -net_name eco_hold_net_$added
    incr added
  }
  puts [format "eco: %s hold slack %.1f ps" $name [get_property [lindex [find_timing_paths -path_delay min -to $pin] 0] slack]]
}
puts "eco: $added delay cells added by hand"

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

# Nets of every new or moved cell lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getOrigin] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}

# Nets that a removed hold cell joined
dict for {name flag} $trimmed_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set touched $name $net }
}

# Where the level asks for it (eco_route_neighbours), the nets of the cells that abut a new or
# moved cell in its row are routed again too, clock nets aside. The router keeps the pin access of
# an untouched cell, and a new neighbour can take it away: the route stopped on such a pin
# (DRT-1231) twice in the top's functional pass, each time an SE pin, and each restart cost a whole
# route of about 35 minutes.
if {[info exists eco_route_neighbours] && $eco_route_neighbours} {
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
  puts "eco: $neighbour_nets nets of neighbouring cells added"
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -allow_congestion

# Where the level asks for it (eco_route_all), every net loses its wires once the global route has
# taken in the changes, and the detailed router routes the whole layout again from the guides, as
# the route stage does. On the top's layout with its error pins off the notch's corner, routing
# only the changed nets stopped twice on SE pins without an access point (DRT-1231). The router
# keeps its own copy of the design from one call to the next (its design is read from the database
# only at the first call of a session, by the public source of its initDesign), so each restart
# began from the stopped round's partial wires: the first restart's first round already counted
# 8,527 violations at 10% and ended with 19,484, where the stopped round had counted 7,197 at 90%,
# and the pass ended with 8,570. The route stage has not met DRT-1231 on any top layout so far.
set eco_routes [expr {![info exists eco_route_modes] || $eco_mode in $eco_route_modes}]
if {$eco_routes && [info exists eco_route_all] && $eco_route_all} {
  set all_nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr all_nets
  }
  puts "eco: wires of $all_nets more nets taken out, the whole layout is routed again"
}
# A level can leave a pass's detailed route to the next pass (eco_route_modes), whose route
# takes in this pass's changed nets along with its own
if {$eco_routes} {
  set route_args [list -output_drc $reports/$eco_to.drc.rpt -verbose 1]
  if {[info exists route_iterations]} { lappend route_args -droute_end_iter $route_iterations }

  # The router can stop on a pin without an access point (DRT-1231) on a net that the repair did not
  # touch, beside a new cell (the top's first functional pass, at an SE pin in the engine). That net
  # loses its wires too, and the route starts again. The same pin twice, or another error, stops
  # the stage.
  set unreachable {}
  while {1} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin_name]} { error $message }
    if {[dict exists $unreachable $pin_name] || [dict size $unreachable] >= 40} { error "eco: no access to $pin_name after retries" }
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
    if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    if {$net eq "NULL" || [$net isSpecial]} { error "eco: $pin_name has no routable net" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    dict set unreachable $pin_name [$net getName]
    puts "eco: no access point at $pin_name, net [$net getName] routed again"
  }
  elapsed "detailed route"
  filler_placement $fill_cells
} else {
  puts "eco: detailed route left to the next pass"
}
check_supplies
estimate_parasitics -global_routing
report_stage $eco_to
save_stage $eco_to
