# Synthesis in yosys: yosys -c flow/lib/synth.tcl, with LEVEL (and RTL_ROOT for a patched copy) set
yosys -import

set level $::env(LEVEL)
set rtl_root [expr {[info exists ::env(RTL_ROOT)] ? $::env(RTL_ROOT) : "."}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source flow/$level/settings.tcl
set out build/$level
file mkdir $out/reports

# Slow-corner libraries
set vt_tags {LVT L RVT R SLVT SL}
set primary [dict get $vt_tags [lindex $vt_list 0]]
if {![info exists synth_vt_list]} { set synth_vt_list $vt_list }
set libs {}
foreach vt $synth_vt_list {
  foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz
                 SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz} {
    lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $group]
  }
}
set seq_lib $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_[lindex $vt_list 0]_SS_nldm_220123.lib
set lib_args {}
foreach lib $libs { lappend lib_args -liberty $lib }
set dont_use_args {}
foreach cell $dont_use_cells { lappend dont_use_args -dont_use $cell }
foreach lib $libs { read_liberty -lib -ignore_miss_func $lib }

# Macros and hardened blocks stand as their Liberty cells
if {![info exists macro_libs]} { set macro_libs {} }
if {![info exists synth_macro_libs]} { set synth_macro_libs $macro_libs }
if {![info exists blackboxes]} { set blackboxes {} }
foreach lib $synth_macro_libs { read_liberty -lib $lib }
set blackbox_args {}
foreach module $blackboxes { lappend blackbox_args --blackboxed-module $module }

# Read
set sources {}
foreach file $rtl_files { lappend sources [file join $rtl_root $file] }
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design {*}$blackbox_args {*}$sources
hierarchy -check -top $design

# Register arrays are mapped to registers by element before the generic passes, which would widen
# their words and number the bits anew (lane_b_line[0][100] for element 2, bit 16) and so hide them
# from the comparison of the final netlist with the RTL
set rtl_names [expr {[info exists synth_rtl_names] && $synth_rtl_names}]
if {$rtl_names} {
  procs
  memory_collect
  memory_map
}

# Generic synthesis, flat but for the kept modules
foreach module $keep_modules {
  setattr -mod -set keep_hierarchy 1 $module
}
# Booth multipliers and a Kogge-Stone carry chain, and no early ABC pass, because the final ABC
# pass maps for delay and the default adder map is slow at the slow corner.
set carry_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
if {[info exists synth_exact_registers]} {
  # The generic script step by step, with the flops of synth_exact_registers left out of the
  # optimizing passes. Those passes take a register's power-up value as free, so they merge twin
  # registers, replace a register by its constant input and drop its sign copies. For a register
  # without reset the result differs from the RTL until its first load, and sign-off's rtl check
  # fails every register that reads it. The patterns end in * because splitnets adds the bit index.
  set exact {}
  foreach name $synth_exact_registers {
    lappend exact [regsub {[^/]+$} [string trimright $name *]* {w:&}]
    if {[llength $exact] > 1} { lappend exact %u }
  }
  set others [list * {*}$exact %ci1 t:*dff* t:*DFF* %u %i %d]
  hierarchy -check -top $design
  procs
  flatten
  opt_expr {*}$others
  opt_clean
  opt -nodffe -nosdff {*}$others
  fsm
  opt {*}$others
  wreduce {*}$others
  peepopt
  opt_clean
  booth
  alumacc
  share
  opt {*}$others
  memory -nomap
  opt_clean
  opt -fast -full {*}$others
  memory_map
  opt -full {*}$others
  # A partial opt leaves dead cells, and Yosys 0.69 crashed in techmap on them.
  opt_clean
  techmap -map +/techmap.v -map $carry_map
  opt -fast {*}$others
  # Enables of the exact flops, which also gives them the names that renames takes from their wires
  opt_dff -keepdc
  opt_clean
  hierarchy -check
} else {
  set others *
  synth -top $design -flatten -booth -noabc -extra-map $carry_map
}

# Registers keep their RTL names
if {$rtl_names} { splitnets }
renames -wire
opt -purge {*}$others
opt_clean -purge

# Flops and gates
techmap -map $platform_dir/yoSys/cells_latch_$primary.v
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$primary"
puts $handle "set_load 3.9"
close $handle
# Two delay-mapping rounds, each with SOP balancing (&if -g) unless the level asks for fewer
# balanced rounds, since balancing adds cells
if {![info exists synth_balanced_rounds]} { set synth_balanced_rounds 2 }
set rounds {}
for {set round 0} {$round < 2} {incr round} {
  if {$round < $synth_balanced_rounds} {
    lappend rounds "&st;&syn2;&if -g -K 6;&synch2;&nf"
  } else {
    lappend rounds "&st;&syn2;&synch2;&nf"
  }
}
set abc_script "+&get -n;&st;&dch;&nf;[join $rounds {;}];&put;buffer -c;topo;stime -c;upsize -c;dnsize -c"
abc -script $abc_script {*}$lib_args {*}$dont_use_args -D $clock_period -constr $constraints

# Kept modules were mapped on their own, and the netlist is flat again from here. Their attribute
# must go first, or flatten keeps them and their unread outputs keep dead flops.
if {[llength $keep_modules]} {
  setattr -mod -unset keep_hierarchy
  flatten
}

# Clean-up and ties
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary H -locell TIELOx1_ASAP7_75t_$primary L
insbuf -buf BUFx2_ASAP7_75t_$primary A Y
check -assert -mapped

# Netlist and cell count
tee -o $out/reports/synth_stat.txt stat {*}$lib_args
write_verilog -noexpr -noattr -nohex -nodec $out/synth.v
