#!/bin/sh
# Flat timing of one corner and mode in sta; scripts/checks/flat_timing.py runs every session \
exec env CHECK_ARGS="$*" sta -no_init -exit -threads ${CHECK_THREADS:-2} "$0"

source [file join [file dirname [info script]] flat_design.tcl]

if {[catch {flat_options $::env(CHECK_ARGS)} options]} {
  puts "FLAT TIMING FAIL: $options"
  exit 2
}
set corner [dict get $options corner]
set mode [dict get $options mode]
set out [file join [dict get $options out] ${mode}_$corner]
file mkdir $out
flat_load $options

# Setup is judged at the slow corner, hold at every corner
set checks [expr {$corner eq "ss" ? {max min} : {min}}]
set names {max setup min hold}

# Worst slack, total negative slack and failing endpoints of a set of paths, in ps. The worst path
# goes to a file, since a search with -from or -to is slow on the flat block and is made only once.
proc slack_figures {side arguments file} {
  set failing [find_timing_paths {*}$arguments -path_delay $side -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
  set worst [lindex $failing 0]
  if {$worst eq ""} {
    set worst [lindex [find_timing_paths {*}$arguments -path_delay $side -group_path_count 1 \
      -endpoint_path_count 1 -sort_by_slack] 0]
  }
  if {$worst eq ""} { return {} }
  sta::set_report_path_format full_clock
  sta::redirect_file_begin $file
  sta::report_path_end $worst
  sta::redirect_file_end
  set tns 0.0
  foreach end $failing { set tns [expr {$tns + [sta::time_sta_ui [$end slack]]}] }
  return [list [sta::time_sta_ui [$worst slack]] $tns [llength $failing]]
}

proc print_figures {group side figures} {
  global mode corner names
  if {![llength $figures]} {
    puts "FLAT $mode $corner [dict get $names $side] $group none"
    return
  }
  lassign $figures wns tns count
  puts [format "FLAT %s %s %s %s wns %.1f tns %.1f failing %d" $mode $corner [dict get $names $side] $group $wns $tns $count]
}

# Whole design
foreach side $checks {
  set name [dict get $names $side]
  print_figures all $side [slack_figures $side {} $out/$name.worst.txt]
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format end > $out/$name.txt
}

# Boundary paths between the levels
set groups [flat_groups]
puts "FLAT $mode $corner groups blocks [llength [dict get $groups blocks]] block_registers\
  [llength [dict get $groups block_registers]] top_registers [llength [dict get $groups top_registers]]\
  block_srams [llength [dict get $groups block_srams]] top_srams [llength [dict get $groups top_srams]]"
if {[llength [dict get $groups blocks]]} {
  set boundaries [list \
    top_to_lane [list -from [dict get $groups top_registers] -to [dict get $groups block_registers]] \
    lane_to_top [list -from [dict get $groups block_registers] -to [dict get $groups top_registers]] \
    lane_to_sram [list -from [dict get $groups block_registers] -to [dict get $groups block_srams]] \
    sram_to_lane [list -from [dict get $groups block_srams] -to [dict get $groups block_registers]]]
  foreach side $checks {
    foreach {group arguments} $boundaries {
      print_figures $group $side [slack_figures $side $arguments $out/[dict get $names $side].$group.txt]
    }
  }
}

# Endpoints that the flat constraints leave untimed
check_setup -verbose -unconstrained_endpoints -no_clock > $out/check_setup.txt
set handle [open $out/check_setup.txt]
set untimed [llength [lsearch -all -regexp [split [read $handle] \n] {^\s+\S}]]
close $handle
puts "FLAT $mode $corner untimed $untimed"
puts "FLAT $mode $corner done"
exit 0
