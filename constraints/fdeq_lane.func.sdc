# fdeq_lane, functional mode (ps, fF)

# dsp_clk
create_clock -name dsp_clk -period 941 [get_ports dsp_clk]
set_clock_uncertainty -setup 30 [get_clocks dsp_clk]
set_clock_uncertainty -hold 10 [get_clocks dsp_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan is off in this mode: the enable and test_mode are held low by the top.
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads at the boundary. The views SDC leaves the drivers out, because a timing model
# would carry the clock driver's delay into every arc.
if {![info exists views_sdc]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set lane_clock [at_mean_arrival dsp_clk]

# Top registers to lane registers. Both ends sit at the same depth of the tree, so the 911 ps left
# after uncertainty is split about evenly. The top's 470 ps cover its clock-to-output and a buffered
# route across the lane array, and the lane's 441 ps cover its input buffer and the decoding in
# front of its first registers.
set from_top [get_ports {rst_n ctl_* bin_in_* err_in_* grad_rd_req grad_rd_parity tap_* test_mode scan_enable scan_in*}]
set_input_delay {*}$lane_clock -max 470 $from_top
set_input_delay {*}$lane_clock -min 0 $from_top

set to_top [get_ports {bin_out_* grad_rd_valid grad_rd_data* sts_* scan_out*}]
set_output_delay {*}$lane_clock -max 470 $to_top
set_output_delay {*}$lane_clock -min 0 $to_top

# Lane SRAMs at the top. Their clock pins are 40 ps before the lane's mean register clock, with 28 ps
# of variation either way on their 555 ps branch, and their typical-only arcs carry a 10% derate
# (clock to output 240 ps, setup and hold 55 ps). The route to the lane pin is at most 20 ps.
# Read data: -40 + 28 + 240 + 20 = 248 ps late at most, and -40 - 28 + 196 = 128 ps at least.
set from_sram [get_ports {held_rdata* acc_rdata*}]
set_input_delay {*}$lane_clock -max 260 $from_sram
set_input_delay {*}$lane_clock -min 120 $from_sram

# SRAM inputs. Setup needs 40 + 28 + 55 + 20 = 143 ps before the next edge. Hold needs the data
# 85 ps after the SRAM clock at the fast corner (55 ps of derated hold, 10 ps of uncertainty and 20 ps
# of derate on the two branches), less the 23 ps that the early clock gives there and 2 ps of top
# wire. The negative minimum delay asks that of the lane, so the hold padding for the SRAM pins is
# placed inside the lane.
set to_sram [get_ports {held_wen held_waddr* held_wdata* held_ren held_raddr* acc_wen acc_waddr* acc_wdata* acc_ren acc_raddr*}]
set_output_delay {*}$lane_clock -max 150 $to_sram
set_output_delay {*}$lane_clock -min -60 $to_sram
