# Top route fix: the nets that the ECO's last route left with violations, and the nets of the cells
# within a few microns of them, lose their wires and are routed again. No cell moves.
source flow/lib/setup.tcl

load_stage 5_2_eco {ss ff}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Violations of the last route
set handle [open $reports/5_2_eco.drc.rpt]
set text [read $handle]
close $handle
set boxes {}
set nets [dict create]
foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
  set net [$block findNet [string map {\\ {}} $name]]
  if {$net eq "NULL"} { set net [$block findNet $name] }
  if {$net eq "NULL"} { error "fix: no net $name" }
  dict set nets [$net getName] $net
}
foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
  lappend boxes [list $x0 $y0 $x1 $y1]
}
if {![llength $boxes]} { error "fix: no violation in 5_2_eco.drc.rpt" }
puts "fix: [llength $boxes] violations, [dict size $nets] nets named"

# Signal nets of the cells within 3 um of a violation
set reach 3.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set cell_box [$inst getBBox]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {[$cell_box xMax] < ($x0 - $reach) * $units || [$cell_box xMin] > ($x1 + $reach) * $units} continue
    if {[$cell_box yMax] < ($y0 - $reach) * $units || [$cell_box yMin] > ($y1 + $reach) * $units} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      dict set nets [$net getName] $net
    }
  }
}
puts "fix: [dict size $nets] nets routed again"

global_route -start_incremental
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -allow_congestion
detailed_route -output_drc $reports/5_3_fix.drc.rpt -verbose 1 -droute_end_iter 15
elapsed "detailed route"

check_supplies
report_stage 5_3_fix
save_stage 5_3_fix
