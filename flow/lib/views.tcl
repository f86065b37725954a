# Views stage. Without CORNER: the final database, netlist, abstract, SPEF and GDS. With CORNER set
# to ss, tt or ff: that corner's timing model, each in a session of its own, because with several
# corners loaded every model gets the slow corner's clock-to-output.
source flow/lib/setup.tcl

# The abstract covers every layer that the level uses. A layer that only the supply straps use is
# opened again, so that the level above can route over the block there. The straps stay in the
# abstract as the supply pins' shapes. A signal wire or via on such a layer in the DEF stops the stage.
proc open_abstract_layers {lef def layers} {
  set handle [open $def]
  set text [read $handle]
  close $handle
  set vias_start [string first "\nVIAS " $text]
  set nets_start [string first "\nNETS " $text]
  if {$nets_start < 0} { error "views: no NETS section in $def" }
  set nets [string range $text $nets_start [string first "\nEND NETS" $text $nets_start]]
  set used {}
  if {$vias_start >= 0} {
    foreach {match name body} [regexp -all -inline {\n\s*- (\S+)([^;]*);} [string range $text $vias_start [string first "\nEND VIAS" $text]]] {
      foreach layer $layers {
        if {[regexp "\\m$layer\\M" $body]} { lappend used $name }
      }
    }
  }
  foreach layer $layers {
    set number [string range $layer 1 end]
    foreach via [list VIA[expr {$number - 1}]$number VIA$number[expr {$number + 1}]] { lappend used $via }
    if {[regexp "(ROUTED|NEW) $layer " $nets]} { error "views: a signal wire runs on $layer" }
  }
  foreach via $used {
    if {[regexp "\\) $via\\M" $nets]} { error "views: a signal net uses via $via" }
  }

  set handle [open $lef]
  set text [read $handle]
  close $handle
  set start [string first "\n  OBS\n" $text]
  if {$start < 0} { error "views: no obstructions in $lef" }
  set head [string range $text 0 [expr {$start - 1}]]
  set tail [string range $text $start end]
  foreach layer $layers {
    if {![regsub "\n\\s*LAYER $layer ;\n\\s*RECT \[^\n\]*;" $tail "" tail]} {
      error "views: no obstruction on $layer in $lef"
    }
  }
  set handle [open $lef w]
  puts -nonewline $handle $head$tail
  close $handle
}

if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
  load_stage final $corner
  read_spef $build/final.spef
  set clock_tree_built 1
  read_mode views
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${design}_$corner -cell_name $design $build/${design}_$corner.lib
} else {
  # VIEWS_FROM names another stage database, for views of a layout that has not been through the ECO
  set views_from [expr {[info exists ::env(VIEWS_FROM)] ? $::env(VIEWS_FROM) : "5_2_eco"}]
  load_stage $views_from ss

  # Verilog keeps instances and nets in one name space, so a net named as an instance (the top's
  # trunk buffers and their nets) gets a suffix before the netlist is written
  set block [ord::get_db_block]
  set instance_names [dict create]
  foreach inst [$block getInsts] { dict set instance_names [$inst getName] 1 }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $instance_names $name]} {
      $net rename ${name}_net
      puts "views: net $name renamed ${name}_net"
    }
  }
  save_stage final
  write_verilog $build/final.v
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
  write_def $build/final.def
  if {[info exists open_layers]} { open_abstract_layers $build/$design.lef $build/final.def $open_layers }

  # Parasitics with the platform's extraction rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/final.spef

  # GDS: the DEF merged with the cells' layouts. The platform's layer technology names its LEF
  # relative to the flow's own folder, so we write a copy that names every LEF by its full path.
  set handle [open $platform_dir/KLayout/asap7.lyt]
  set technology [read $handle]
  close $handle
  set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt $vt_list { lappend lefs $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef }
  lappend lefs {*}$macro_lefs
  set entries [join [lmap lef $lefs {string cat <lef-files> [file normalize $lef] </lef-files>}] "\n   "]
  regsub {<lef-files>[^<]*</lef-files>} $technology $entries technology
  set handle [open $build/asap7.lyt w]
  puts -nonewline $handle $technology
  close $handle
  # The kit's SRAMs are abstracts without a layout, and stay empty cells in the GDS. The merge script
  # takes that list from the environment only.
  set ::env(GDS_ALLOW_EMPTY) {fakeram.*|fakeregfile.*}
  set gds_files [lmap vt $vt_list {string cat $platform_dir/gds/asap7sc7p5t_28_ [dict get $vt_tags $vt] _220121a.gds}]
  if {[info exists macro_gds]} { lappend gds_files {*}$macro_gds }
  exec klayout -zz -rd design_name=$design -rd in_def=$build/final.def -rd in_files=[join $gds_files] \
    -rd seal_file= -rd out_file=$build/final.gds -rd tech_file=$build/asap7.lyt \
    -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

  # Timing models, one session a corner
  foreach corner {ss tt ff} {
    exec env CORNER=$corner openroad -no_init -exit flow/lib/views.tcl >@ stdout 2>@ stderr
  }
}
