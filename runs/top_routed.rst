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

The scan hops that the clock stage stitched again by clock net are 1.9 um long at the median, but
153 of the 14,469 are over 50 um and 73 over 100 um (the longest 292 um). A leaf net's flops need
not be next to each other in the old run, and the reorder does not bound the hop. Those long
hops are unbuffered, since the reorder comes after the placement's repair.
