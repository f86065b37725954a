# Pin placement by port group and edge, on the routing tracks

# Port bits matching glob patterns, by bus name and then by bit index
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  set keyed {}
  foreach name [lsort -unique $names] {
    if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} { set base $name; set bit -1 }
    lappend keyed [list $base $bit $name]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -index 0 $keyed]] {lindex $entry 2}]
}

# Track coordinates of a layer across an edge: x for north and south, y for west and east
proc edge_tracks {edge layer} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  return [expr {$edge in {north south} ? [$grid getGridX] : [$grid getGridY]}]
}

# The die, in microns
proc die_box {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set box [$block getDieArea]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $units}}]
}

# Track nearest to position (um) that no pin of this edge and layer holds yet
proc free_track {edge layer position} {
  global pin_tracks_used
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set tracks [edge_tracks $edge $layer]
  set target [expr {round($position * $units)}]
  set best ""
  foreach track $tracks {
    if {[info exists pin_tracks_used($edge,$layer,$track)]} continue
    if {$best eq "" || abs($track - $target) < abs($best - $target)} { set best $track }
  }
  if {$best eq ""} { error "no free $layer track on the $edge edge near $position" }
  set pin_tracks_used($edge,$layer,$best) 1
  return [expr {double($best) / $units}]
}

# One pin at a position along an edge (x on north and south, y on west and east)
proc place_port {port edge position layer} {
  lassign [die_box] left bottom right top
  set along [free_track $edge $layer $position]
  set width [[[ord::get_db_tech] findLayer $layer] getWidth]
  set width [expr {double($width) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set length [expr {10 * $width}]
  set inset [expr {$length / 2}]
  switch $edge {
    north { set location [list $along [expr {$top - $inset}]]; set size [list $width $length] }
    south { set location [list $along [expr {$bottom + $inset}]]; set size [list $width $length] }
    west  { set location [list [expr {$left + $inset}] $along]; set size [list $length $width] }
    east  { set location [list [expr {$right - $inset}] $along]; set size [list $length $width] }
    default { error "unknown edge $edge" }
  }
  place_pin -pin_name $port -layer $layer -location $location -pin_size $size -placed_status
}

# Ports spread evenly over the span from..to (um) of an edge
proc place_port_group {patterns edge from to layer} {
  set names [port_names $patterns]
  set count [llength $names]
  set step [expr {($to - $from) / double(max($count, 1))}]
  set index 0
  foreach name $names {
    place_port $name $edge [expr {$from + ($index + 0.5) * $step}] $layer
    incr index
  }
  return $count
}

# Every port placed, so that no pin is left to the default placer
proc check_pins_placed {} {
  set loose {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend loose [$bterm getName]
    }
  }
  if {[llength $loose]} { error "ports without a pin: [lrange $loose 0 9]" }
}
