# Shared setup of every OpenROAD stage: settings, platform views, stage databases and reports

set level $::env(LEVEL)
set build build/$level
set reports $build/reports
set rtl_root .
set platform_dir $::env(FLOW_HOME)/platforms/asap7
file mkdir $reports
source flow/$level/settings.tcl

# Platform views
set vt_tags {LVT L RVT R SLVT SL}
set primary [dict get $vt_tags [lindex $vt_list 0]]
set corner_names {ss SS tt TT ff FF}
if {![info exists macro_lefs]} { set macro_lefs {} }
if {![info exists macro_libs]} { set macro_libs {} }

# Cell libraries of one corner (ss, tt or ff) for every Vt in use
proc corner_libs {corner} {
  global vt_list platform_dir corner_names macro_libs
  set tag [dict get $corner_names $corner]
  set libs {}
  foreach vt $vt_list {
    foreach group {AO_%_@_nldm_211120.lib.gz INVBUF_%_@_nldm_220122.lib.gz OA_%_@_nldm_211120.lib.gz
                   SEQ_%_@_nldm_220123.lib SIMPLE_%_@_nldm_211120.lib.gz} {
      lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % $vt @ $tag] $group]
    }
  }
  return [concat $libs $macro_libs]
}

# Technology, cell and macro LEFs
proc read_lefs {} {
  global vt_list vt_tags platform_dir macro_lefs
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_list {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
  }
  foreach lef $macro_lefs { read_lef $lef }
}

# Liberty of one corner, or of several as named corners
proc read_libs {corners} {
  global platform_dir
  source $platform_dir/liberty_suppressions.tcl
  if {[llength $corners] == 1} {
    foreach lib [corner_libs $corners] { read_liberty $lib }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
  }
}

# A stage database with the liberty of its corners
proc load_stage {name corners} {
  global build
  read_libs $corners
  read_db $build/$name.odb
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}

# Wire parasitics of the platform, with the clock on M5 (the platform's clock figure is an M2 one)
proc set_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Object queries that fail on no match, so that a constraint naming nothing stops the stage
proc strict_queries {} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    if {[info commands ::loose_$command] ne ""} continue
    rename ::$command ::loose_$command
    proc ::$command {args} [string map [list @ $command] {
      set found [::loose_@ {*}$args]
      if {![llength $found] && "-quiet" ni $args} { error "@ $args matches nothing" }
      return $found
    }]
  }
}

# Read one mode's SDC, failing on a name that matches nothing
proc read_mode {mode} {
  global level
  strict_queries
  read_sdc constraints/$level.$mode.sdc
}

# The flow leaves the scan enable free, which the SDC of either mode holds constant, so that its net
# gets a buffer tree and shift paths are repaired along with functional ones. Its setup is left to
# sign-off, because it is constant in functional mode and the shift period is 10 ns.
proc free_scan_enable {} {
  global scan_enable_port
  set port [get_ports $scan_enable_port]
  unset_case_analysis $port
  set_false_path -setup -from $port
}

# Stop on an unconstrained endpoint, a port without delay, a loop or an unclocked register
proc check_mode {mode} {
  global reports
  set log $reports/check_setup.$mode.txt
  check_setup -verbose > $log
  set handle [open $log]
  set text [string trim [read $handle]]
  close $handle
  if {$text ne ""} {
    puts [join [lrange [split $text \n] 0 20] \n]
    error "check_setup of $mode mode is not clean ($log)"
  }
}

# Every supply pin on a supply net, and both grids whole
proc check_supplies {} {
  global reports
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} { error "$open supply pins are not on a supply net" }
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/grid_$net.txt
  }
}

# Every macro placed and fixed inside the core, on the manufacturing grid, apart from the others
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
  }] ""]
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend faults "$name is [$inst getPlacementStatus]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend faults "$name is off the manufacturing grid" }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} continue
      set second [$other getBBox]
      if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    puts [join $faults \n]
    error "[llength $faults] macro faults"
  }
  puts "macros: [llength $macros] placed legally"
}

# Elapsed time of the stage so far
proc elapsed {step} {
  puts [format "elapsed: %s at %.1f min" $step [expr {([clock seconds] - $::stage_start) / 60.0}]]
}
set stage_start [clock seconds]

# Slack, area and cell mix of a stage
proc report_stage {name} {
  global reports
  set file $reports/$name.txt
  report_tns > $file
  report_wns >> $file
  report_worst_slack -max >> $file
  report_worst_slack -min >> $file
  report_design_area >> $file
  report_cell_usage -file $reports/$name.cells.txt
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $file
  report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  puts "$name: [exec grep -E {^(tns|wns|worst slack)} $file]"
}
