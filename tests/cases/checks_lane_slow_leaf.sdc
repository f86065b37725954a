# Lane functional constraints with one leaf buffer of the clock tree 200 ps slow, so that its
# registers arrive far beyond the lane's 80 ps of skew
source constraints/fdeq_lane.func.sdc
set leaf [get_full_name [lindex [get_cells clkbuf_leaf_*] 0]]
set_assigned_delay -cell -from [get_pins $leaf/A] -to [get_pins $leaf/Y] 200
