# Lane pins: SRAM ports west, outputs and errors east, everything else south

lassign [die_box] left bottom right top
set middle [expr {($left + $right) / 2}]

# Pin centres of the SRAM's LEF, by pin name
proc sram_pin_centres {lef} {
  set handle [open $lef]
  set centres {}
  set name ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} continue
    if {$name ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      dict set centres $name [expr {($y0 + $y1) / 2}]
      set name ""
    }
  }
  close $handle
  return $centres
}

# SRAM ports, each on the track of the SRAM pin it meets
set centres [sram_pin_centres $sram_lef]
set fields {wen wen_in waddr waddr_in wdata wdata_in ren ren_in raddr raddr_in rdata rdata_out}
foreach {sram origin} $sram_origins {
  foreach {field sram_pin} $fields {
    foreach name [port_names ${sram}_$field*] {
      set pin $sram_pin
      if {[regexp {(\[\d+\])$} $name -> bit]} { append pin $bit }
      place_port $name west [expr {$origin + [dict get $centres $pin]}] $pin_layer_horizontal
    }
  }
}

# Clock at the west end of the south edge, next to the SRAM clocks, then reset and test
place_port dsp_clk south 2.0 $pin_layer_vertical
place_port_group {rst_n test_mode scan_enable} south 3.0 5.0 $pin_layer_vertical

# Each scan chain starts and ends at the south edge of its half of the lane
place_port {scan_in[0]} south 6.0 $pin_layer_vertical
place_port {scan_out[0]} south [expr {$middle - 2.0}] $pin_layer_vertical
place_port {scan_in[1]} south [expr {$middle + 2.0}] $pin_layer_vertical
place_port {scan_out[1]} south [expr {$right - 2.0}] $pin_layer_vertical

# Read-out, control and status, then input bins over the west half, taps over the east half
place_port_group {grad_rd_* ctl_* sts_*} south 7.0 30.0 $pin_layer_vertical
place_port_group {bin_in_*} south 30.0 [expr {$middle - 3.0}] $pin_layer_vertical
place_port_group {tap_*} south [expr {$middle + 3.0}] [expr {$right - 3.0}] $pin_layer_vertical

# Equalized bins and error bins leave and enter by the east edge, towards the channel below
place_port_group {bin_out_*} east 2.0 [expr {$top / 2 - 1.0}] $pin_layer_horizontal
place_port_group {err_in_*} east [expr {$top / 2 + 1.0}] [expr {$top - 2.0}] $pin_layer_horizontal
