# ECO settings of this level
# The routed database gets a last hold repair in functional mode, on extracted parasitics, and
# then one in shift mode, whose scan paths the flow's functional repair does not see. The stage
# command runs the two passes (flow/fdeq/fdeq.mk); shift is the mode of a single pass.
set eco_mode shift

# Each pass's detailed route works on what the route stage left, so three rounds a pass keep the
# two passes within about an hour
set route_iterations 3
