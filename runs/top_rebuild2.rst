Top built again from an empty build folder
==========================================

Both levels were built from an empty build folder on the flow of commit f51e229, the first layout
with the flow changes made after e7003e0 (runs/top_rebuild.rst):

- synthesis keeps the registers without reset that Yosys merged or replaced (29c2094);
- the grid has wider and denser M8 straps, a VSS M7 strap at each lane's centre line and one more
  M5 pair by the west SRAM column (05065ef);
- the clock stage balances the leaves of the port registers (5076593);
- the ECO reads the lane's own timing view at each corner (33c7784);
- the functional SDC has a false path from the scan inputs to register data pins (d500bc0, and
  its endpoints named in 3749f24);
- the global route stage and the ECO's functional pass repair slew and load (5d6c937);
- each ECO pass runs five detailed-route rounds instead of two (40d10e6);
- the ECO routes again a net whose pin lost its access point (f51e229).

The lane came out exactly as before: the same netlist, abstract, Liberty views and DEF, and its
whole `signoff run` again ended in SIGNOFF PASS with 26 checks (setup +47.02 ps, hold +7.78 ps,
25.891 mW). Its hold cells are 1.44% of its area, SLVT 0.09%, and the scan shift simulation
passes through both chains (5,494 flops).

Stages
------

The top ran at 8 threads and its detailed route at 12.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Synthesis
     - 1 min
     - 58,491 cells, 8,675 um2
   * - Global placement, placement
     - 5 min, 3 min
     - setup +43.8 ps, hold +9.3 ps (ideal clocks); 1,761 buffers taken off port nets and 1,684
       port cells moved beside their pins
   * - Clock tree
     - 16 min
     - setup -30.2 ps (TNS -197.6 ps), hold +9.7 ps; 5,169 hold cells
   * - Global route
     - 19 min
     - overflow 84, then 103 after repair; 102 slew misses mended with 133 buffers; setup
       -22.8 ps, hold -38.6 ps; 5,706 hold cells
   * - Detailed route
     - 49 min
     - 26,920, 3,882, 2,772, 195 and 52 violations in five rounds

Where the global and detailed routes crowd
------------------------------------------

All of the global route's overflow lies at the notch's inner corner, and so do 48 of the 52
violations that the route stage left (22 shorts, 12 spacings and 14 end-of-line markers on M2 to
M4, in x 280 to 320 um and y 80 to 120 um). There the foot of the east channel, with the tap
broadcast, the middle column's read-out bus and the outputs of lanes 5 to 7, meets the error port
registers along the notch's south edge and the engine's spill out of the common region. Some
markers are spacings to the die's own edge, where the error pins of both notch edges begin 1 um
from the corner.

.. list-table:: Overflow by 20 um tile, global route after repair
   :header-rows: 1

   * - Tile (um)
     - Overflow
   * - x 280 to 300, y 100 to 120
     - 45
   * - x 260 to 280, y 80 to 100
     - 38
   * - x 260 to 280, y 100 to 120
     - 8
   * - elsewhere along y 100 to 120
     - 9

ECO
---

