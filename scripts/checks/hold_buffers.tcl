#!/bin/sh
# Hold-buffer area per level and for the block; run as scripts/checks/hold_buffers.tcl DB... \
exec env CHECK_ARGS="$*" openroad -no_init -exit -threads 4 "$0"

# Each argument is one level's database. A level that instantiates another level's block counts that
# level once per instance in the block total, so the top's database with the lane's gives lanes x8
# plus the top. The limit is the specification's: hold buffers under 10% of standard-cell area.
set limit 0.10

# Hold buffers are the cells that repair_timing -hold inserted. It names them hold<N>, and the flow
# allows the HB delay cells only during that repair. Later sizing can turn a hold<N> into a plain
# buffer, so both signs count.
proc is_hold_buffer {inst} {
  set name [lindex [split [$inst getName] /] end]
  return [expr {[regexp {^hold\d+$} $name] || [regexp {^HB\d+xp67_ASAP7} [[$inst getMaster] getName]]}]
}

proc is_buffer {inst} {
  return [expr {[is_hold_buffer $inst] || [regexp {^BUFx} [[$inst getMaster] getName]]}]
}

proc is_standard_cell {master} {
  if {[$master isBlock]} { return 0 }
  return [expr {![$master isFiller] && ![regexp {^(FILLER|DECAP)} [$master getName]]}]
}

proc is_sram {master} {
  return [regexp {^fake(regfile|ram)_} [$master getName]]
}

# What a hold buffer pads, found through the buffers after it: an SRAM pin (at the lane, its held_*
# and acc_* ports, which go straight to the SRAMs), a lane's input pin, another port, a scan flop's
# scan input (shift paths) or any other cell input
set class_order {sram lane port scan data}
proc hold_class {inst} {
  global class_order
  set found {}
  set queue [list $inst]
  set seen [dict create [$inst getName] 1]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        lappend found [expr {[regexp {^(held|acc)_} [$bterm getName]] ? "sram" : "port"}]
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set next [$load getInst]
        set master [$next getMaster]
        if {[is_sram $master]} {
          lappend found sram
        } elseif {[$master isBlock]} {
          lappend found lane
        } elseif {[is_buffer $next]} {
          if {![dict exists $seen [$next getName]]} {
            dict set seen [$next getName] 1
            lappend queue $next
          }
        } elseif {[[$load getMTerm] getName] eq "SI"} {
          lappend found scan
        } else {
          lappend found data
        }
      }
    }
  }
  foreach class $class_order {
    if {$class in $found} { return $class }
  }
  return data
}

# Read every level
set paths $::env(CHECK_ARGS)
if {![llength $paths]} {
  puts "HOLD BUFFER CHECK FAIL: no database given"
  exit 2
}
set levels {}
foreach path $paths {
  if {![file readable $path]} {
    puts "HOLD BUFFER CHECK FAIL: cannot read $path"
    exit 2
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set units [$block getDbUnitsPerMicron]
  set name [$block getName]

  set cell_area 0.0
  set hold_count 0
  set hold_named 0
  set hold_area [dict create]
  foreach class $class_order { dict set hold_area $class 0.0 }
  set children [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![is_sram $master]} { dict incr children [$master getName] }
    if {![is_standard_cell $master]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    set cell_area [expr {$cell_area + $area}]
    if {![is_hold_buffer $inst]} continue
    incr hold_count
    if {[regexp {^hold\d+$} [lindex [split [$inst getName] /] end]]} { incr hold_named }
    set class [hold_class $inst]
    dict set hold_area $class [expr {[dict get $hold_area $class] + $area}]
  }
  if {$cell_area <= 0} {
    puts "HOLD BUFFER CHECK FAIL: $path has no standard cells"
    exit 2
  }
  # Hold repair runs with the clock tree, so a database without one would pass on nothing
  if {![llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf_*]]} {
    puts "HOLD BUFFER CHECK FAIL: $path has no clock tree yet, so hold repair has not run"
    exit 2
  }
  dict set levels $name [dict create path $path cells $cell_area holds $hold_area count $hold_count \
    named $hold_named children $children]
}

# Copies of each level in the block: the level that no other level instantiates is the block
set copies [dict create]
dict for {name level} $levels { dict set copies $name 1 }
dict for {name level} $levels {
  dict for {child count} [dict get $level children] {
    if {[dict exists $copies $child]} { dict set copies $child [expr {[dict get $copies $child] * $count}] }
  }
}
dict for {name level} $levels {
  dict for {child count} [dict get $level children] {
    if {![dict exists $levels $child]} {
      puts "HOLD BUFFER CHECK FAIL: $name holds $count instances of $child, whose database was not given"
      exit 2
    }
  }
}

# Per level and total
set misses 0
set total_cells 0.0
set total_holds [dict create]
foreach class $class_order { dict set total_holds $class 0.0 }
puts [format "%-10s %6s %12s %8s %12s %7s   %s" level copies cells_um2 hold_n hold_um2 share "hold area by load: $class_order"]
proc share_line {label copies cells count holds} {
  global class_order limit
  set hold [tcl::mathop::+ {*}[dict values $holds]]
  set share [expr {$hold / $cells}]
  set split [lmap class $class_order { format "%.1f" [dict get $holds $class] }]
  set verdict [expr {$share < $limit ? "" : "  over the limit"}]
  puts [format "%-10s %6s %12.1f %8s %12.1f %6.2f%%   %s%s" $label $copies $cells $count $hold \
    [expr {100 * $share}] [join $split " / "] $verdict]
  return [expr {$share >= $limit}]
}
dict for {name level} $levels {
  set copy [dict get $copies $name]
  set holds [dict get $level holds]
  incr misses [share_line $name $copy [dict get $level cells] [dict get $level count] $holds]
  set total_cells [expr {$total_cells + $copy * [dict get $level cells]}]
  foreach class $class_order {
    dict set total_holds $class [expr {[dict get $total_holds $class] + $copy * [dict get $holds $class]}]
  }
  if {[dict get $level named] != [dict get $level count]} {
    puts "  $name: [expr {[dict get $level count] - [dict get $level named]}] HB cells do not carry a hold<N> name"
  }
}
incr misses [share_line total "" $total_cells "" $total_holds]

# The early lane SRAM clock is meant to leave the SRAM pins as the largest share
set hold_total [tcl::mathop::+ {*}[dict values $total_holds]]
if {$hold_total > 0} {
  set largest [lindex [lsort -real -decreasing -stride 2 -index 1 $total_holds] 0]
  puts [format "SRAM pins take %.1f%% of the block's hold-buffer area; the largest share is on %s loads" \
    [expr {100 * [dict get $total_holds sram] / $hold_total}] $largest]
}

if {$misses} {
  puts "HOLD BUFFER CHECK FAIL: $misses figures at or over [expr {round(100 * $limit)}]%"
  exit 1
}
puts "HOLD BUFFER CHECK PASS"
exit 0
