Read-out share, pairing and the top's cell count
================================================

Two faults of the lane's correlator and one of the top's last layout are mended here: the lanes
kept different blocks of a window after the window before it ended with a first block pending,
the update loop passed 800 cycles after a window that ended on bursts of its own blocks, and the
top's synthesized netlist had more cells of its own than the size check allows.

Lanes that keep different blocks
--------------------------------

A pending first was released when the lane's own read-out request waited for its parity. The top
asks the lanes of a column one after the other, so the first lane of each column ran the block as
soon as the read-out started and the later lanes only when their own request came. The share rule
counts free cycles from each lane's last job, so the later lanes' jobs of the next window ran later
and their X/E buffers filled where the others' did not. The bench's new run ``pending_first``
repeats the case of the design review's L1 and twelve variants, gives the blocks at risk nonzero
error bins, reads the applied set through a snapshot and looks for one set of blocks that gives it.
On the RTL of 9b923b6 every trial fails::

    BENCH FAIL window 7 ends with tag 240 waiting; window 8 answered from tag 16, 29 cycles late:
    the update of window 8 is the gradient of no single set of blocks; the lanes kept different blocks

Lanes 0 and 4 kept tags 40 and 72 of the next window, and lanes 1 to 3 and 5 to 7 dropped them.
The pending first is now released while the registered ``ctl_readout_active`` is 1 and the
registered ``grad_rd_parity`` names its parity, in every lane in the same cycle. With that, every
input of the job scheduler is a broadcast or follows from one, so the lanes' jobs run in the same
cycles. A probe of the bench runs (job starts of every lane compared with lane 0's) showed the same
job sequence in every lane in all runs except those that turn lane clocks off.

Update loop after a window that ends on bursts
----------------------------------------------

The specification's read-out budget left out the work of the window that a lane still holds at
the close. In the stream of ``update_loop_burst`` the first lane of each column ran three jobs of
the window after its end, then began to stream 5 cycles after the last one, because it waits for
that job's pipeline, and a job of the next window, 31 free cycles after the last job, split its
stream. Three lone blocks now cost two jobs, because a lone block at the head of the queue takes
a queued lone block of its parity along, and the share count starts again while the read-out
parity's last job is in the pipeline and for one cycle after, so the first lane streams its 32
words without a break. The specification's budget table derives at most about 765 cycles.

.. list-table::
   :header-rows: 1

   * - Bench run (figure)
     - RTL of 9b923b6
     - RTL of this change
   * - workload (update_loop_cycles)
     - 745
     - 689
   * - update_loop_burst, at the ports and in UPDATE_CYCLES
     - 803 and 802, fails
     - 711 and 710
   * - update_loop_search, 60 seeded windows, worst
     - 803 and 802, two windows over 800, fails
     - 741 and 740
   * - pending_first, 13 trials, lanes apart
     - 13, fails
     - 0 (longest UPDATE_CYCLES 740)
   * - pending_first_random, 10 seeded trials, lanes apart
     - 2 (run alone, seed 1), fails
     - 0

The four runs were written from the specification by someone other than the RTL's author. The
sign-off tool takes twelve bench runs at most, so ``update_loop_burst`` goes on with the search and
``pending_first`` with the random trials, each after a reset of both domains in the same
simulation. Both stay selectable alone. From the end of the read-out to tap apply the engine took
389 to 393 cycles in every run, which the budget takes as measured.

A read of the mended rules with only the requirements and the plan (design review L3 to L7) found
that the running job can end before the pending first is released, which leaves three jobs (72
cycles, now in the budget), and two cases that the budget does not cover and that are open: two
closes about 553 cycles apart, where the second read-out waits for the first window's transforms,
and a neighbor that stalls inside a block. Neither has a bench run yet. Its lane-gating cases
were not checked against the RTL.

The lane's mutants with the ten runs of its old list were 28 of 30 and 15 of 20: the new survivor
was the operand stage's parity compare in the share count's pipeline term stuck at 1, which starts
the share count again 2 cycles late after a job of the other window. With ``update_loop_burst``
and ``pending_first`` in the lane's list it is caught, and the lane's whole sign-off run read 29 of
30 and 15 of 20. At the top, 26 of 30 and 20 of 20: the new survivor there is the lane read-out's
``waiting`` stuck at 0 in the logic of its word counter, which we read as changing no output
(the counter has wrapped to 0 whenever a stream starts) without a proof run.

The top's cells
---------------

The size check counts the synthesized netlist's cells, buffers and ties aside, against 1.5 times
the planned 36,000. The mends of c22b5c8 had taken it from 53,840 to 54,728. The ABC script mapped
in two rounds, each with SOP balancing (``&if -g``). Trials on the top's RTL, each synthesized and
timed on its netlist at SS with ideal clocks and no wires (endpoints within 300 ps of failing), and
the two best also placed on the old lane views:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells counted
     - Worst slack, netlist
     - Endpoints under 300 ps
     - Worst slack, placed
   * - two balanced rounds (before)
     - 54,728
     - +195.4
     - 339
     - +23.2
   * - no balanced round
     - 52,895
     - +140.4
     - 870
     - not placed
   * - default carry chain in place of Kogge-Stone
     - 53,894
     - +162.4
     - 503
     - +5.1
   * - one balanced round (taken)
     - 53,150
     - +129.4
     - 713
     - +36.3
   * - area script for the flat top only
     - 54,252
     - +154.5
     - 507
     - not placed

The netlist with one balanced round reads less slack before placement, where wires are left out,
but the placer's repair closed it with more slack than before and with fewer SLVT cells. The top's
settings now ask for one balanced round (``synth_balanced_rounds``), and the lane keeps two. The
size check on that netlist passes (`signoff run signoff/fdeq.toml --only size`).

Layouts
-------

The lane was built again from synthesis on the mended RTL (`make fdeq_lane-final`, 6 threads),
and its whole sign-off run passed 26 checks: setup +84.5 ps at SS, hold +8.9 ps at FF, 26.0 mW,
static drop 0.59%, routing, drc, lvs, equiv and gatesim. The record check failed, because
runs/signoff.csv still held the last layout's figures (setup 0.0309 against 0.0845 ns, the loop
745 against 689, and eight new bench figures). The file is rewritten from this run's report by
``scripts/record_figures.py``, and the whole run was not repeated after that. Own checks on it:
hold buffers 1.41% (864 cells), SLVT 0.05%, scan shift of both chains (5,501 flops) passes. The top's layout on this RTL
was started from its floorplan with the new lane views (8 threads through global route, 12 for the
detailed route). Its stage reports against the layout of c22b5c8:

.. list-table::
   :header-rows: 1

   * - Stage (setup at SS)
     - Layout of c22b5c8
     - This RTL and synthesis
   * - placed, worst slack
     - +23.2 ps
     - +38.3 ps
   * - clock stage, WNS and TNS
     - -21.3 ps, -243.5 ps (5,183 hold cells)
     - -28.1 ps, -79.2 ps (1,191 hold cells inserted there)
   * - global route, WNS and TNS, overflow
     - -47.8 ps, -2,529 ps, 30
     - -21.0 ps, -29.0 ps, 0 (501 more hold cells)

   * - detailed route, router violations
     - 26,062 to 11 in five rounds, 52 min
     - 24,003, 3,235, 2,071, 113, then 8 in four rounds, 55 min

The detailed route's own report reads no setup miss and hold -62.1 ps, which the ECO repairs. The
ECO, the views and the top's sign-off have not been run on this layout, so the top's layout
figures in the README are still those of the layout of c22b5c8.
