# fdeq macros and pins, sourced by the floorplan stage once the L core exists

set block [ord::get_db_block]

# Lanes: lanes 0-3 up the west column, 4-7 up the middle column, all in one orientation
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fdeq_lane"} continue
  if {![regexp {^u_lane(\d)$} [$inst getName] -> lane]} { error "lane instance [$inst getName] has no index" }
  dict set lanes $lane $inst
}
if {[dict size $lanes] != 8} { error "found [dict size $lanes] lanes, not 8" }
dict for {lane inst} $lanes {
  set x [lindex $lane_x [expr {$lane / 4}]]
  set y [lindex $lane_y [expr {$lane % 4}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  dict set lane_origin $lane [list $x $y]
}

# Lane SRAMs, upright at the lane's west end, mirrored so that their pins face the lane's pins
set lane_srams 0
foreach inst [$block getInsts] {
  if {![regexp {^u_(held|acc)(\d)[./]u_macro$} [$inst getName] -> kind lane]} continue
  lassign [dict get $lane_origin $lane] x y
  set x [expr {$x - $sram_lane_gap - $sram_width}]
  set y [expr {$y + [dict get $sram_origins $kind]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
  incr lane_srams
}
if {$lane_srams != 16} { error "placed $lane_srams lane SRAMs, not 16" }

# Common region below the notch: the output registers keep a strip at the east edge, and the tap
# RAM stands west of it with its pins facing the tap unit. The reorder RAM stands at the east side of
# the engine, facing it, and the two snapshot RAMs beside it face the tap unit and register block.
# Every SRAM here starts at the lanes' lowest row and stays below the row channel, whose rows hold
# the lane clock gates.
set common_x $notch_x
set output_strip 10.8
set engine_share 0.45
set tap_ram_x [expr {$right_x - $output_strip - 16.72}]
set reorder_x [expr {$common_x + $engine_share * ($right_x - $common_x)}]
set snapshot_x [expr {$reorder_x + $sram_width + 2.16}]
set bottom [lindex $lane_y 0]
set snapshots {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x128"} {
    place_macro -macro_name $name -location [list $tap_ram_x $bottom] -orientation R0
  } elseif {$master eq "fakeregfile_128x64"} {
    place_macro -macro_name $name -location [list $reorder_x $bottom] -orientation R0
  } elseif {$master eq "fakeregfile_64x64" && ![regexp {^u_(held|acc)\d[./]u_macro$} $name]} {
    lappend snapshots $name
  }
}
if {[llength $snapshots] != 2} { error "found [llength $snapshots] snapshot RAMs, not 2" }
set y $bottom
foreach name [lsort $snapshots] {
  place_macro -macro_name $name -location [list $snapshot_x $y] -orientation MY
  set y [expr {$y + $sram_height + 2.16}]
}

# Lane clock gates at the trunk, in the channel below their lane: the west lane's gate west of the
# trunk's centre line and the middle lane's east of it. The engine's own gates are placed with
# their registers.
set units [$block getDbUnitsPerMicron]
set lane_gates 0
set gate_places {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set lane ""
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    set load [$iterm getInst]
    if {[[$load getMaster] getName] eq "fdeq_lane"} { regexp {(\d)$} [$load getName] -> lane }
  }
  if {$lane eq ""} continue
  incr lane_gates
  set width [expr {double([[$inst getMaster] getWidth]) / $units}]
  set x [expr {$lane < 4 ? $trunk_x - 0.5 - $width : $trunk_x + 0.5}]
  set x [expr {round(round($x / 0.054) * 0.054 * $units)}]
  set y [expr {round(([lindex $lane_y [expr {$lane % 4}]] - 2.16) * $units)}]
  set row ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      set row $candidate
    }
  }
  if {$row eq ""} { error "no row under the trunk for [$inst getName]" }
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  dict set gate_places $inst [list $x [[$row getBBox] yMin] $lane]
}
if {$lane_gates != 8} { error "found $lane_gates lane clock gates, not 8" }

