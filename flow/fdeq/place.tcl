# Top placement after global placement: port registers, scan chains, repair and detailed placement
source flow/lib/setup.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
source flow/fdeq/scan.tcl
source flow/fdeq/notch.tcl
source flow/lib/pins.tcl

load_stage 3_1_place_gp ss
read_mode func
set_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Port registers beside their pins
# An input, error or output register has one two-pin net to its pin and one to its logic, so global
# placement may leave it anywhere between the two, and its regions made the placer diverge. Each
# register, with any buffer or inverter between it and its pin, is moved beside the pin instead, and
# legalization finds it room.
proc port_cells {bterm} {
  set cells {}
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst in $cells} continue
        set master [$inst getMaster]
        if {[$master isSequential]} {
          lappend cells $inst
        } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
          lappend cells $inst
          foreach other [$inst getITerms] {
            if {[$other getSigType] ni {POWER GROUND} && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $cells
}

# Timing-driven global placement keeps the buffers that its repair put on long port nets. Where
# such a chain separates a register from its pin, the search above stops short of the register, and
# in the first rebuilt placement 264 output registers stayed beside their lanes, up to 340 um from
# the east edge. The chains are taken out first, and repair buffers the register's input instead.
proc port_buffers {bterm} {
  set buffers {}
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set next {}
    foreach iterm [$net getITerms] {
      if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { lappend next [$iterm getInst] }
    }
    if {[llength $next] != 1 || ![string match BUF* [[[lindex $next 0] getMaster] getName]]} break
    set buffer [lindex $next 0]
    lappend buffers [$buffer getName]
    set net [[$buffer findITerm [expr {$output ? "A" : "Y"}]] getNet]
  }
  return $buffers
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set port_patterns {in_valid in_first in_data[*] err_valid err_first err_tag[*] err_data[*] eq_valid eq_first eq_tag[*] eq_data[*]}
set buffers {}
foreach name [port_names $port_patterns] {
  lappend buffers {*}[port_buffers [$block findBTerm $name]]
}
if {[llength $buffers]} { remove_buffers {*}$buffers }
puts "place: [llength $buffers] buffers taken off port nets"
lassign [lmap value [lrange $die_area 6 7] {expr {round($value * $units)}}] notch_left notch_bottom
set die [$block getDieArea]
set moved 0
foreach name [port_names $port_patterns] {
  set bterm [$block findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    set step [list 1 0]
  } elseif {[$box xMax] == [$die xMax]} {
    set step [list -1 0]
  } elseif {[$box xMax] == $notch_left} {
    set step [list -1 0]
  } elseif {[$box yMax] == $notch_bottom} {
    set step [list 0 -1]
  } else {
    error "port $name is on no edge of the outline"
  }
  set distance [expr {round(1.5 * $units)}]
  foreach inst [port_cells $bterm] {
    $inst setLocation [expr {$x + [lindex $step 0] * $distance}] [expr {$y + [lindex $step 1] * $distance}]
    set distance [expr {$distance + round(1.5 * $units)}]
    incr moved
  }
}
puts "place: $moved port cells moved beside their pins"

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
leave_notch
detailed_placement -max_displacement $legalize_displacement
elapsed "first repair"

# Repair on the legal placement
# Legalization still moves some cells far, and leaves small drivers on long wires (WNS -22.8 ps
# before it, -179.8 ps after, in the first placement). Repair runs again on the legal placement
# while it gains, and each round is legalized.
estimate_parasitics -placement
for {set round 0} {$round < 3 && [worst_slack -max] < 0} {incr round} {
  set before [worst_slack -max]
  repair_design
  repair_timing -setup -sequence unbuffer,sizeup,swap,buffer,vt_swap
  leave_notch
  detailed_placement -max_displacement $legalize_displacement
  estimate_parasitics -placement
  puts [format "place: repair round %d, WNS %.1f ps to %.1f ps" $round $before [worst_slack -max]]
  elapsed "repair round $round"
  if {[worst_slack -max] - $before < 5} break
}

# Detailed placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

check_supplies
report_stage 3_place
report_floorplan 3_place
save_stage 3_place
