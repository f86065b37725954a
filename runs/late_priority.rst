Read-out priority of late windows and the lane set of an update
================================================================

Two faults at the ports of the RTL of 68ab621 are mended here, and both levels are laid out again
on the mended RTL. A neighbor that answered every tag 401 to 480 cycles late lost five sampled
blocks of every window, and a LANE_CLOCK_ENABLE value applied in the cycle of a window end could
update the taps from one lane's gradient.

Faults and fixes
----------------

Steady late neighbor. Every window whose tag 248 was more than 100 blocks old at its close was
read out with priority, so that the lanes started no job of the next window until the read-out
ended. With every tag answered 414 cycles late, that is every window. The next window's tags 0, 8
and 16 filled the three X/E entries, and tags 24 to 56 met full buffers:

.. code-block:: text

   BENCH FAIL every tag 414 cycles late, window 3: ERR_FULL rose from 15 to 20 during the read-out,
   so blocks of window 4 met full X/E buffers

The priority is needed only when the next window can end early, and that takes a neighbor that
sheds latency. Without skipped tags or short blocks the latency cannot fall, so the error unit now
flags a window (``win_recent``) once one of its blocks starts at most 92 blocks old after that
window had a skipped tag or a short block, and the engine gives a late window's read-out priority
from that point on. The first form of the flag counted only the age, and a read of the changed
rules with only the requirements and the plan showed that a 40-cycle pause of the input makes the
next window's blocks 92 blocks old by tag while the neighbor stays 412 cycles late (design review
C1). The restart from a late window to an early one, for which the priority was added, still gets
it, and its update stays at 638 cycles at most.

Lane clock write at a window end. ``gate_change_ok`` came from the engine's registered busy flag,
which rises the cycle after ``win_close``. A value applied in the close cycle reached the columns'
lane set at the read-out's first cycle, while ``upd_allowed``, registered from the enables, still
showed every lane on:

.. code-block:: text

   lane write trial 9, window 36 48 cycles late: LANE_CLOCK_ENABLE = 0x40 taken at the cfg edge in
   dsp cycle 108253, window end planned at cycle 108254 (1 later)
   BENCH FAIL equalized block tag 126 (input at cycle 108739) fits no expected tap set: bin 12 got
   {Yq -61, Yi 70, Xq 13, Xi -77} expected {-58, 73, 7, -79}

The engine now takes its update decision from the same lane set as the columns, and the busy flag
that holds back a lane clock change covers the close cycle as well.

Bench cases
-----------

.. list-table::
   :header-rows: 1

   * - Case
     - RTL of 68ab621
     - Mended RTL
   * - error_late: three windows 414 cycles late, three 477, in order, no restart
     - ERR_FULL 15 before the first checked window, +5 a window, updates fit no tap set
     - ERR_FULL 0, every update from all 32 blocks (FIGURE steady_late_err_full 0)
   * - lane_gating: LANE_CLOCK_ENABLE = 0x40 swept over a window end, 20 trials one cycle apart
     - trial 9 (applied in the close cycle) fits no tap set
     - 10 trials updated from every lane, 10 skipped
   * - update_loop: two window ends 554 to 594 cycles apart after a restart
     - 638 at most
     - 638 at most
   * - workload update loop
     - 689
     - 689

The bench's risk model follows the new rule, so the 480-cycle section of error_late now sends every
block with its error bins. In update_loop_burst the search's window end is drawn so that its single
block lands after any read-out that may still gain priority, which moved its figure from 731 to
740 cycles. The whole bench passes, 12 runs in 17.8 s (bench of b41b2f8 on the RTL of ca6d3d2).

Layout
------

The lane's RTL is unchanged by these mends, and its rebuild by ``make fdeq_lane-final`` at 6 threads
gave the same figures as before: ``signoff run signoff/fdeq_lane.toml`` ends in SIGNOFF PASS with 27
checks, setup +16.0 ps at SS and hold +9.1 ps at FF, and its record check passes against
runs/signoff.csv.

