# ECO settings of this level
# The routed database gets a last hold repair in shift mode, whose scan paths the flow's functional
# repair does not see.
set eco_mode shift