The functional pass repaired slew and load first on the extracted parasitics (70 slew misses at
its start, 53 buffers in 69 nets), then hold (760 endpoints, 672 hold cells), and routed 1,438
nets again. Its detailed route stopped three times on a pin of a net that the pass had not touched::

    [ERROR DRT-1231] Pin u_engine.gen_column\[1\].u_column.gen_low_word\[3\].word\[15\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_engine.u_forward.u_third.upper_line\[0\]\[36\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_engine.u_forward.u_second.lane_b_line\[0\]\[8\]$_DFF_P_/SI does not have access point

The first stopped the stage ten minutes into its first round. The ECO then learned to route such
a net again and start the detailed route over (f51e229), which went through the first pin and
stopped on the second in the third round (4,163, then 398 violations), about 35 minutes in, and
after another restart on the third, an SI pin, again in the third round (4,440, then 607). The
first flop lies at the notch's inner corner, (307.0, 106.9) um, and the first two pins are SE
pins on scan enable nets of 70 pins. The run was stopped there, after 2 hours in the functional
pass.

The router keeps the pin access of cells whose nets it was not asked to route, and a new cell
beside one can take its access point away. The ECO now also routes again the nets of the cells
that abut each new cell in its row, clock nets aside (ff33ded); on the route stage's database
that adds about 2,200 nets for 400 changed cells.

The functional pass also left 55 of its 118 slew and load misses, 13 of them on the test pins of
clock gates (up to 433 ps) and others on the scan enable tree, because the resizer leaves nets
under case analysis alone. Its electrical repair now lifts the test ports' case analysis while it
runs (8ee2503).

A second ECO run on the same route database, with both changes (d76129a), was started at the
end of one session and run again whole by ``make fdeq-final`` in the next, on the flow of 0497f43.
Its functional pass lifted the test ports' case analysis and left 41 lines of misses instead of
55, none on the clock gates' test pins: what is left sits on scan hops into the error port
registers (up to 392.8 ps), on buffers of the scan enable tree built at placement, and on two
SRAM clock branches, which the resizer does not touch. It added 2,433 neighbouring nets to the
1,440 that the repair touched, and its five rounds went through without a stop. The shift pass
stopped once, on the SE pin that had stopped the first run, and went through after the restart::

    [ERROR DRT-1231] Pin u_engine.gen_column\[1\].u_column.gen_low_word\[3\].word\[15\]$_DFF_P_/SE does not have access point
    eco: no access point at u_engine.gen_column\[1\].u_column.gen_low_word\[3\].word\[15\]$_DFF_P_/SE, net net22238 routed again

.. list-table:: ECO passes (flow of 0497f43, 8 threads)
   :header-rows: 1

   * - Pass
     - Repair
     - Nets routed again
     - Violations after each round
     - Time
   * - Functional
     - 71 slew misses, 54 buffers in 70 nets; 760 hold endpoints, 672 hold cells
     - 3,873 (2,433 of them neighbours)
     - 13,018, 930, 458, 62, 49
     - about 55 min
   * - Shift
     - 247 hold endpoints, 72 hold cells
     - 3,091 (1,700 neighbours), then one restart
     - 5,139, 429, 246, 113, 94
     - 56 min of detailed route

The whole ECO stage took 113 minutes and the views 3.

Sign-off of the ECO's layout
----------------------------

The whole ``signoff run`` of the top ran on this layout twice. The first, with the functional SDC
of 0497f43, ended in SIGNOFF FAIL on three checks: ``rtl``, whose pending row was left over from
the layout of e7003e0 and now passes; ``levels``, because the lane's GDS had been written again
by its ECO (same layout, new time stamp) since the lane's own run, which was then run again and
passed with the same figures; and ``constrained``::

    fail crossings/func: dsp_clk to cfg_clk: no bound on the paths to u_clock_reset.dsp_seen_stage_n$_DFF_P_/SI

Chain 15 begins at that cfg_clk flop, so the false path from the scan inputs to every register
also covered a crossing. The false path now ends at dsp_clk registers, and the scan inputs get a
bound of 5 ns to cfg_clk registers. The second run used that SDC on the same layout and ended in
SIGNOFF OPEN: 22 checks pass, and routing, lvs, drc, ir, slack, clocks and electrical stay open
(runs/signoff.csv holds its figures). The figures below are the same in both runs, except that
the first counted no lane power (210.7 mW in all), because the lane's own run had not judged its
GDS, and read the drop on VSS at 2.59%; the second run's 417.8 mW and 2.62% are given here.

.. list-table:: Top sign-off, layout of e7003e0 against this layout
   :header-rows: 1

   * - Item
     - e7003e0 (runs/top_rebuild.rst)
     - This layout
   * - Setup, func SS
     - -730.7 ps (49 endpoints)
     - -30.5 ps, 30 endpoints, TNS -339.5 ps (input port registers, ``in_data[399]``)
   * - Hold, func FF
     - -17.0 ps
     - met
   * - Hold, shift FF
     - -34.2 ps (70 endpoints)
     - -41.0 ps, 9 endpoints (scan inputs to the first flops of chains 13 and 14); output hold
       -4.3 ps on 16 ``reg_rdata`` ports
   * - Slew over 320 ps, SS
     - 215 pins
     - 75 pins, worst 635 ps
   * - Clock slew, TT
     - 92.0 ps on 4 pins
     - 193.2 ps on 1 pin (``u_engine.u_forward.fourth_in_b[8]``)
   * - Port skew, dsp_clk, SS
     - 49.8 ps (39 over)
     - 60.9 ps (141 of 1,686 over 47.05 ps)
   * - Router markers
     - 189
     - 36 on 14 rules, 16 of them shorts; all but one M2 spacing at (289.6, 122.8) um lie at the
       notch's inner corner (288.5 to 289.7, 111.1 to 111.7 um), most of them against the die's
       edge there
   * - LVS shorts
     - 67
     - 8, the router's shorts at the corner, among them ``err_data[64]``, ``[69]`` and ``[75]``,
       whose pins start 1 um from it
   * - Deck rules against stock blocks
     - 6 rules, 54 markers
     - 2 rules, 3 markers (M4.S.2 and V4.S.1-2-3), at the inner corner
   * - Static IR drop
     - VDD 7.46%, VSS 10.14%
     - VDD met, VSS 2.62% at ``u_acc0`` (limit 2%)
   * - Power
     - 417.4 mW
     - 417.8 mW (estimate: each lane counted with its own run's 25.89 mW, SRAMs by their views)

The worst slew is the output pipeline's long net from the east channel round the notch's corner to
``u_output.port_data_n[605]``: the functional pass read 440 ps there, put a BUFx2 in the east
channel at (286.0, 190.9) um, and the routed net beyond it, which goes round the crowded corner,
came out at 635 ps. The ECO judges its repair on estimated wires, and at the corner the routes are
much longer than the estimate.

Own checks on this layout
-------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Hold cells (scripts/checks/hold_buffers.tcl)
     - pass: top 6.07% (7,208 cells, 735.3 um2), lane 1.44%, total 2.34%; SRAM pins 0.5% of the
       top's hold area
   * - SLVT share (scripts/checks/slvt_share.tcl)
     - pass: top 10.93%, lane 0.09%
   * - Utilization (scripts/checks/utilization.tcl)
     - pass inside its 2 points: block 50.11% against 52%, lane 58.26%
   * - Scan inputs (scripts/checks/scan_in_isolation.py)
     - pass: 16 inputs, each to one SI pin
   * - Scan shift (scripts/scan_shift.py)
     - pass: 16 chains, 58,463 flops, every bit as expected
   * - Flat timing (scripts/checks/flat_timing.py)
     - fail: func SS setup -66.6 ps (152 endpoints, the worst at the input port registers),
       -52.1 ps on the tap broadcast into ``u_lane3`` (9 endpoints); func hold met at every
       corner (+1.3 ps at FF, lane 4 into the output pipeline); shift FF hold -41.0 ps
       (30 endpoints)
   * - Clock tree (scripts/checks/clock_tree.tcl)
     - fail: block skew 217.9 ps at SS and 143.0 ps at FF against 100; sinks 501.1 to 719.1 ps
       against 595 +- 50; lane ports 327.3 to 355.2 ps against 245 (far port ``u_lane5``); lane
       registers 285.8 to 311.6 ps after their port against 350 +- 40; lane SRAMs 101.7 to
       21.2 ps ahead of their registers against 40 +- 28

Hold at the boundary is met in both directions at FF for the first time: the ECO's use of the
lane's own fast view (33c7784) took the function's worst hold from -17.0 ps to +1.3 ps in flat
timing.

The shift mode's misses at FF are scan inputs whose padding falls 41 ps short. The ECO's hold
repair before its route found nothing left to fix there, but its report after the route shows
-51.3 ps. We found on the way that the clock stage names some nets exactly like their buffers,
which cost the ECO's timer over 1,000 pins of parasitics, among them clock nets of the common
region (runs/top_corner.rst). Whether that explains these misses is not shown yet, and the ECO
now renames such nets before its extraction.

What was not run
----------------

The flow's own ``make signoff`` from a clean checkout was not run on this layout. Its stages were
run by ``make fdeq-final`` from the build folder of the session before, and the functional SDC
changed after the layout was built (the crossing bound above), so the next build will run every
top stage again from the floorplan.
