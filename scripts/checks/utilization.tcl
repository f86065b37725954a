#!/bin/sh
# Utilization of each level by the specification's measure; run as scripts/checks/utilization.tcl DB... \
exec env CHECK_ARGS="$*" openroad -no_init -exit -threads 4 "$0"

# A level's utilization is its standard cells, the standard cells of every hardened level that it
# instantiates and its SRAMs, over its core, which may be rectilinear. The targets are the starting
# figures, so the databases to judge are those of the floorplan stage.
#
# The lane's core width is computed from its cell area at 58% in 0.432 um steps, so only that step
# and the taps move it, by under 0.3 points: we allow 1 point. The block's outline follows from
# the lane slots and from channel widths that come from wire counts on a 2.16 um grid, and the
# Floorplan chapter (Utilization) itself starts the block at 50.1%: we allow 2 points.
set targets {fdeq_lane {0.58 0.01} fdeq {0.52 0.02}}

proc is_sram {master} {
  return [regexp {^fake(regfile|ram)_} [$master getName]]
}

# Area of a polygon in um2 by the shoelace formula
proc polygon_area {polygon units} {
  set points [$polygon getPoints]
  set count [$points size]
  set sum 0.0
  for {set i 0} {$i < $count} {incr i} {
    set here [$points get $i]
    set next [$points get [expr {($i + 1) % $count}]]
    set sum [expr {$sum + double([$here getX]) * [$next getY] - double([$next getX]) * [$here getY]}]
  }
  return [expr {abs($sum) / 2.0 / $units / $units}]
}

set paths $::env(CHECK_ARGS)
if {![llength $paths]} {
  puts "UTILIZATION CHECK FAIL: no database given"
  exit 2
}

# Areas of every level
set levels [dict create]
foreach path $paths {
  if {![file readable $path]} {
    puts "UTILIZATION CHECK FAIL: cannot read $path"
    exit 2
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set units [$block getDbUnitsPerMicron]
  set cells 0.0
  set srams 0.0
  set children [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[is_sram $master]} {
      set srams [expr {$srams + $area}]
    } elseif {[$master isBlock]} {
      dict incr children [$master getName]
    } elseif {![$master isFiller] && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [polygon_area [$block getCoreAreaPolygon] $units]
  if {$core <= 0} {
    puts "UTILIZATION CHECK FAIL: $path has no core"
    exit 2
  }
  set box [$block getCoreArea]
  set box_area [expr {double([$box dx]) * [$box dy] / $units / $units}]
  dict set levels [$block getName] [dict create cells $cells srams $srams core $core box $box_area children $children]
}

# Standard cells of a level with those of the levels inside it
proc all_cells {name} {
  global levels
  set level [dict get $levels $name]
  set total [dict get $level cells]
  dict for {child count} [dict get $level children] {
    if {![dict exists $levels $child]} {
      puts "UTILIZATION CHECK FAIL: $name holds $count instances of $child, whose database was not given"
      exit 2
    }
    set total [expr {$total + $count * [all_cells $child]}]
  }
  return $total
}

set misses 0
puts [format "%-10s %12s %10s %12s %12s %8s %8s" level cells_um2 srams_um2 core_um2 core_box_um2 util target]
dict for {name level} $levels {
  if {![dict exists $targets $name]} {
    puts "UTILIZATION CHECK FAIL: no target for $name"
    exit 2
  }
  lassign [dict get $targets $name] target tolerance
  set cells [all_cells $name]
  set utilization [expr {($cells + [dict get $level srams]) / [dict get $level core]}]
  set verdict ""
  if {abs($utilization - $target) > $tolerance + 1e-9} {
    set verdict "  outside [format %.0f%% [expr {100 * ($target - $tolerance)}]] to [format %.0f%% [expr {100 * ($target + $tolerance)}]]"
    incr misses
  }
  puts [format "%-10s %12.1f %10.1f %12.1f %12.1f %7.2f%% %7.0f%%%s" $name $cells [dict get $level srams] \
    [dict get $level core] [dict get $level box] [expr {100 * $utilization}] [expr {100 * $target}] $verdict]
  dict for {child count} [dict get $level children] {
    puts "  $name counts the cells of $count instances of $child"
  }
}

if {$misses} {
  puts "UTILIZATION CHECK FAIL: $misses levels off target"
  exit 1
}
puts "UTILIZATION CHECK PASS"
exit 0
