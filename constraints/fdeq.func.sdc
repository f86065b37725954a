# fdeq, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name dsp_clk -period 941 [get_ports dsp_clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks dsp_clk]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks {dsp_clk cfg_clk}]

# Mode
# The root muxes pass dsp_clk and cfg_clk, the lane clock gates follow their enables, and the scan
# flops take D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

# Drivers and loads
# The timing views are written without input drivers, so that the level above times its own.
if {![info exists views_sdc]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
}
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their delays and checks carry 10%.
foreach sram {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$sram]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$sram]
  set_timing_derate -cell_check -early 1.10 [get_lib_cells */$sram]
  set_timing_derate -cell_check -late 1.10 [get_lib_cells */$sram]
}

# Input bins, west edge
set dsp_outside [at_mean_arrival dsp_clk]
set in_ports [get_ports {in_valid in_first in_data[*]}]
set_input_delay {*}$dsp_outside -max 425 $in_ports
set_input_delay {*}$dsp_outside -min 0 $in_ports

# Error bins, notch
set err_ports [get_ports {err_valid err_first err_tag[*] err_data[*]}]
set_input_delay {*}$dsp_outside -max 330 $err_ports
set_input_delay {*}$dsp_outside -min 0 $err_ports

# Equalized bins, east edge
set eq_ports [get_ports {eq_valid eq_first eq_tag[*] eq_data[*]}]
set_output_delay {*}$dsp_outside -max 375 $eq_ports
set_output_delay {*}$dsp_outside -min 0 $eq_ports

# Register port, south edge
set cfg_outside [at_mean_arrival cfg_clk]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 2000 $reg_inputs
set_input_delay {*}$cfg_outside -min 0 $reg_inputs
set_output_delay {*}$cfg_outside -max 2000 $reg_outputs
set_output_delay {*}$cfg_outside -min 0 $reg_outputs

# Resets
# Both resets are asynchronous to their clocks and enter through reset synchronizers. The bound
# keeps the pin-to-synchronizer wire within one dsp period.
set_input_delay -clock dsp_clk 0 [get_ports dsp_rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
set reset_ports [get_ports {dsp_rst_n cfg_rst_n}]
set_max_delay 941 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Crossings between dsp_clk and cfg_clk
# Every crossing goes through a synchronizer or a request and acknowledge handover whose data is
# held until it is acknowledged. The bound keeps the bits of one handover word within a dsp period.
set_max_delay 941 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks dsp_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks dsp_clk]
set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks cfg_clk]

# Scan ports
# scan_clk and scan_in are static in this mode and are counted like the other dsp ports, from the
# mean arrival at their registers. A scan input gets 100 ps, because in shift mode its budget counts
# from the pin, so the first flop of each chain takes about one insertion delay of hold padding,
# and that padding must still fit in this mode's period. scan_clk stops at the root muxes here.
set scan_inputs [get_ports {scan_clk scan_in[*]}]
set_input_delay {*}$dsp_outside -max 100 $scan_inputs
set_input_delay {*}$dsp_outside -min 0 $scan_inputs
# scan_out is driven by the last flop of a lane chain, an ordinary datapath register, so in this
# mode it toggles at up to the dsp_clk rate. It carries nothing that the chip may use outside shift
# mode (the integration notes say so), so it is not timed here. The output delay only gives the
# port a clock, so that the timer does not count it as unconstrained.
set_output_delay {*}$dsp_outside -max 0 [get_ports {scan_out[*]}]
set_output_delay {*}$dsp_outside -min 0 [get_ports {scan_out[*]}]
set_false_path -to [get_ports {scan_out[*]}]
# A scan input reaches only the SI pin of its chain's first flop, through the shift mode's hold
# padding (about 1.45 ns at SS), and an SI pin loads nothing while scan_enable is low
# (scripts/checks/scan_in_isolation.py proves both on the netlist). The exception names its
# endpoints, since one given by -from alone leaves those pins without an arrival, which the timer
# counts as unconstrained (before the scan stitch, the lanes' scan inputs).
set_false_path -from [get_ports {scan_in[*]}] -to [all_registers -clock dsp_clk -data_pins]
# A chain whose first flop is on cfg_clk (dsp_seen_stage_n in the clock and reset unit) makes that
# path a crossing from the dsp_clk-timed scan input, and a crossing gets a bound rather than a false
# path. The bound is the scan ports' 5 ns, which the hold padding fits.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [all_registers -clock cfg_clk -data_pins]

# Lane scan inputs
# A lane's scan_in reaches only SI pins inside the lane, which capture nothing while scan_enable is
# low. The lane's timing view does not carry that condition, so the top stops the path at the pin.
set_false_path -to [get_pins {u_lane*/scan_in[*]}]
