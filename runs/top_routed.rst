Rebuilt top: detailed route, ECO and sign-off
=============================================

The rebuilt top (RTL of 19f185d, the smaller gradient engine) on the 12.96 um east channel was
taken from its global route (runs/top_room.rst, 333 overflow) through the detailed route, the ECO's
hold repair in both modes and the views, to a whole sign-off run. Flow of commit ae93f1d.

Detailed route
--------------

The route stage runs two rounds at 12 threads. They took 33 min:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 28626.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 3874.

Of the 3,874 violations left, 1,278 are end-of-line keep-outs on M2 and 276 end-of-line spacings
on M2, with 345 metal spacings on M3 and 233 shorts on M2. They lie in the common region's dense
logic (x 280 to 400 um, y 0 to 120 um, no 40 um square with more than 512) and in the south band,
not at the notch's corner, where the first routed top had most of its 9,831.

ECO
---

The ECO repairs hold on the routed database's extracted parasitics, first in functional mode and
then in shift mode, and routes what it changed in one round of the detailed router.

.. list-table::
   :header-rows: 1

   * - Pass
     - Hold before
     - Hold after
     - Cells
     - Nets routed again
     - Router violations after
   * - Functional
     - -41.5 ps (679 endpoints)
     - +10.0 ps
     - 28 delay cells, 6 resized
     - 1,147
     - 4,920
   * - Shift
     - -623.3 ps (263 endpoints, scan inputs of the engine)
     - +10.0 ps
     - 120 delay cells, 17 resized
     - 1,387
     - 6,022

The ECO's single round works over the whole layout, not only over the nets that it routes again,
and in the functional pass it left more violations than the route stage had (4,920 against 3,874).
The route stage's two rounds were set when each round took an hour at the crowded corner. Here a
round took under 20 min, so more rounds are the next change.

The views then took 3 min. The supply bump file for sign-off's IR check was written again from
the final DEF (``scripts/bump_sites.py``), since the wider outline moved the straps: 82 VDD and 69
VSS bumps.

Own checks on the final databases
---------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Hold delay cells (``scripts/checks/hold_buffers.tcl``)
     - top 5.95% of its cell area (718.2 um2), lane 1.44%, block 2.31%: pass. SRAM pins take 0.7%
       of the block's hold-buffer area, scan loads 533.9 um2 and data loads 792.4 um2.
   * - SLVT share (``scripts/checks/slvt_share.tcl``)
     - top 10.89% (8,058 of 73,962 cells), lane 0.09%: pass
   * - Scan shift simulation (``scripts/scan_shift.py``, both final netlists)
     - pass: 16 chains, 58,421 flops, every bit of every chain as expected (5 min)
   * - Clock tree, flat (``scripts/checks/clock_tree.tcl``), func mode at SS
     - fail, 25 misses: block skew 196.9 ps against 100 (sinks 529.7 to 726.6 ps), top registers
       561.2 to 726.6 ps, lane registers 624.2 to 664.7 ps, lane ports 330.9 to 362.3 ps against
       245, lane registers 285.8 to 311.8 ps after their port against 350 +- 40, lane SRAMs
       15.5 to 99.0 ps ahead of their registers against 40 +- 28
   * - Clock tree, func mode at FF
     - fail, 1 miss: block skew 119.7 ps (sinks 348.9 to 457.5 ps at the top's registers)
   * - Flat timing (``scripts/checks/flat_timing.py``, both netlists and SPEFs, 6 sessions)
     - fail, 11 problems: functional setup -684.1 ps at SS on 58 endpoints (scan hops), -39.8 ps
       on the tap broadcast into ``u_lane3`` and -11.6 ps from lane read-outs into the engine;
       hold -21.4 ps at FF from lane read-outs into the engine (129 endpoints) and -11.4 ps into
       lane SRAM write enables (10 endpoints); shift hold -39.5 ps at FF. The lane-to-SRAM and
       SRAM-to-lane paths hold +25.5 ps or more at TT and meet setup by 300 ps.

The scan hops that the clock stage stitched again by clock net are 1.9 um long at the median, but
153 of the 14,469 are over 50 um and 73 over 100 um (the longest 292 um). A leaf net's flops need
not be next to each other in the old run, and the reorder does not bound the hop. Those long
hops are unbuffered, since the reorder comes after the placement's repair.

The reorder now takes the nearest flop left, with a change of clock net counted as 20 um, and
electrical repair follows it in the clock stage. A clock stage of that flow on the same placement
(a trial at 3 threads, which gave the same figures as 8 threads on the stages before) was judged
against the clock stage of this layout:

.. list-table::
   :header-rows: 1

   * - Clock stage
     - Hops over 50 um
     - Longest hop
     - Clock changes
     - Hold delay cells
     - Setup, hold
   * - Reorder by leaf net in the old run's order (this layout)
     - 157
     - 292 um
     - 2,165
     - 5,013
     - -34.0 ps, +9.7 ps
   * - Nearest flop first, then electrical repair (16 nets, 35 buffers)
     - 27
     - 113 um
     - 2,181
     - 5,277
     - -35.2 ps, +9.9 ps

A first try also moved each lockup latch beside its run's new last flop. That put the latch far
from its clock leaf, and hold at ``scan_lockup_2/D`` stayed at -77.8 ps after repair, so the latches
stay where the placement put them. The layout has not been rebuilt with this order yet.

Sign-off
--------

The first whole run (``signoff run signoff/fdeq.toml -j 10``) took 41 min, 35 of them in drc. It
ended in SIGNOFF FAIL on two checks of the project's own making: ``levels``, because the lane's
own sign-off run had been written to a scratch folder and judged a GDS whose header the rebuild
had since rewritten, and ``record``, because runs/signoff.csv still held the first routed top's
figures. The lane's whole run was made again into build/signoff/fdeq_lane (SIGNOFF PASS, 27
checks, the same figures), the pending list was brought to this layout's figures, and the top's
run was repeated with ``--record``.

