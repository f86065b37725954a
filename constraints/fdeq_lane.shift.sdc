# fdeq_lane, scan shift mode (ps, fF)

# scan_clk, which the top muxes onto the lane's clock port
create_clock -name scan_clk -period 10000 [get_ports dsp_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift: the top holds scan_enable and test_mode high.
set_case_analysis 1 [get_ports scan_enable]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads at the boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set lane_clock [at_mean_arrival scan_clk]

# Scan ports, against the clock pin
# A lane scan input is driven by a lockup latch on the top's tree, which opens on the falling edge,
# so its data changes from half a period after the edge plus the top's insertion less the lane
# port's (about 5.2 ns at the slow corner). The window of 4.5 to 6.0 ns holds for any top tree
# within 700 ps of the lane port. A minimum of 0 asked for 300 ps of hold padding on the chain's
# first flop, which then broke the functional budget of the same path.
set_input_delay -clock scan_clk -max 6000 [get_ports scan_in*]
set_input_delay -clock scan_clk -min 4500 [get_ports scan_in*]
set_output_delay -clock scan_clk -max 5000 [get_ports scan_out*]
set_output_delay -clock scan_clk -min 0 [get_ports scan_out*]

# The other ports keep their functional budgets, since the same registers and SRAMs sit at both
# ends and hold does not scale with the period.
set from_top [get_ports {rst_n ctl_* bin_in_* err_in_* grad_rd_req grad_rd_parity tap_* test_mode scan_enable}]
set_input_delay {*}$lane_clock -max 470 $from_top
set_input_delay {*}$lane_clock -min 0 $from_top

set to_top [get_ports {bin_out_* grad_rd_valid grad_rd_data* sts_*}]
set_output_delay {*}$lane_clock -max 470 $to_top
set_output_delay {*}$lane_clock -min 0 $to_top

set from_sram [get_ports {held_rdata* acc_rdata*}]
set_input_delay {*}$lane_clock -max 260 $from_sram
set_input_delay {*}$lane_clock -min 120 $from_sram

set to_sram [get_ports {held_wen held_waddr* held_wdata* held_ren held_raddr* acc_wen acc_waddr* acc_wdata* acc_ren acc_raddr*}]
set_output_delay {*}$lane_clock -max 150 $to_sram
set_output_delay {*}$lane_clock -min -60 $to_sram
