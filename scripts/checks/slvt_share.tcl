#!/bin/sh
# SLVT share of the cells of each level; run as scripts/checks/slvt_share.tcl DB... \
exec env CHECK_ARGS="$*" openroad -no_init -exit -threads 4 "$0"

# The specification allows at most 25% SLVT cells per level. We count logic cells only: taps, fillers
# and decaps are left out, since they carry no Vt choice and would thin the share.
set limit 0.25

set paths $::env(CHECK_ARGS)
if {![llength $paths]} {
  puts "SLVT CHECK FAIL: no database given"
  exit 2
}

set misses 0
puts [format "%-10s %8s %8s %8s %8s %7s" level cells LVT RVT SLVT share]
foreach path $paths {
  if {![file readable $path]} {
    puts "SLVT CHECK FAIL: cannot read $path"
    exit 2
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]

  set counts [dict create L 0 R 0 SL 0]
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master isFiller] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
      puts "SLVT CHECK FAIL: [$inst getName] is a $name, which has no ASAP7 Vt suffix"
      exit 2
    }
    dict incr counts $vt
    incr cells
  }
  if {!$cells} {
    puts "SLVT CHECK FAIL: $path has no logic cells"
    exit 2
  }

  set share [expr {double([dict get $counts SL]) / $cells}]
  set verdict [expr {$share <= $limit ? "" : "  over the limit"}]
  puts [format "%-10s %8d %8d %8d %8d %6.2f%%%s" [$block getName] $cells \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100 * $share}] $verdict]
  if {$share > $limit} { incr misses }
}

if {$misses} {
  puts "SLVT CHECK FAIL: $misses levels over [expr {round(100 * $limit)}]% SLVT"
  exit 1
}
puts "SLVT CHECK PASS"
exit 0
