# Floorplan report of a stage as JSON, for scripts/check_floorplan.py

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_list {items} {
  return "\[[join $items {, }]\]"
}

proc json_object {pairs} {
  set fields {}
  foreach {key value} $pairs { lappend fields "[json_string $key]: $value" }
  return "{[join $fields {, }]}"
}

proc microns {value} {
  return [format %.4f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc box_json {box} {
  return [json_list [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]]
}

# Edge of the die outline that a pin lies on, by the nearest side of the die's bounding box, or
# inner for a pin on an edge of the notch of an L-shaped die
proc pin_edge {box die} {
  global die_area
  if {[info exists die_area] && [llength $die_area] == 12} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [lrange $die_area 6 7] notch_left notch_bottom
    set notch_left [expr {round($notch_left * $units)}]
    set notch_bottom [expr {round($notch_bottom * $units)}]
    if {([$box xMax] == $notch_left && [$box yMin] >= $notch_bottom) ||
        ([$box yMax] == $notch_bottom && [$box xMin] >= $notch_left)} {
      return inner
    }
  }
  set distances [list \
    west [expr {abs([$box xMin] - [$die xMin])}] east [expr {abs([$die xMax] - [$box xMax])}] \
    south [expr {abs([$box yMin] - [$die yMin])}] north [expr {abs([$die yMax] - [$box yMax])}]]
  set best ""
  foreach {edge distance} $distances {
    if {$best eq "" || $distance < $nearest} { set best $edge; set nearest $distance }
  }
  return $best
}

proc is_buffer {master} {
  return [regexp {^(BUF|INV|HB)\S*_ASAP7} [$master getName]]
}

# Scan inputs and scan outputs that a net reaches through buffers and inverters
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* [$master getName]] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
        lappend found [list block $inst $bit]
      } elseif {[is_buffer $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $found
}

# Each chain from scan_in[k]: its flops in order, the lockup latches and hardened blocks it passes
# (with the flop count before each), and the port it ends on
proc trace_chains {} {
  global scan_chains
  set block [ord::get_db_block]
  set chains {}
  for {set k 0} {$k < $scan_chains} {incr k} {
    set bterm [$block findBTerm "scan_in\[$k\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set flops {}
    set hops {}
    set end ""
    set error ""
    while {$net ne "NULL"} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        set error "[llength $loads] scan loads after [llength $flops] flops"
        break
      }
      lassign [lindex $loads 0] kind object bit
      if {$kind eq "port"} { set end $object; break }
      if {[llength $flops] + [llength $hops] > 1000000} { set error "loop"; break }
      if {$kind eq "flop"} {
        lappend flops [$object getName]
        set net [[$object findITerm QN] getNet]
      } elseif {$kind eq "latch"} {
        lappend hops [json_object [list kind [json_string latch] name [json_string [$object getName]] after [llength $flops]]]
        set net [[$object findITerm Q] getNet]
      } else {
        lappend hops [json_object [list kind [json_string block] name [json_string [$object getName]] \
          chain $bit after [llength $flops]]]
        set net [[$object findITerm "scan_out\[$bit\]"] getNet]
      }
    }
    lappend chains [json_object [list index $k length [llength $flops] end [json_string $end] \
      error [json_string $error] hops [json_list $hops] flops [json_list [lmap name $flops {json_string $name}]]]]
  }
  return [json_list $chains]
}

proc report_floorplan {name} {
  global reports level design signal_layers clock_layers supply_pin_layer core_utilization scan_chains
  global sram_origins core_area
  set outline {}
  if {[info exists core_area]} { set outline $core_area }
  set origins {}
  if {[info exists sram_origins]} { set origins $sram_origins }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set units [$block getDbUnitsPerMicron]

  # Cells, taps and macros
  set cell_area 0.0
  set macro_area 0.0
  set counts {}
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      lappend macros [json_object [list name [json_string [$inst getName]] master [json_string [$master getName]] \
        orient [json_string [$inst getOrient]] status [json_string [$inst getPlacementStatus]] \
        box [box_json [$inst getBBox]] halo [expr {[$inst getHalo] eq "NULL" ? "null" : [box_json [$inst getHalo]]}]]]
      continue
    }
    if {[string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    set kind other
    if {[string match TAPCELL* [$master getName]]} { set kind tap }
    if {[string match SDFH* [$master getName]]} { set kind scan_flop }
    if {[regexp {^(DFF|ASYNC_DFF)} [$master getName]]} { set kind flop }
    if {[string match DFFASRHQN* [$master getName]]} { set kind reset_sync_flop }
    set vt none
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
    dict incr counts $kind
    dict incr counts vt_$vt
    dict incr counts cells
  }

  # Pins
  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [json_object [list name [json_string [$bterm getName]] \
          signal [json_string [$bterm getSigType]] layer [json_string [[$box getTechLayer] getName]] \
          edge [json_string [pin_edge $box $die]] box [box_json $box] \
          status [json_string [$bpin getPlacementStatus]]]]
      }
    }
  }

  # Keep-outs: placement blockages, and the closest standard cell to each macro
  set blockages {}
  foreach blockage [$block getBlockages] {
    lappend blockages [json_object [list box [box_json [$blockage getBBox]] soft [expr {[$blockage isSoft] ? "true" : "false"}]]]
  }
  set clearances {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [$inst getBBox]
    set nearest ""
    foreach other [$block getInsts] {
      if {[[$other getMaster] isBlock]} continue
      set box [$other getBBox]
      set dx [expr {max(0, max([$macro xMin] - [$box xMax], [$box xMin] - [$macro xMax]))}]
      set dy [expr {max(0, max([$macro yMin] - [$box yMax], [$box yMin] - [$macro yMax]))}]
      set distance [expr {max($dx, $dy)}]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    lappend clearances [json_object [list name [json_string [$inst getName]] clearance [microns $nearest]]]
  }

  set pairs [list \
    level [json_string $level] design [json_string $design] stage [json_string $name] \
    die [box_json $die] core [box_json $core] core_outline [json_list $outline] \
    core_area_um2 [format %.3f [expr {double([$core dx]) * [$core dy] / $units / $units}]] \
    cell_area_um2 [format %.3f $cell_area] macro_area_um2 [format %.3f $macro_area] \
    counts [json_object $counts] \
    settings [json_object [list signal_layers [json_string $signal_layers] clock_layers [json_string $clock_layers] \
      supply_pin_layer [json_string $supply_pin_layer] core_utilization $core_utilization scan_chains $scan_chains \
      sram_origins [json_object $origins]]] \
    pins [json_list $pins] macros [json_list $macros] blockages [json_list $blockages] \
    macro_clearances [json_list $clearances] chains [trace_chains]]

  set handle [open $reports/$name.floorplan.json w]
  puts $handle [json_object $pairs]
  close $handle
}
