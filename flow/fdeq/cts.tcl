# Top clock stage: the tree builder's trees, then root buffers that bring each branch to the clock
# plan (lane clock ports, lane SRAMs, top registers and SRAMs), then setup and hold repair
source flow/lib/setup.tcl

load_stage 3_place {ss ff}
read_mode func
free_scan_enable
set_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set clock_buffers [lmap size $clock_buffer_sizes {string cat BUFx$size _ASAP7_75t_$primary}]

proc centre_of {insts} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $units}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Branches
# The top's own registers and SRAMs go on a branch of their own below the root clock, and each
# lane's two SRAMs on a branch below the lane's clock gate, so that each group can be brought to
# its own arrival. The lane clock gates stay on the root.
set top_insts {}
foreach iterm [[$block findNet dsp_root_clk] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm getIoType] ne "INPUT" || [string match ICG* [[$inst getMaster] getName]]} continue
  lappend top_insts $inst
}
set top_pins [get_pins -of_objects [get_nets dsp_root_clk] -filter "direction == input"]
set top_pins [lsearch -all -inline -not -glob [lmap pin $top_pins {
  expr {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] ? "" : $pin}
}] ""]
insert_buffer -buffer_cell [lindex $clock_buffers 0] -net dsp_root_clk -load_pins $top_pins \
  -location [centre_of $top_insts] -buffer_name clock_top_branch -net_name clock_top
puts "clock: [llength $top_pins] top sinks on their own branch"

set lane_gates {}
for {set lane 0} {$lane < 8} {incr lane} {
  set lane_pin [[$block findInst u_lane$lane] findITerm dsp_clk]
  set gated [[$lane_pin getNet] getName]
  set sram_insts {}
  set sram_pins {}
  foreach pin [get_pins -of_objects [get_nets $gated] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match fakeregfile* [get_property $cell ref_name]]} {
      lappend sram_pins $pin
      lappend sram_insts [sta::sta_to_db_inst $cell]
    }
  }
  if {[llength $sram_pins] != 4} { error "clock: lane $lane has [llength $sram_pins] SRAM clock pins, not 4" }
  insert_buffer -buffer_cell [lindex $clock_buffers 0] -net $gated -load_pins $sram_pins \
    -location [centre_of [lsort -unique $sram_insts]] -buffer_name clock_sram_branch_$lane -net_name clock_sram_$lane
  lappend lane_gates $lane_pin
}

# Trees
clock_tree_synthesis -root_buf [lindex $clock_buffers end] -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels
set_propagated_clock [all_clocks]
repair_clock_nets
detailed_placement
estimate_parasitics -placement
elapsed "clock tree"

# Arrivals by group, at the slow corner
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  return [expr {$total / [llength $pins]}]
}

proc lane_port_pins {} {
  return [lmap lane {0 1 2 3 4 5 6 7} {get_pins u_lane$lane/dsp_clk}]
}

# Sinks below a net, through the buffers of the tree
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
        lappend nets [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
      } else {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

proc top_register_pins {} {
  return [tree_sinks clock_top]
}

proc sram_pins {lane} {
  return [tree_sinks clock_sram_$lane]
}

# Root buffers, one a round at the head of a branch, while the branch is short of its target by
# more than half a buffer
proc delay_branch {net target pins_command label location} {
  global clock_buffers
  set rounds 0
  set mean [mean_arrival [{*}$pins_command]]
  while {$target - $mean > 12} {
    if {$rounds == 24} { error "clock: $label is $mean ps after 24 buffers, target $target" }
    insert_buffer -buffer_cell [lindex $clock_buffers 0] -net $net \
      -load_pins [get_pins -of_objects [get_nets $net] -filter "direction == input"] \
      -location $location -buffer_name ${label}_delay_$rounds -net_name ${label}_delay_$rounds
    estimate_parasitics -placement
    set mean [mean_arrival [{*}$pins_command]]
    incr rounds
  }
  puts [format "clock: %s at %.1f ps with %d added buffers (target %d)" $label $mean $rounds $target]
}

set root_driver [centre_of [list [[[$block findNet dsp_root_clk] get1stSignalDriver] getInst]]]
delay_branch dsp_root_clk $lane_port_target lane_port_pins lanes $root_driver
delay_branch clock_top $top_register_target top_register_pins top \
  [centre_of [list [$block findInst clock_top_branch]]]
for {set lane 0} {$lane < 8} {incr lane} {
  delay_branch clock_sram_$lane $lane_sram_target [list sram_pins $lane] sram_$lane \
    [centre_of [list [$block findInst clock_sram_branch_$lane]]]
}
detailed_placement
estimate_parasitics -placement

# The port delays now count from the mean arrival of the built tree
set clock_tree_built 1
read_mode func
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $reports/4_cts.skew.txt
report_clock_latency > $reports/4_cts.latency.txt
set handle [open $reports/4_cts.arrivals.txt w]
puts $handle [format "lane ports %.1f, top registers %.1f" [mean_arrival [lane_port_pins]] [mean_arrival [top_register_pins]]]
for {set lane 0} {$lane < 8} {incr lane} {
  puts $handle [format "lane %d: port %.1f, SRAMs %.1f" $lane [get_property [get_pins u_lane$lane/dsp_clk] arrival_max_rise] [mean_arrival [sram_pins $lane]]]
}
close $handle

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
