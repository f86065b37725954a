# Top scan chains: chain k runs from scan_in[k] through a segment of top flops and a lockup latch
# into chain k mod 2 of lane k/2, whose scan_out drives scan_out[k]. The cfg flops lead the last
# chain, behind their own lockup latch, because they hang on the other root clock.

# Nets that a clock port reaches through gates, up to the register clock pins. The kit marks its
# clock gates as sequential, so they are named here to be passed through.
proc clock_root_nets {port} {
  set found {}
  set front [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {[dict exists $found [$net getName]]} continue
    dict set found [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set gate [string match ICG* [$master getName]]
      if {![$iterm isInputSignal] || [$master isBlock] || ([$master isSequential] && !$gate)} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend front [$out getNet] }
      }
    }
  }
  return $found
}

proc inst_centre {inst} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# Flops in vertical strips of about strip_width, up one strip and down the next
proc serpentine {flops strip_width} {
  set placed [lmap inst $flops {list $inst {*}[inst_centre $inst]}]
  set placed [lsort -real -index 1 $placed]
  set order {}
  set strip {}
  set edge ""
  set up 1
  foreach entry $placed {
    if {$edge eq ""} { set edge [expr {[lindex $entry 1] + $strip_width}] }
    if {[lindex $entry 1] > $edge} {
      lappend order {*}[lsort -real [expr {$up ? "-increasing" : "-decreasing"}] -index 2 $strip]
      set strip {}
      set up [expr {!$up}]
      set edge [expr {[lindex $entry 1] + $strip_width}]
    }
    lappend strip $entry
  }
  lappend order {*}[lsort -real [expr {$up ? "-increasing" : "-decreasing"}] -index 2 $strip]
  return [lmap entry $order {lindex $entry 0}]
}

# SI of each flop from the net before it; returns the last flop's output net
proc stitch_segment {previous flops} {
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [scan_output_net $inst]
  }
  return $previous
}

# Lockup latch on the clock of the flop that drives net, open while that clock is low
proc lockup_latch {name net clock_net near} {
  global primary
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_$primary] $name]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect $clock_net
  set out [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $out
  lassign $near x y
  $latch setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $latch setPlacementStatus PLACED
  return $out
}

proc scan_stitch_top {{strip_width 10.0}} {
  global scan_chains
  set block [ord::get_db_block]
  set dsp_nets [clock_root_nets dsp_clk]
  set cfg_nets [clock_root_nets cfg_clk]

  # Top scan flops by root clock
  set dsp_flops {}
  set cfg_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [[[$inst findITerm CLK] getNet] getName]
    if {[dict exists $cfg_nets $clock]} {
      lappend cfg_flops $inst
    } elseif {[dict exists $dsp_nets $clock]} {
      lappend dsp_flops $inst
    } else {
      error "scan: [$inst getName] is on neither root clock ($clock)"
    }
  }
  set dsp_flops [serpentine $dsp_flops $strip_width]
  set cfg_flops [serpentine $cfg_flops $strip_width]

  # Every top segment gets the same number of flops, the cfg flops of the last one included
  set share [expr {double([llength $dsp_flops] + [llength $cfg_flops]) / $scan_chains}]

  set lengths {}
  for {set k 0} {$k < $scan_chains} {incr k} {
    set lane [$block findInst u_lane[expr {$k / 2}]]
    set lane_in [$lane findITerm "scan_in\[[expr {$k % 2}]\]"]
    set lane_out [$lane findITerm "scan_out\[[expr {$k % 2}]\]"]
    $lane_in disconnect
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set segment {}

    # cfg flops first on the last chain, then the hop to the dsp tree
    if {$k == $scan_chains - 1 && [llength $cfg_flops]} {
      set net [stitch_segment $net $cfg_flops]
      set last [lindex $cfg_flops end]
      set net [lockup_latch scan_lockup_cfg $net [[$last findITerm CLK] getNet] [inst_centre $last]]
      set segment $cfg_flops
    }

    # dsp segment, then the hop into the lane
    set from [expr {round($k * $share)}]
    set to [expr {$k == $scan_chains - 1 ? [llength $dsp_flops] - 1 : round(($k + 1) * $share) - 1}]
    set flops [lrange $dsp_flops $from $to]
    set net [stitch_segment $net $flops]
    set last [lindex $flops end]
    set net [lockup_latch scan_lockup_$k $net [[$last findITerm CLK] getNet] [inst_centre $last]]
    $lane_in connect $net

    # Lane chain out to the port
    set out [$lane_out getNet]
    if {$out eq "NULL"} {
      set out [odb::dbNet_create $block scan_lane_out_$k]
      $lane_out connect $out
    }
    scan_drive_port "scan_out\[$k\]" $out
    lappend lengths [expr {[llength $segment] + [llength $flops]}]
  }
  puts "scan: top segments of $lengths flops"
  return $lengths
}

