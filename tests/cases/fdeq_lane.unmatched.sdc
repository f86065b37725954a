# Bad input for the flow's SDC reading: a port name that matches nothing
create_clock -name dsp_clk -period 941 [get_ports dsp_clk]
set_input_delay -clock dsp_clk -max 470 [get_ports bin_input_*]
