# L outline of fdeq from the lane's size and the slot settings, in die coordinates (um)

proc lef_size {lef macro} {
  set handle [open $lef]
  set text [read $handle]
  close $handle
  set start [string first "MACRO $macro" $text]
  if {$start < 0 || ![regexp -start $start {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    error "no SIZE of $macro in $lef"
  }
  return [list $width $height]
}

proc on_grid {value step} {
  return [expr {round(ceil($value / $step - 1e-6) * $step * 1000) / 1000.0}]
}

lassign [lef_size $lane_lef fdeq_lane] lane_width lane_height
lassign [lef_size $platform_dir/lef/fakeregfile_64x64.lef fakeregfile_64x64] sram_width sram_height

# A lane sits with its pins on the routing tracks: x on the M5 pitch and the site width (0.432),
# y on the M4 pitch and the row height (2.16).
set x_step 0.432
set y_step 2.16

# Columns: SRAMs, lane and trunk channel (west); SRAMs, lane and east channel (middle); the common
# region below the notch (east), as wide as a lane column so that the notch is a quarter of the box.
set m $die_margin
set west_lane_x [on_grid [expr {$m + $sram_width + $sram_lane_gap}] $x_step]
set middle_lane_x [on_grid [expr {$west_lane_x + $lane_width + $trunk_channel + $sram_width + $sram_lane_gap}] $x_step]
set lane_x [list $west_lane_x $middle_lane_x]
set trunk_x [expr {$west_lane_x + $lane_width + $trunk_channel / 2}]
set notch_x [on_grid [expr {$middle_lane_x + $lane_width + $east_channel}] 0.054]
set right_x [on_grid [expr {$notch_x + ($notch_x - $m) / 2}] 0.054]

# Rows: south band, then each lane row above its channel
set lane_y {}
set y [on_grid [expr {$m + $south_band}] $y_step]
for {set row 0} {$row < 4} {incr row} {
  lappend lane_y $y
  if {$row < 3} { set y [on_grid [expr {$y + $lane_height + [lindex $row_channels $row]}] $y_step] }
}
set top_y [on_grid [expr {[lindex $lane_y 3] + $lane_height + $north_margin}] 0.27]
set notch_y [lindex $lane_y 1]

# Core and die as L polygons; the die is the core grown by the margin
set core_area [list $m $m $right_x $m $right_x $notch_y $notch_x $notch_y $notch_x $top_y $m $top_y]
set die_area [list 0 0 [expr {$right_x + $m}] 0 [expr {$right_x + $m}] [expr {$notch_y + $m}] \
  [expr {$notch_x + $m}] [expr {$notch_y + $m}] [expr {$notch_x + $m}] [expr {$top_y + $m}] 0 [expr {$top_y + $m}]]
set core_area [lmap value $core_area {format %.3f $value}]
set die_area [lmap value $die_area {format %.3f $value}]
