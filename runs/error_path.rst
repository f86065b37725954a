Error path, read-out priority and the lane turn-on
===================================================

Four faults seen at the ports of the RTL of 1e44b8b are mended here, and both levels are laid out
again from synthesis on the mended RTL: a window held open by an error block that stopped was
summed into the window two later, two window ends about 560 cycles apart put the second update
past 800 cycles, the lanes still kept different blocks after a lane clock was turned on, and a
block that found the X/E buffers full and was then cut short was counted twice.

Faults and fixes
----------------

Stopped block. The error unit closed a window only after the block forwarded into it had ended,
so a tag 248 that stopped after beat 1 kept its window open until the next ``err_first``. When
that was a block of the window two later, which has the same parity and accumulator buffer, both
windows were summed into one update. The window now closes when its tag 248 is older than 121
blocks whatever is open. The open block is cut off from the lanes with a flush, gets no further
beat and counts as ERR_SHORT at the next ``err_first``.

Two close window ends. A window answered 470 cycles late and the next one, after a restart, 10
cycles late end about 564 cycles apart, and the second read-out waited for the first window's
transforms (UPDATE_CYCLES 810). A read-out now runs with priority, so that the lanes start no job
of the other window until it ends, when its window's tag 248 is more than 100 blocks old at the
close or when its close waited for the engine (new lane input ``ctl_readout_priority``). The
specification's budget derives at most 777 and 770 cycles. The cost is that blocks of the other
window that arrive during such a read-out can meet full X/E buffers: a neighbor that answers every
tag 480 cycles late loses 5 of every window's 32 blocks (error_late).

Lane turn-on. Only the lanes whose clock enable rose were cleared, so the others still held a
pending first of a skipped window, ran it alone when the next window's tag 0 came and dropped tag
16 as full while the cleared lanes kept it. Every lane is now cleared when any enable rises, and a
clear also sets the share count as after a long idle time. A window that still takes error
blocks while a lane is off is now skipped as well, since that lane misses them (design review R5).

Full, then short. The lanes pulsed ``sts_xe_drop`` at beat 0 of a block that found no free entry,
so a block that was then cut short counted as ERR_FULL and as ERR_SHORT. The pulse now comes at the
dropped block's last beat.

A read of the changed rules with only the requirements and the plan found nine points (design
review R1 to R9). Two changed the RTL (R5, and R7: the window timeout waits one block more, so that
a tag 248 taken at the age limit still completes), and the rest changed the documents. R2, the
blocks lost above 400 cycles of latency, is accepted and stated.

Bench
-----

Each case was written into the bench from the specification by someone other than the RTL's
author, as a further part of an existing run, and fails on the RTL of 1e44b8b:

.. list-table::
   :header-rows: 1

   * - Run, case
     - RTL of 1e44b8b
     - This RTL
   * - error_late, tag 248 stops after beat 1
     - ``window 7: no update within 800 cycles of cycle 34347, after which its short tag 248 can
       no longer complete``
     - update 615 cycles after that point, tags 0 to 240 alone, ERR_SHORT +1 at the next block
   * - update_loop, eight trials of a late window and an early one after a restart
     - ``UPDATE_CYCLES is 810 for window 8``
     - 638 at most
   * - lane_gating, lanes 4 to 7 turned on after a pending first
     - ``the update of window 9 is the gradient of no single set of blocks; the lanes kept
       different blocks``
     - one set of blocks in every lane
   * - error_gap, full then short
     - ``ERR_FULL rose by 2, expected 1 for tag 0 of window 8 alone``
     - ERR_FULL +1, ERR_SHORT +1

