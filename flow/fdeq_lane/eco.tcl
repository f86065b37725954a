# ECO settings of this level
# The routed database gets a last hold repair in shift mode, whose scan paths the flow's functional
# repair does not see.
set eco_mode shift

# Electrical repair in that pass too, with a margin: after the RTL change of the correlator's
# read-out share, sign-off read 10 pins at SS up to 3.9 ps over the 320 ps slew limit, as this
# stage's own report does. The margin also mends the nets just under the limit.
set eco_repair_design_modes {shift}
set eco_slew_margin 15
