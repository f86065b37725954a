# Bad input for the flow's constraint check: inputs and outputs without delays
create_clock -name dsp_clk -period 941 [get_ports dsp_clk]
