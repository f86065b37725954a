Top detailed route, views and first sign-off run
================================================

The top's first pass to GDS starts from the repaired global route of runs/top_place.rst (overflow
6,168, setup -228.0 ps at SS on its parasitics) and keeps that route's faults, so its figures show
what the notch's inner corner costs and are not a closure attempt. The RTL is that of 542a52a and
the lane views those of the lane's sign-off run.

Detailed route rounds
---------------------

The first detailed route ran with 24 rounds at 12 threads and was stopped with the session after
its first round. A second run with five rounds was stopped during its second round, once the
rounds' times showed that five would not finish in time for the ECO, the views and sign-off:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 34007 violations.
   [INFO DRT-0199]   Number of violations = 48316.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 50% with 30380 violations.

.. list-table::
   :header-rows: 1

   * - Round
     - Time at 12 threads
     - Violations
   * - Pin access
     - 8 min
     - 
   * - First
     - 52 min
     - 48,316
   * - Second, half
     - 30 min
     - 30,380

The route stage now stops after its second round (``route_iterations`` of 1, since the router
counts its rounds from 0), and each ECO pass routes only its repaired nets in round 0. A third run
with that setting finished in 125 min (pin access 15 min, the two rounds 120 min):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 48316.
   [INFO DRT-0199]   Number of violations = 9831.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0    897    543    891     16    318      3     68      3     31      3     16
   eolKeepOut           0   2337      0    675      0    687      0    105      0     30      0      9
   [INFO DPL-0001] Placed 131727 filler instances.

Summed by 40 um squares, 5,635 of the 9,831 violations lie between x = 200 and 360 um and y = 40
and 200 um, around the notch's inner corner, and most of the rest in the south band, where the
global route overflowed. Total wire length is 1.30 m with 1.26 million vias.

The routed picture shows wires inside the notch: 60 nets (964 segments) leave the L there, mostly
from the error pins on the notch's west edge, which drop down through the notch to the common
region instead of through the crowded corner. The notch is blocked on every layer in the database
(the L-shaped die gives obstructions on M1 to M9 from the floorplan on), so these wires are
violations of the route and not a gap in the floorplan: 1,376 of the 9,831 violations lie in the
notch, nearly all shorts on M2 and M3 and cut shorts on V2. They go away only with the corner's
overflow.

Rehearsals on the global route's database
-----------------------------------------

While the route ran, the views stage and sign-off's netlist checks were run in a scratch checkout
on the global route's database (written as if it were the ECO's), so that the top's first views
and sign-off run would not stop on the flow. Four faults were found and three are fixed:

* The GDS merge stopped on the three SRAM abstracts, which have no layout. The merge script reads
  its list of cells that may stay empty only from the environment (``GDS_ALLOW_EMPTY``), not from
  the option that the views stage passed. The views stage now sets the variable.
* Sign-off's Yosys refused the netlist: the trunk buffers ``clock_trunk_high`` and
  ``clock_trunk_low`` have the names of nets. The views stage now renames a net that has an
  instance's name before the final database is written (two nets at the top, none in the lane).
* ``equiv`` failed on the 16 lane ``scan_in`` pins, which the scan chains rewire to lockup latches.
  With ``scan_enable`` at 0 such a pin reaches only the deselected scan input of the lane's first
  scan flop, and the lane's own run proves the lane, so the configuration now holds them at 0 in
  the comparison. The rehearsal then passed (6 of 6, 150 s).