The top was built again from synthesis on the RTL of fda1335 with the flow of 20879be, at its fixed
thread counts (8, and 12 for the route and the ECO). Stage figures, from the stage reports:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold
     - Other
   * - placement
     - +18.2 ps
     - +9.3 ps
     - 4 min, global placement 6 min
   * - clock tree
     - -35.7 ps (TNS -458.8 ps)
     - +3.5 ps
     - 16 min
   * - global route, first repair, second route
     - -121.3 ps (TNS -134.9 ps)
     - -24.0 ps
     - 7 overflows at the notch corner
   * - global route, second repair
     - +1.7 ps
     - +4.4 ps
     - 23 min
   * - detailed route
     - estimate only
     - -26.2 ps at the ECO's extraction
     - 27 violations after 5 rounds, 46 min
   * - ECO, functional pass
     - 
     - 518 hold buffers, 7 hold cells taken out, 77 buffers for slew
     - 4 min, ends at the global route
   * - ECO, shift pass and route
     - 
     - 840 hold buffers, 38 delay cells by hand
     - 1 violation after 16 rounds, 59 min for both passes

The global route's incremental end first stopped on the 7 overflows (GRT-0116); it now takes
``-allow_congestion`` as the ECO does, and the detailed router cleared them. The ECO's functional
pass no longer routes, because both passes routed the whole layout again from the guides and only
the second route is kept; the pair took 59 minutes where the functional pass alone had taken an hour
before.

The route left one M2 spacing violation beside a lane's obstruction (net
``u_engine.u_forward.u_fourth.upper[24]`` at 287.9, 116.0 um), as the layout of c22b5c8 did. A
fix stage (flow/fdeq/fix.tcl, ``make fdeq-fix``, not in the chain) takes the wires off that net and
the 91 nets of the cells around it and routes them again, but its router began a track assignment of
every net, a whole route of about 45 minutes, so it was stopped.

Sign-off
--------

``signoff run signoff/fdeq.toml --record`` on this layout, against the layout of a6124b1 (before the
mends of the error path) and that of c22b5c8 (the last one signed off):

.. list-table::
   :header-rows: 1

   * - Check
     - a6124b1
     - c22b5c8
     - This layout
   * - size
     - 53,840 cells of its own
     - 54,728, fail
     - pass
   * - routing
     - 0 violations
     - 1 (M2)
     - 1 (M2 beside a lane's obstruction), open
   * - crossings
     - pass
     - pass
     - fail, a synchronizer's first stage ends a scan run
   * - setup at SS
     - -47.1 ps
     - -46.8 ps
     - -18.6 ps on 6 endpoints, open
   * - hold
     - shift hold met, shift output hold -31.4 ps on 33 ports
     - shift -29.8 ps, shift output -44.0 ps
     - met in both modes at every corner
   * - slew over 320 ps at SS
     - 59 pins, up to 456.6 ps
     - 79 pins, up to 656.4 ps
     - 56 pins, up to 467.5 ps, open
   * - dsp port skew at SS
     - 65.9 ps
     - 68.0 ps
     - 148.6 ps (u_input.port_first), open
   * - static drop VSS
     - 
     - 2.62%
     - 2.58%, open (estimate)
   * - flat setup at SS (own check)
     - -58.6 ps
     - -188.8 ps
     - -96.5 ps

The whole run ended in SIGNOFF FAIL on crossings and levels, with routing, ir, slack, clocks and
electrical open. The levels check failed only because the lane's own run had been written to
another folder; with that run's folder under build/signoff, ``--only levels`` passes.

The crossings check is new as a miss: the scan reorder after the clock tree ended the cfg run on
``u_registers.u_sync_lanes_gated.meta``, which then drove the cfg lockup latch as well as its second
stage. 07df7d8 keeps a synchronizer's first stage off the end of every run, which moves it one place
back; that change is not laid out yet. The port skew miss comes from one register,
``u_input.port_first``, whose clock arrives 148.6 ps before the port registers' mean at SS; at TT and
FF it is the only register over.

Own checks on this layout: hold buffers 2.39% of the block's cell area (top
6.01%, 7,101 cells; lane 1.52%), SLVT 7.82% of the top's cells, utilization 50.15% at the
floorplan, scan inputs reach SI pins only, the scan shift simulation passes at both levels (16 chains and 58,695 flops at the top, 2 chains and 5,505 flops in the lane);
the clock tree check misses as on earlier layouts (block skew 223.8 ps at SS, lane ports 302.8 to
327.3 ps), and flat timing reads setup -96.5 ps at SS and hold -1.0 ps at FF.

A later ``make fdeq-route-picture`` on the flow of 07df7d8 began the top's placement again and was
stopped in its clock stage; the views, the final database and the picture are of 20879be.

Not run on this layout: ``make bad-inputs``; the repair stage (flow/fdeq/repair.tcl, runs at the
flow of 4f4f86f); ``make signoff`` from a clean checkout (the stages ran one by one in this
session's build folder).