# Each lane's applied clock enable (u_control.lane_applied) in the row below its gate. The gate is
# clocked at the trunk, about 500 ps ahead of the top's registers, so the enable's path from that
# flop must stay short. The flop is found in the enable pin's fan-in through a few gates.
proc enable_flop {gate} {
  set front [list [[$gate findITerm ENA] getNet]]
  for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      set driver [$net getFirstDriverInst]
      if {$driver eq "NULL"} continue
      if {[string match SDF* [[$driver getMaster] getName]]} {
        if {[string match *lane_applied* [$driver getName]]} { return $driver }
        continue
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
      }
    }
    set front $next
  }
  error "no lane_applied flop in the enable cone of [$gate getName]"
}
dict for {gate place} $gate_places {
  lassign $place x y lane
  set flop [enable_flop $gate]
  set width [[$flop getMaster] getWidth]
  set x [expr {$lane < 4 ? $x + [[$gate getMaster] getWidth] - $width : $x}]
  set y [expr {$y - [[$flop getMaster] getHeight]}]
  set row ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      set row $candidate
    }
  }
  if {$row eq ""} { error "no row below [$gate getName] for [$flop getName]" }
  $flop setOrient [$row getOrient]
  $flop setLocation $x [[$row getBBox] yMin]
  $flop setPlacementStatus FIRM
}

# Input bins on the west edge, each row's two lanes beside the SRAM column below their SRAMs
lassign [die_box] left bottom right top
for {set row 0} {$row < 4} {incr row} {
  set y [lindex $lane_y $row]
  set from [expr {$row == 0 ? $die_margin + 1.0 : $y - [lindex $row_channels [expr {$row - 1}]]}]
  set to [expr {$y + [dict get $sram_origins acc] - 1.0}]
  set ports {}
  foreach lane [list $row [expr {$row + 4}]] {
    for {set bit [expr {64 * $lane}]} {$bit < 64 * $lane + 64} {incr bit} { lappend ports "in_data\[$bit\]" }
  }
  if {$row == 0} { set ports [list in_valid in_first {*}$ports] }
  set step [expr {($to - $from) / [llength $ports]}]
  set index 0
  foreach port $ports {
    place_port $port west [expr {$from + ($index + 0.5) * $step}] $pin_layer_horizontal
    incr index
  }
}

# Equalized bins on the east edge of the common region
place_port_group {eq_valid eq_first eq_tag[*] eq_data[*]} east \
  [expr {$die_margin + 1.0}] [expr {$notch_y - 1.0}] $pin_layer_horizontal

# Error bins on the notch's edges: rows 1 to 3 on its west edge beside their row, row 0 and the
# block flags on its south edge
set notch_left [expr {$notch_x + $die_margin}]
set notch_bottom [expr {$notch_y + $die_margin}]
proc place_notch_port {port edge position layer} {
  global notch_left notch_bottom
  # The notch's south edge takes the tracks of the die's south edge, its west edge those of the west
  set along [free_track [expr {$edge eq "notch_south" ? "south" : $edge}] $layer $position]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $units}]
  set inset [expr {5 * $width}]
  if {$edge eq "notch_west"} {
    set location [list [expr {$notch_left - $inset}] $along]
    set size [list [expr {10 * $width}] $width]
  } elseif {$edge eq "notch_south"} {
    set location [list $along [expr {$notch_bottom - $inset}]]
    set size [list $width [expr {10 * $width}]]
  } else {
    error "unknown notch edge $edge"
  }
  place_pin -pin_name $port -layer $layer -location $location -pin_size $size -placed_status
}
# No error pin stands within 4 um of the notch's inner corner. With row 1's first pin 0.23 um above
# the corner and row 0's first 2.5 um beside it, the router left its shorts at the corner, where the
# die's edge turns and the pins of both edges meet the east channel's foot.
set corner_clearance 4.0
for {set row 1} {$row < 4} {incr row} {
  set y [lindex $lane_y $row]
  set ports {}
  foreach lane [list $row [expr {$row + 4}]] {
    for {set bit [expr {64 * $lane}]} {$bit < 64 * $lane + 64} {incr bit} { lappend ports "err_data\[$bit\]" }
  }
  set from [expr {max($y + 1.0, $notch_bottom + $corner_clearance)}]
  set step [expr {($y + $lane_height - 1.0 - $from) / [llength $ports]}]
  set index 0
  foreach port $ports {
    place_notch_port $port notch_west [expr {$from + ($index + 0.5) * $step}] $pin_layer_horizontal
    incr index
  }
}
set ports [port_names {err_valid err_first err_tag[*]}]
for {set bit 0} {$bit < 64} {incr bit} { lappend ports "err_data\[$bit\]" }
for {set bit 256} {$bit < 320} {incr bit} { lappend ports "err_data\[$bit\]" }
set from [expr {$notch_left + $corner_clearance}]
set step [expr {($right - 1.0 - $from) / [llength $ports]}]
set index 0
foreach port $ports {
  place_notch_port $port notch_south [expr {$from + ($index + 0.5) * $step}] $pin_layer_vertical
  incr index
}

