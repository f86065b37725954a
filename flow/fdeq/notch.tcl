# Cells out of the notch
# Repair puts a buffer on the tree of its net, and a tree between the common region and the middle
# column crosses the notch. Such a cell is moved straight out across the nearer notch edge before
# legalization, which otherwise takes it to the nearest free row, up to 100 um away.
proc leave_notch {} {
  global core_area
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  lassign [lmap value [lrange $core_area 6 7] {expr {round($value * $units)}}] notch_x notch_y
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    set over_x [expr {[$box xMax] - $notch_x}]
    set over_y [expr {[$box yMax] - $notch_y}]
    if {$over_x <= 0 || $over_y <= 0} continue
    lassign [$inst getOrigin] x y
    if {$over_x < $over_y} {
      $inst setLocation [expr {$x - $over_x}] $y
    } else {
      $inst setLocation $x [expr {$y - $over_y}]
    }
    incr moved
  }
  puts "notch: $moved cells moved out"
}
