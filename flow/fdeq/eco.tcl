# ECO settings of this level
# The routed database gets a last hold repair in functional mode, on extracted parasitics, and
# then one in shift mode, whose scan paths the flow's functional repair does not see. The stage
# command runs the two passes (flow/fdeq/fdeq.mk); shift is the mode of a single pass.
set eco_mode shift

# Each pass routes the nets that its repair touched in five rounds of the detailed router, as the
# route stage does. Its rounds work over the whole layout: one round alone left more violations
# than it found (4,920 after 3,874 on the first rebuilt top), and two a pass left 189 where the
# route stage's five had left 13 (runs/top_rebuild.rst). The router stops early at none.
set route_iterations 4
# The shift pass is the last route of the layout, so its router goes on while violations remain,
# up to 16 rounds
if {[info exists ::env(ECO_MODE)] && $::env(ECO_MODE) eq "shift"} { set route_iterations 15 }

# Lane views by corner
# The stages before this one read the lane's slow view at every corner. The ECO reads each corner's
# own view, because at FF the slow view gives the lane's outputs their slow clock-to-output and so
# hides hold misses on the top's side of the boundary: the first ECO on the rebuilt route read
# +10.0 ps where sign-off read -17.0 ps from lane 4's outputs into the output pipeline.
rename corner_libs corner_libs_slow_lane
proc corner_libs {corner} {
  global lane_libs
  set slow [dict get $lane_libs ss]
  return [lmap lib [corner_libs_slow_lane $corner] {expr {$lib eq $slow ? [dict get $lane_libs $corner] : $lib}}]
}

# Electrical repair in the first pass, on extracted parasitics: the first rebuilt top's sign-off
# read 215 pins over the 320 ps slew limit at SS after its ECO, which repaired hold alone
set eco_repair_design_modes {func}
# The last top's sign-off read 59 pins over the limit after that repair (runs/top_eco_route.rst)
set eco_slew_margin 10

# Each pass routes the whole layout again from the guides (flow/lib/eco.tcl): routing only the
# changed nets and their neighbours' nets stopped on pins without an access point, and its restarts
# did not converge (runs/top_eco_route.rst)
set eco_route_all 1

# The functional pass ends at the global route, and the shift pass routes the whole layout once
# for both. Its extraction has no wires on the nets that the first pass changed, so shift timing
# sees those nets without wire load, which only makes its hold repair more cautious.
set eco_route_modes {shift}

# Hold cells on paths that miss setup by less than 40 ps are trimmed where hold at FF has room
# (flow/lib/eco.tcl). The margin is wide because sign-off read in_data[399] 29.4 ps worse at SS
# than this stage's own extraction did.
set eco_trim_hold_modes {func}
set eco_trim_setup_margin 40

# Scan inputs in the shift pass keep 80 ps of hold at the repair's estimate, for the slower
# estimated wires of their delay cells (flow/lib/eco.tcl)
set eco_port_hold_ports {scan_in[*]}
set eco_port_hold_modes {shift}
set eco_port_hold_margin 80