# Reorder by clock net
# Stitched by location alone, a chain hops between neighbouring flops on different clock nets, and
# each hop whose capture clock comes later than its launch clock needs hold padding. On the first
# regional trees 5,277 of the top's 9,954 hold delay cells padded such hops, a quarter of them at
# the common region's corner. Once the tree is built, each run of flops between two fixed points
# (a port, a lockup latch or a lane) is therefore stitched again, nearest flop first, with a
# change of clock net counted as extra distance. Each run keeps its flops.

# Next element of a chain after net, through the buffers that repair put on it: a scan flop's SI, a
# lockup latch's D or a lane's scan input
proc scan_next {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* [$master getName]] && $pin eq "SI"} { return $iterm }
      if {[string match DLL* [$master getName]] && $pin eq "D"} { return $iterm }
      if {[$master isBlock] && [string match scan_in* $pin]} { return $iterm }
      if {[regexp {^(BUF|HB)} [$master getName]]} { lappend nets [[$inst findITerm Y] getNet] }
    }
  }
  return ""
}

# Hops of a run whose two flops hang on different clock nets
proc clock_changes {flops} {
  set changes 0
  set previous ""
  foreach inst $flops {
    set clock [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $clock ne $previous} { incr changes }
    set previous $clock
  }
  return $changes
}

# Place of a chain's fixed point: its port pin or the cell that drives it
proc net_point {net} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
  }
  set driver [$net getFirstDriverInst]
  if {$driver eq "NULL"} { error "scan: no driver or pin on [$net getName]" }
  return [inst_centre $driver]
}

# Each next flop is the nearest one left, where a flop on another clock net than the last counts
# clock_change_cost um further away. Grouping by leaf net alone, in the order of the old run, had
# left 153 hops over 50 um, unbuffered, and those broke the slew limit.
set clock_change_cost 20.0
proc restitch_run {start flops end} {
  global clock_change_cost
  set points [lmap inst $flops {list $inst {*}[inst_centre $inst] [[[$inst findITerm CLK] getNet] getName]}]
  lassign [net_point $start] x y
  set clock ""
  set order {}
  while {[llength $points]} {
    set best 0
    set best_cost Inf
    set index 0
    foreach point $points {
      lassign $point inst point_x point_y point_clock
      set cost [expr {abs($point_x - $x) + abs($point_y - $y)}]
      if {$clock ne "" && $point_clock ne $clock} { set cost [expr {$cost + $clock_change_cost}] }
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $index
      }
      incr index
    }
    lassign [lindex $points $best] inst x y clock
    lappend order $inst
    set points [lreplace $points $best $best]
  }

  # A synchronizer's first stage must feed its second stage and flops of its own clock only, so it
  # never ends a run, where it would drive a lockup latch or a lane (crossings check)
  if {[llength $order] > 1 && [string match {*u_sync*.meta$*} [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
  }

  set previous $start
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [scan_output_net $inst]
  }
  $end disconnect
  $end connect $previous
  return $order
}

# Buffers that drive nothing once their scan input has moved
proc remove_idle_buffers {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL"} {
        if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} continue
        if {[llength [lsearch -all -exact [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]} continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL" && ![llength [$net getITerms]]} { odb::dbNet_destroy $net }
      incr removed
      set found 1
    }
  }
  return $removed
}

proc scan_reorder_by_clock {} {
  global scan_chains
  set block [ord::get_db_block]
  set before 0
  set after 0
  set runs 0
  for {set k 0} {$k < $scan_chains} {incr k} {
    set start [[$block findBTerm "scan_in\[$k\]"] getNet]
    set net $start
    set flops {}
    while {1} {
      set next [scan_next $net]
      if {$next eq ""} { error "scan: chain $k ends at net [$net getName]" }
      set inst [$next getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        if {[llength $flops] > 100000} { error "scan: chain $k loops" }
        lappend flops $inst
        set net [scan_output_net $inst]
        continue
      }
      if {[llength $flops]} {
        incr before [clock_changes $flops]
        incr after [clock_changes [restitch_run $start $flops $next]]
        incr runs
      }
      if {[[$inst getMaster] isBlock]} break
      set start [[$inst findITerm Q] getNet]
      set net $start
      set flops {}
    }
  }
  set removed [remove_idle_buffers]
  puts "scan: $runs runs stitched again by clock net, clock changes $before before and $after after, $removed idle buffers removed"
}