Three older checks encoded the rule that nothing is dropped during a read-out (error_late with
every tag 480 cycles late, update_loop's late window, and error_gap's block after a lone second,
whose window before closed on that block with tag 248 108 blocks old). The bench now derives from
the specification's rules and budgets which blocks may meet a priority read-out and sends those
with zero error bins (11 of 32 a window in error_late, against 5 dropped). error_gap's case now
lets the window before end on its own tag 248, so that it tests what it was written for. A scratch
copy of the RTL whose lanes hold the other window's jobs 160 cycles past the read-out drops tags 88
and 96 outside those intervals, and error_late fails on it. All 12 runs pass in 25.8 s; the
workload's loop stays at 689 cycles.

Mutants on that bench (`.ci/run` of 4521482): top 26 of 30 and 20 of 20, lane 28 of 30 and 15 of
20. The top's survivor 23, the read-out's ``waiting`` stuck at 0 in the logic of its word counter,
is now proved to change nothing: ``tests/formal/run.sh`` shows by induction that the counter is 0
whenever no stream runs. The lane's new survivor 14, the operand stage's parity term of the share
count's pipeline test stuck at 1, only moves which blocks of the other window meet full buffers,
in every lane alike, and the bench treats those blocks as at risk, so it stays listed.

Lane
----

`make fdeq_lane-final` (6 threads) on the mended RTL: synthesis 39,177 cells, detailed route to 0
violations in 29 min, ECO 15 min. Its whole `signoff run` (-j 3) on the bench before the risk
model was brought to the new rules passed every physical check:

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of 2162b1e
     - This layout
   * - setup at SS
     - +84.5 ps
     - +16.0 ps
   * - hold at FF
     - +8.9 ps
     - +9.1 ps
   * - power
     - 26.0 mW
     - 25.8 mW
   * - static drop
     - 0.59%
     - 0.71%
   * - hold buffers (own check)
     - 1.41%
     - 1.52% (932 cells)
   * - SLVT (own check)
     - 0.05%
     - 0.05% (22 of 40,702)

bench, coverage, mutants and gatesim failed there on the three older checks above, and record on
the new figures. The whole run was then repeated on the bench of 4521482 with ``--record``, which
wrote runs/signoff.csv: SIGNOFF PASS, 26 checks, the same physical figures, mutants 28 of 30 and 15
of 20, gatesim 24 of 24. The scan shift of both chains (5,505 flops) passes.

Top
---

Synthesis counts 53,056 cells of the top's own against 54,000 (`signoff run --only size`). The
layout ran on the new lane views (8 threads): placed +10.3 ps, clock stage -25.4 ps (TNS -298.9
ps). The global route stage first read -172.4 ps (TNS -1,628.6 ps) after a repair that had ended
at +0.4 ps::

    place15769/Y (BUFx3_ASAP7_75t_L)    6   42.9  175.8   36.4  859.7
    _69931_/A (NOR2x1_ASAP7_75t_R)                555.8  184.3 1044.1
    _69931_/Y (NOR2x1_ASAP7_75t_R)      8    8.8  239.2  222.1 1266.2
    u_tap.u_sets.spare_set[0]$_SDFFE_PN1P_/D                   1686.2   -172.4 slack

The stage repairs on its first route and then routes again, and the second route took a 137 um
net from the input unit's ``port_valid`` to the tap unit's set pointers on tracks that gave 556 ps
of slew. A second repair on that route, inside the incremental router and without buffer removal
(tried first on a copy of the database: +0.05 ps, hold +5.6 ps), is now part of the stage: -9.8 ps
(TNS -9.8 ps), hold +5.3 ps, no overflow on the second route.

The detailed route (12 threads) went from 23,174 to 3,445, 111 and 15 violations in four rounds
and 55 min. Its own report reads setup +74.1 ps and hold -57.3 ps, which the ECO repairs, and the
ECO has to clear the 15 router violations too. The ECO's functional pass (569 hold buffers, 19
hold cells taken out on paths that missed setup, the whole layout routed again from 24,190 to 9
violations in 56 min) saved 5_2_eco_func with setup +51.3 ps in its report. Its shift pass was
still routing at this record, and the views and the top's sign-off have not been run, so the top's
layout figures in the README are still those of the layout of c22b5c8.
