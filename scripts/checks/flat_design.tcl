# Flat session of one corner and one mode in sta, shared by the flat timing and clock tree checks

# Options: --corner ss|tt|ff, --mode NAME, --top CELL, --netlist FILE (each level's), --spef FILE (the
# top's), --block-spef CELL=FILE (read at every instance of CELL), --sdc FILE, --out FOLDER
proc flat_options {text} {
  set options [dict create netlist {} block-spef {} sdc {} spef {} out build/checks/flat]
  set words $text
  while {[llength $words]} {
    set words [lassign $words key value]
    if {![regexp {^--(corner|mode|top|netlist|spef|block-spef|sdc|out)$} $key -> name] || $value eq ""} {
      error "bad option '$key $value'"
    }
    if {$name in {netlist block-spef sdc spef}} {
      dict lappend options $name $value
    } else {
      dict set options $name $value
    }
  }
  foreach name {corner mode top netlist sdc} {
    if {![dict exists $options $name] || ![llength [dict get $options $name]]} { error "--$name is missing" }
  }
  if {[dict get $options corner] ni {ss tt ff}} { error "corner [dict get $options corner] is not ss, tt or ff" }
  foreach name {netlist sdc spef} {
    foreach path [dict get $options $name] {
      if {![file readable $path]} { error "cannot read $path" }
    }
  }
  foreach pair [dict get $options block-spef] {
    if {![regexp {^([^=]+)=(.+)$} $pair -> cell path] || ![file readable $path]} { error "cannot read block SPEF '$pair'" }
  }
  return $options
}

# Cell Liberty of every Vt and the SRAMs' typical-only views
proc flat_libraries {corner} {
  set folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set tag [string toupper $corner]
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%_@_nldm_211120.lib.gz INVBUF_%_@_nldm_220122.lib.gz OA_%_@_nldm_211120.lib.gz
                   SEQ_%_@_nldm_220123.lib SIMPLE_%_@_nldm_211120.lib.gz} {
      lappend files $folder/asap7sc7p5t_[string map [list % $vt @ $tag] $group]
    }
  }
  foreach sram {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128} {
    lappend files $folder/$sram.lib
  }
  return $files
}

proc flat_load {options} {
  # The kit's Liberty has timing groups on output ports, which sta reads with a warning each
  suppress_msg 1212
  foreach library [flat_libraries [dict get $options corner]] { read_liberty $library }
  foreach netlist [dict get $options netlist] { read_verilog $netlist }
  link_design [dict get $options top]

  # Parasitics of the top, then of each block at every one of its instances
  foreach path [dict get $options spef] { read_spef $path }
  foreach pair [dict get $options block-spef] {
    regexp {^([^=]+)=(.+)$} $pair -> cell path
    set instances [get_cells -quiet -filter "ref_name == $cell" *]
    if {![llength $instances]} { error "no instance of $cell in [dict get $options top]" }
    foreach instance $instances { read_spef -path [get_full_name $instance] $path }
    puts "flat: $path read at [llength $instances] instances of $cell"
  }

  # The SDC takes its port budgets from the built tree
  set ::clock_tree_built 1
  foreach sdc [dict get $options sdc] { read_sdc $sdc }
  set_propagated_clock [all_clocks]

  # OpenSTA passes no rising edge through an ICG whose SE is held at 1, as test_mode holds it in
  # shift mode, and every lane behind such a gate would go unclocked. We hold those SE pins at 0
  # instead, so that the clock passes on the enable as it does through the forced gate.
  set forced {}
  foreach pin [get_pins -quiet -hierarchical -filter "lib_pin_name == SE"] {
    if {[string match ICG* [get_property [$pin instance] ref_name]] && [sta::pin_sim_logic_value $pin] eq "1"} {
      lappend forced $pin
    }
  }
  if {[llength $forced]} {
    set_case_analysis 0 $forced
    puts "flat: SE held at 0 on [llength $forced] clock gates that the mode forces on"
  }
  puts "flat: [dict get $options top], [dict get $options mode] mode at [dict get $options corner],\
    [llength [get_cells -hierarchical *]] instances, clocks [lmap clock [all_clocks] {get_name $clock}]"
}

# Register and SRAM instances by where they sit: in a block instance (u_lane<N>/...) or at the top.
# The lane SRAMs are u_held<N> and u_acc<N>, at the top beside their lane.
proc flat_groups {} {
  set blocks [lsort [lmap cell [get_cells -quiet *] {
    expr {[get_property $cell is_hierarchical] ? [get_full_name $cell] : ""}
  }]]
  set blocks [lsearch -all -inline -not -exact $blocks ""]
  set groups [dict create block_registers {} top_registers {} block_srams {} top_srams {} blocks $blocks]
  # sta counts an SRAM among the registers, by its clocked memory pins
  foreach cell [all_registers -cells] {
    if {[string match fake* [get_property $cell ref_name]]} continue
    set name [get_full_name $cell]
    set owner [lindex [split $name /] 0]
    dict lappend groups [expr {$owner in $blocks && $owner ne $name ? "block_registers" : "top_registers"}] $cell
  }
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ fake*"] {
    set name [get_full_name $cell]
    dict lappend groups [expr {[regexp {^u_(held|acc)\d+[./]} $name] ? "block_srams" : "top_srams"}] $cell
  }
  return $groups
}
