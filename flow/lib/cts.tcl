# Clock stage: clock tree, port budgets against the built tree, setup and hold repair at SS and FF
source flow/lib/setup.tcl

load_stage 3_place {ss ff}
read_mode func
free_scan_enable
set_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Tree of primary-Vt buffers
set clock_buffers [lmap size $clock_buffer_sizes {string cat BUFx$size _ASAP7_75t_$primary}]
clock_tree_synthesis -root_buf [lindex $clock_buffers end] -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels
set_propagated_clock [all_clocks]
repair_clock_nets
detailed_placement
estimate_parasitics -placement
elapsed "clock tree"

# Buffers at the root, one at a time near the clock pin, until the mean arrival at the registers
# is within half a buffer of the level's insertion target
proc mean_clock_arrival {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

if {[info exists clock_insertion_target]} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
  set x [expr {double([$pin_box xMin]) / $units + 1.0}]
  set y [expr {double([$pin_box yMin]) / $units + 2.0}]
  set mean [mean_clock_arrival]
  puts [format "clock: mean arrival %.1f ps after the tree" $mean]
  set index 0
  while {$clock_insertion_target - $mean > 12} {
    if {$index == 8} { error "clock: 8 root buffers leave the mean arrival at $mean ps" }
    set root [[[$block findBTerm $clock_port] getNet] getName]
    insert_buffer -buffer_cell [lindex $clock_buffers 0] -net $root -location [list $x [expr {$y + 1.08 * $index}]] \
      -buffer_name clock_root_delay_$index -net_name clock_root_delay_$index
    estimate_parasitics -placement
    set mean [mean_clock_arrival]
    puts [format "clock: mean arrival %.1f ps with %d root buffers" $mean [incr index]]
  }
  detailed_placement
  estimate_parasitics -placement
}

# The port delays now count from the mean arrival of the built tree
set clock_tree_built 1
read_mode func
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $reports/4_cts.skew.txt
report_clock_latency > $reports/4_cts.latency.txt

# Setup, then hold with the delay cells that the synthesis dont-use list keeps out
repair_timing -setup -verbose
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
elapsed repair

check_supplies
report_stage 4_cts
save_stage 4_cts
