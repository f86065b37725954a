RTL freeze
==========

The RTL is frozen at commit 542a52a, the last commit that changed ``rtl/``. From here on an RTL
change needs a reason from a report, a review or a failing test, and is recorded below with it.

State at the freeze:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Bench runs
     - 9 of 9 at both levels, with the four FIGUREs
     - ``signoff run --only lock,design,bench``
   * - Coverage
     - 100% of lines and branches at both levels
     - ``signoff run --only coverage``
   * - Lane setup at SS, placed
     - worst slack +86 ps
     - runs/lane_route.rst
   * - Top setup at SS, placed
     - WNS -0.04 ps, TNS -0.04 ps
     - runs/top_place.rst, second placement
   * - Block utilization at the floorplan
     - 52.6% of the L core (specification's measure)
     - ``scripts/checks/utilization.tcl``

The outline that 52% gives, with the lane at 123.552 x 86.4 um and the channel widths of the
floorplan chapter:

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Die (bounding box)
     - 426.114 x 393.120 um
   * - Core, an L
     - 125,914 um2, corners (1.08, 1.08), (425.034, 1.08), (425.034, 110.16), (283.716, 110.16),
       (283.716, 392.04), (1.08, 392.04)
   * - Notch at the north-east corner
     - 141.318 x 281.880 um of the die, 24.0% of the core's bounding box

Changes wanted after the freeze
-------------------------------

* Each lane's ``bin_out_first`` and ``bin_out_valid`` outputs reach no top logic, which costs eight
  flops a lane, and three lane mutants survive there (runs/mutants.rst). Removing them changes the
  lane's ports, so it waits for the next rebuild of both levels.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 19f185d
     - Gradient engine and tap unit rewritten for area: registers that load on an enable run on 62
       clock gates, the general products are Booth rows in carry-save form, register chains hold
       alternate stages inverted, the tap gradient queue holds two words, and products and result
       sums are sized to their operands (runs/engine_area.rst). The update loop stays at 745 cycles.
     - Sign-off's size check failed at 80,392 cells of the top's own logic against 54,000, and the
       top's route left 9,831 violations at the notch's inner corner, where the common region could
       not hold those cells (runs/top_route.rst). The change brings the top to 53,840 cells with the
       flow's present synthesis. Its review is in the design review table (engine area change).

The outline follows from the lane's size and the channel widths. The east channel was later
widened from 8.10 to 12.96 um, because the middle lanes' outputs had been left out of its wire
count, and the two upper row channels, which no global route had overflowed, were narrowed from
10.80 to 8.64 um (runs/top_room.rst). The outline at the freeze is therefore:

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Die (bounding box)
     - 433.404 x 388.800 um
   * - Core, an L
     - 126,838 um2, corners (1.08, 1.08), (432.324, 1.08), (432.324, 110.16), (288.576, 110.16),
       (288.576, 387.72), (1.08, 387.72)
   * - Notch at the north-east corner
     - 143.748 x 277.560 um of the die, 23.9% of the core's bounding box

With the smaller top the block's utilization at the floorplan is 50.1% of this core, 1.9 points
under the specification's 52% start and inside the floorplan check's 2 points. A core sized to
52% would need narrower channels than the global routes allow, so the outline is kept at the
channel widths.

Changes after the freeze for six port faults
--------------------------------------------

The RTL of c22b5c8 changes the register block, the error unit, the engine, the tap unit, the dsp
control, the lane correlator and read-out, and adds the lane input ``ctl_readout_active``. Each
change answers a bench test that failed on the frozen RTL and passes on the new one
(runs/port_faults.rst).