The second whole run (``signoff run signoff/fdeq.toml -j 10 --record``, 40 min) ended in SIGNOFF
OPEN: 21 checks pass, and every check that fails has its row in the pending list.

.. code-block:: text

   SIGNOFF OPEN fdeq (not signed off): 21 passed; open: rtl, routing, ir, drc, lvs, slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Rebuilt top
     - First routed top (runs/top_route.rst)
   * - slack, functional setup at SS
     - -662.4 ps, 27 endpoints, the worst from ``scan_in[0]`` over a long scan hop
     - -144.1 ps, 297 endpoints; output ports -232.4 ps
   * - slack, hold at FF
     - functional -16.8 ps (56 endpoints), shift -39.5 ps (59)
     - functional -60.7 ps (650), shift -689.2 ps at SS (no ECO)
   * - electrical
     - 351 pins over the slew limit at SS, on scan inputs (worst 940.3 ps); 3 over capacitance
     - 808 pins over the slew limit
   * - clocks, port skew at SS
     - 61.0 ps against 47.05 ps (167 of 1,700 over)
     - 84.1 ps (144 over)
   * - ir, static drop
     - VDD 5.82%, VSS 8.61% against 2%
     - VDD 13.52%, VSS 9.92%
   * - lvs, shorts
     - 766
     - 420
   * - routing
     - 1,384 shorts, 34 rules failing
     - 9,831 router violations
   * - drc, rules judged against stock blocks
     - 15 fail on 344 windows, 18,932 of them V6 spacings on the grid's M5 to M8 via stacks
     - 18 fail on 344 windows
   * - rtl, registers whose next state differs from the RTL
     - 312 of 14,466
     - 961 of 14,282
   * - Power (lanes at their own run's 25.9 mW, an estimate)
     - 417.7 mW
     - 443.8 mW

The worst setup misses, by 400 to 700 ps, start at scan inputs or at scan hops that the reorder
left long, which the reorder of commit 5a41783 bounds. Below them, flat timing lists functional
misses of up to 39.8 ps: the tap broadcast into ``u_lane3``, the engine's last butterfly
(-33.3 ps) and input port registers (-30.6 ps), whose clock comes early on the regional trees.
Sign-off's own report names only the worst path of each group, so its 27 endpoints were not
sorted into the two kinds. The V6
spacings come from pdngen's via stacks from M5 to M8 in the top's grid, whose connection has no
cut pitch of its own (the lane grid's M6 to M7 connection has one). The power grid database shows
the generated vias: where a 0.12 um M5 strap crosses a 1.6 um M8 strap, the stack puts two columns
of 32 nm V6 cuts at a 66 nm pitch, 34 nm apart against the deck's 45 nm, on M6 and M7 pads of
120 x 1,550 nm, where the deck allows M6 640 nm across. Commit d870787 gives that connection a 0.08 um
cut pitch and at most seven rows. In the power grid database of that flow the V6 arrays are one
column of up to seven cuts 48 nm apart on 512 nm pads; the deck has not judged them yet. The router's violations need more rounds than the route stage's two.
