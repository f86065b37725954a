#!/bin/sh
# Bad lane databases for the own physical checks; run as tests/cases/checks_bad_databases.tcl CASE LANE_DB OUT_DB \
exec env CHECK_ARGS="$*" openroad -no_init -exit -threads 1 "$0"

# Each case copies a lane database and breaks one target:
#   hold_over         chains of HB1xp67 cells named hold<N> in front of every held_* and acc_* output,
#                     15% of the standard-cell area (from a database with its clock tree)
#   slvt_over         three cells in ten swapped to their SLVT twins
#   utilization_high  a core 10% narrower than the one the lane was sized for (from the floorplan)
lassign $::env(CHECK_ARGS) case source target
if {$case ni {hold_over slvt_over utilization_high} || ![file readable $source] || $target eq ""} {
  puts "usage: checks_bad_databases.tcl hold_over|slvt_over|utilization_high LANE_DB OUT_DB"
  exit 2
}
file mkdir [file dirname $target]

proc cell_area {block} {
  set units [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  return $area
}

set db [odb::dbDatabase_create]
odb::read_db $db $source
set block [[$db getChip] getBlock]
set units [$block getDbUnitsPerMicron]

# Hold buffers at the SRAM ports
if {$case eq "hold_over"} {
  set buffer [$db findMaster HB1xp67_ASAP7_75t_R]
  set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $units / $units}]
  set ports [lsearch -all -inline -regexp [lmap bterm [$block getBTerms] {
    expr {[$bterm getIoType] eq "OUTPUT" ? [$bterm getName] : ""}
  }] {^(held|acc)_}]
  set chain [expr {int(ceil(0.15 * [cell_area $block] / $buffer_area / [llength $ports]))}]
  set index 900000
  foreach port $ports {
    set bterm [$block findBTerm $port]
    for {set step 0} {$step < $chain} {incr step} {
      set net [$bterm getNet]
      set next [odb::dbNet_create $block bad_hold_net_$index]
      set inst [odb::dbInst_create $block $buffer hold$index]
      [$inst findITerm A] connect $net
      $bterm connect $next
      [$inst findITerm Y] connect $next
      incr index
    }
  }
  puts "hold_over: [expr {$index - 900000}] hold buffers on [llength $ports] SRAM ports"
}

# SLVT twins
if {$case eq "slvt_over"} {
  set count 0
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem vt] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {[incr count] % 10 >= 3} continue
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
  }
  puts "slvt_over: $swapped of $count cells swapped to SLVT"
}

# Narrow core
if {$case eq "utilization_high"} {
  set core [$block getCoreArea]
  set width [expr {[$core xMax] - [$core xMin]}]
  $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMin] + int(0.9 * $width)}] [$core yMax]]
  puts [format "utilization_high: core %.3f um wide" [expr {0.9 * $width / $units}]]
}

odb::write_db $db $target
exit 0
