# Lane functional constraints with 200 ps of hold uncertainty, which no routed lane meets
source constraints/fdeq_lane.func.sdc
set_clock_uncertainty -hold 200 [get_clocks dsp_clk]
