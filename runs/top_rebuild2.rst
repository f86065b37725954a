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

A second ECO run on the same route database, with both changes (d76129a), started as this record
was written. Its functional pass lifted the test ports' case analysis and left 41 lines of
misses instead of 55, none on the clock gates' test pins: what is left sits on scan hops into the
error port registers (up to 392.8 ps), on buffers of the scan enable tree built at placement, and
on two SRAM clock branches, which the resizer does not touch. It added 2,433 neighbouring nets to
the 1,440 that the repair touched. Its first round
went through without a stop and left 13,018 violations, against 4,163 without the neighbouring
nets. The second round went through too and left 930 (398 without them). The three rounds after
it were still to come when this record was committed, so whether they converge, and whether the
router still stops on a pin, is not known yet.

What was not run
----------------

The top has no views, GDS or sign-off run on this flow yet, so none of the own checks (hold cells,
SLVT share, clock tree, flat timing, scan shift) ran on it. The last signed-off top is the layout
of runs/top_rebuild.rst, whose figures stand in signoff/pending.
