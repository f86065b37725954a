# ECO settings of this level
# The routed database gets a last hold repair in functional mode, on extracted parasitics, and
# then one in shift mode, whose scan paths the flow's functional repair does not see. The stage
# command runs the two passes (flow/fdeq/fdeq.mk); shift is the mode of a single pass.
set eco_mode shift

# Each pass routes only the nets that its repair touched, in the router's first round (round 0),
# and leaves what the route stage left
set route_iterations 0
