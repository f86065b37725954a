# ECO settings of this level
# The routed database gets a last hold repair in functional mode, on extracted parasitics, and
# then one in shift mode, whose scan paths the flow's functional repair does not see. The stage
# command runs the two passes (flow/fdeq/fdeq.mk); shift is the mode of a single pass.
set eco_mode shift

# Each pass routes the nets that its repair touched in two rounds of the detailed router. Its
# rounds work over the whole layout, and one round alone left more violations than it found
# (4,920 after 3,874 on the first rebuilt top).
set route_iterations 1