* ``rtl`` failed (961 of 14,282 registers' next states differ, 788 RTL registers with no partner).
  The generic synthesis passes widen the words of register arrays and number their bits anew:
  the 16 words of 42 bits of ``u_engine.u_forward.u_fourth.lane_b_line`` became two words of
  336 bits, and ``upper_i [1:3]`` of the butterflies became elements 0 to 2. The netlist keeps
  the right function (``equiv`` and the gate-level bench pass) but its register names do not
  match the RTL's. The fix (below) changes the top's synthesis, so it waits for the next rebuild
  of the top.

``structure``, ``crossings`` and ``gatesim`` passed on that netlist (gatesim 18 of 18).

Register names for the comparison with the RTL
----------------------------------------------

Two changes to the top's synthesis were tried in a scratch checkout, each judged by sign-off's
``rtl`` on the top's floorplan database (``-D stage=2_1_floorplan``), and neither is in the flow
yet, because either would rebuild the top from synthesis:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Registers whose next state differs
     - RTL registers without a partner
     - Netlist registers without a partner
   * - Flow as committed (global route's netlist)
     - 86,460
     - 961 of 14,282
     - 788
     - 787
   * - Register arrays mapped by element before the generic passes
     - 87,455
     - 426 of 14,934
     - 119
     - 12
   * - As above, with state machines kept as written and nets split before the registers are named
     - 88,218
     - 424 of 14,940
     - 116
     - 6

The second change matched the control state machine (two bits in the RTL, six one-hot bits in the
netlist before). What is left is of two kinds. Registers that drive a port of their module are named
by the top's net in the RTL and by the module's in the netlist (``grad_shift`` against
``u_control.grad_shift``), and registers that synthesis removed as constant or merged (bits of the
butterflies' ``width``, ``tag`` and products) leave the registers that they feed unmatched. Both
need a closer reading of the check's points list than this pass had time for.

Views and GDS without the ECO
-----------------------------

The top's ECO (hold repair in functional and then shift mode, each pass with extraction and an
incremental route) was not run for this pass, because the two route runs above had used the time
that it needed. The views stage was started on the routed database instead
(``VIEWS_FROM=5_route``), which writes the same final database, netlist, abstract, SPEF, GDS and
timing models as after the ECO. Its outputs carry no stage stamp, so ``make`` builds the ECO and
the views again on its next run. The views took 22 min at 8 threads; the GDS merge with the eight
lane layouts wrote 226 MB, and the two trunk nets that share their buffers' names were renamed.

The top's own checks on these views:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Hold-buffer area (``scripts/checks/hold_buffers.tcl``)
     - top 4.32% (649.0 um2, 6,361 cells), lane 1.44%, block 2.10%; pass. SRAM pins take 0.3% of the
       block's hold-buffer area, scan loads 685.8 um2 and data 645.1 um2
   * - SLVT share (``scripts/checks/slvt_share.tcl``)
     - top 11.48% (12,032 of 104,782 cells), lane 0.09%; pass
   * - Utilization (``scripts/checks/utilization.tcl``)
     - block 52.54% of the L core (60,262.7 um2 of cells and 5,898.8 um2 of SRAMs), lane 58.26%; pass

First sign-off run of the top
-----------------------------

``signoff run signoff/fdeq.toml -j 10`` on these views, in both modes at every corner. The checks
that fail, each with its row in signoff/pending:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - size
     - 80,392 cells against 54,000
     - the gradient engine (runs/engine_area.rst)
   * - routing
     - 4 of 40 rules clean; 2,337 end-of-line keep-outs on M2, 543 cut shorts on V2 and the rest
     - the router's 9,831 violations
   * - lvs
     - 420 shorts
     - the same violations
   * - drc
     - 18 rules that stock blocks keep, on 344 of 1,720 windows
     - the same violations
   * - slack
     - setup -144.1 ps at SS (297 endpoints, -9,404 ps in all), output ports -232.4 ps; hold
       -60.7 ps at FF in functional mode, -689.2 ps in shift mode; removal -650.5 ps in shift mode
     - no repair after the detailed route, and the ECO's hold repair in both modes not run
   * - electrical
     - 808 pins over the 320 ps slew limit at SS, worst 998.5 ps
     - nets detoured round the corner, with no repair after the route
   * - clocks
     - port skew 84.1 ps at SS against 47.05 ps, 144 of 1,700 port registers over
     - error port registers pushed away from their clock taps
   * - sdc
     - shift-mode budgets of the functional ports read [-0.74, 4.26] ns against [0, 5]
     - the shift SDC sets them from the clock pin and the configuration counts them from the mean
       clock arrival (744 ps); the configuration's shift-mode entries need ``against = "pin"``
   * - rtl
     - 961 of 14,282 registers' next states differ, and 71 SRAM inputs
     - register arrays renamed by synthesis (above)
   * - ir
     - VDD 6.21%, VSS 8.89% against 2%
     - sign-off feeds the grid only at the top's 21 M9 pin shapes, not at the bump grid that the
       specification assumes

Setup came out better than on the global route's parasitics (-144.1 against -228.0 ps), and hold
close to it (-60.7 against -63.4 ps). The worst setup path runs from
``u_engine.column_write_addr[3]`` to the reorder RAM's ``wdata_in[50]``, and the worst functional
hold from ``u_lane0/bin_out_data[51]`` to ``u_output.pipe_data[51]``, a lane output that reaches
the output register with no logic between.

These passed: lock, design, bench (14 of 14), coverage, mutants, gatesim (18 of 18), equiv (6 of
6), structure, crossings (8 of 8), placement, macros (19 of 19), grid, parasitics, corners, power,
constrained (19 of 19), exceptions, levels and goals. The run took 108 min at ``-j 10`` and ended
in SIGNOFF FAIL, because drc and record had no rows in the pending list then:

.. code-block:: text

   FAIL  drc          3 of 21 items passed, 6493 s
           note: the deck ran on 344 of the die's 1720 windows; --seed draws others
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for fdeq: run once with --record, and commit it
   SIGNOFF FAIL fdeq (not signed off): 19 passed; failed: rtl, routing, ir, drc, lvs, slack, clocks,
   electrical, sdc, record; open: size; not applicable: frozen, antenna, rebuilt, faults

drc fails 18 rules that stock blocks keep (251 M4 bends, 248 and 194 M4 spacings, 337 M6 widths
among them), nearly all near the notch's inner corner, where the router left its violations. It
now has its row, and runs/signoff.csv has the run's figures (``scripts/record_figures.py``), so the
next whole run ends in SIGNOFF OPEN if nothing new fails. Power reads 443.8 mW with each lane at its
own run's 25.9 mW, an estimate, since the SRAMs' power is only what their views and the limits
give.

Flat timing, clock tree and scan shift of the top
-------------------------------------------------

The flat timing script (``scripts/checks/flat_timing.py`` with both netlists and each level's SPEF,
functional and shift mode, SS, TT and FF, two sessions at a time) was stopped after 45 min, with
the whole-design reports of two sessions written and none of its figures printed, to free memory
for the scan shift simulation. Each session held about 8 GB, and a boundary report, which names the
40,000 lane registers and the 15,000 top registers as start and end points, took over 25 min
alone. What the written reports show (functional mode):

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst setup
     - Worst hold
   * - SS
     - -489.6 ps, ``scan_lockup_14`` to ``u_lane7/u_correlator.acc_data[0]``
     - -35.8 ps, ``u_lane0/bin_out_data[51]`` to ``u_output.pipe_data[51]``
   * - TT
     - not written
     - -53.2 ps, ``u_lane3/grad_rd_data[40]`` to the engine's read-out bus register

The worst setup path runs through a lane's scan input in functional mode. The flow's SDC leaves
``scan_enable`` free so that the flow repairs shift paths too, and the flat script reads that SDC
as it is, so it times a path that sign-off, which holds ``scan_enable`` at 0, does not. Before its
next run the script needs ``scan_enable`` held at 0 in functional mode and boundary reports that
go through the lanes' pins instead of between register lists. The worst hold path at SS is sign-off's
worst functional hold path too, at -35.8 ps flat against -22.9 ps in sign-off, which times the lane
by its Liberty view.

The clock tree script (``scripts/checks/clock_tree.tcl``) was started on the top and stopped with it,
so the far lane port's routed arrival and the top's skew are not measured on this layout. The scan
shift simulation of the top's 16 chains (``scripts/scan_shift.py`` on both final netlists) was
started after the flat timing was stopped; it passed:

.. code-block:: text

   trace 34 s, build and run 1814 s
   SCAN SHIFT PASS fdeq: 16 chains, 58937 flops, every bit of every chain as expected

Each chain holds 936 or 937 top flops and then 2,747 flops of its lane, with one lockup latch at
the hop from the top's tree to the lane's, and chain 15 a second one from the cfg tree.