# South edge: clocks, resets and test at the foot of the trunk, scan under the lane columns, the
# register port and cfg_clk under the register block
place_port dsp_clk south $trunk_x $pin_layer_vertical
place_port scan_clk south [expr {$trunk_x - 1.0}] $pin_layer_vertical
place_port_group {dsp_rst_n test_mode scan_enable} south [expr {$trunk_x + 1.0}] [expr {$trunk_x + 3.0}] \
  $pin_layer_vertical
for {set column 0} {$column < 2} {incr column} {
  set x0 [expr {[lindex $lane_x $column] + 6.0}]
  set ports {}
  for {set chain [expr {8 * $column}]} {$chain < 8 * $column + 8} {incr chain} {
    lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set step [expr {($lane_width - 12.0) / [llength $ports]}]
  set index 0
  foreach port $ports {
    place_port $port south [expr {$x0 + ($index + 0.5) * $step}] $pin_layer_vertical
    incr index
  }
}
place_port_group {cfg_clk cfg_rst_n reg_*} south [expr {$snapshot_x + 12.0}] [expr {$tap_ram_x - 4.0}] \
  $pin_layer_vertical

# Root clock muxes beside their clock pins, in the south band
# The mux is a plain gate that the placer would pull towards its thousands of sinks.
proc place_beside_row {inst x y} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set x [expr {round(round($x / 0.054) * 0.054 * $units)}]
  set y [expr {round($y * $units)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus FIRM
      return
    }
  }
  error "no row at the root clock mux [$inst getName]"
}
foreach {root pin} {dsp_root_clk dsp_clk cfg_root_clk cfg_clk} {
  set mux [[$block findNet $root] getFirstDriverInst]
  if {$mux eq "NULL"} { error "no driver of $root" }
  set box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
  place_beside_row $mux [expr {double([$box xMin]) / $units + 1.0}] [expr {$die_margin + 3.0}]
}

# Keep-outs
# The global placer spreads cells, and its repair drops buffers, over the core's bounding box, so a
# placement blockage covers the notch.
create_blockage -region [list $notch_x $notch_y $right_x $top_y]

# Above the top west lane's SRAMs the core edge, the lane and the SRAM enclose a pocket that no
# strap reaches, so the rows there start east of it.
set pocket_bottom [expr {round(([lindex $lane_y 3] + [dict get $sram_origins held] + $sram_height) * $units)}]
set pocket_right [expr {round([lindex $lane_x 0] * $units)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $pocket_bottom || [$box xMin] >= $pocket_right} continue
  set site [$row getSite]
  set step [$row getSpacing]
  set skip [expr {($pocket_right - [$box xMin] + $step - 1) / $step}]
  lassign [$row getOrigin] x y
  set name [$row getName]
  set orient [$row getOrient]
  set count [expr {[$row getSiteCount] - $skip}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [expr {$x + $skip * $step}] $y $orient HORIZONTAL $count $step
}
