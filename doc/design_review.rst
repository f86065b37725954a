Design review
=============

The plan was reviewed before design work by reads that had only the requirements and the plan, and
each read worked concrete cases through it. A second read of the plan added cases S1 to S4. This
table keeps every finding that held, its fix and the test or run that covers it. The last column
says whether that test or run has been done, and with what result.

Serious
-------

.. list-table::
   :header-rows: 1
   :widths: 6 30 24 24 16

   * - Id
     - Failing case
     - Fix
     - Covered by
     - State
   * - R1
     - With 12 um channels and the notch, cells and SRAMs fill only 46% of the L core, so 52% would
       squeeze the channels to about 6 um.
     - Utilization is measured flat, and each channel's width comes from a count of the wires that
       cross it (floorplan chapter).
     - Floorplan check in CI, global-route overflow of the first top placement.
     - utilization passed (block 52.6% at the floorplan with the first engine, 50.1% now, lane
       58.3%); the top's first global route left 6,016 overflow, nearly all at the notch's inner
       corner. With the smaller engine the foot of the east channel still overflowed (1,270),
       because the wire count of that channel had left out the middle lanes' outputs; at 12.96 um
       instead of 8.10 the first global route overflows by 315, along row channel 0 (open)
   * - R2
     - Outputs of seven lanes, eight accumulator read-outs and the tap broadcast need 1,232 tracks
       through two 12 um channels that offer 875.
     - Each lane registers its read-out and each lane column shares one 64-bit read-out bus, so 128
       read-out wires reach the common region.
     - Global-route congestion map of the top.
     - open; with the pins fixed and the lane's real abstract, the first global route leaves 6,016
       overflow (17,907 before the pin fix, 172,609 with the stand-in lane), 5,535 of it within
       the 80 um square at the notch's inner corner and 361 in the south band beside the clock root;
       the first detailed route leaves 9,831 violations, 5,635 of them around that corner; with
       the smaller engine the global route leaves 2,798 (1,599 on the balanced clock tree), still
       mostly where row channel 0 meets that corner and at the error pins on the notch's edges
   * - R3
     - The typical-only SRAM view asks 50 ps of hold at FF, a lane flop gives about 55 ps against 79
       ps needed, and padding 1,600 SRAM inputs at the top would use most of its hold budget.
     - Lane SRAMs are clocked about 40 ps early, and the lane's ``held_*`` and ``acc_*`` outputs get
       a minimum output delay, so that the padding lands in the lane.
     - Flat timing at FF, hold-buffer area per level.
     - lane passed alone (no hold buffer on an SRAM net, 1.44% of cell area after its last ECO);
       on the first routed top, SRAM pins take 0.3% of the block's hold-buffer area (2.10% of cell
       area in all); flat timing at FF of the first routed top gives +5.7 ps from lane to SRAM and
       +99.8 ps from SRAM to lane (runs/flat_timing.rst); the rebuilt top is not routed yet (open)
   * - R4
     - A snapshot or copy during an update loses a gradient word or copies a half-new set.
     - The update owns the tap RAM port from its grant to its apply, commands wait, and a snapshot
       copies one committed set.
     - Bench run with a snapshot requested as every update's write-back starts.
     - passed in the snapshot run
   * - R5
     - With slots fixed at tag[6:3], a slot at 32 bins is reused after 256 cycles, before a 480-cycle
       error arrives.
     - 1024/N slots of N/16 words, so reuse stays at 512 cycles at every size.
     - Bench run at the latest allowed error arrival; derivation in the specification.
     - passed in the error_late run
   * - R6
     - After a dsp reset the neighbor still returns errors of old tags for up to 480 cycles, which
       would be multiplied with new inputs.
     - Every error block is dropped and counted for 512 cycles after the reset is released.
     - Bench run with dsp_rst_n in mid-traffic and old-tag errors arriving.
     - passed in the dsp_reset run
   * - R7
     - If the error stream stops across a window boundary, the first pair adds to a buffer that still
       holds an applied gradient.
     - A written bit per accumulator word, a write to an unwritten word skips the read, the read-out
       clears the bits, and a window with no pairs skips its update.
     - Bench run with an error gap across a window boundary, four-state Icarus run.
     - passed in the error_gap run and the four-state Icarus run
   * - R8
     - After a restart with skipped tags four sampled blocks can be live in a three-block buffer, and a
       block resuming after a stall can be older than its held input.
     - A block that finds the buffer full is dropped and counted, a block older than 120 blocks is
       dropped and counted, and skips are legal at the interface.
     - Bench runs with a restart that skips tags and with a stall over 480 cycles.
     - passed in the error_late and error_gap runs
   * - R9
     - A dsp reset in the middle of a write-back leaves some tap words new and some old.
     - Updates and copies write the spare set and commit by a pointer change. After a dsp reset every
       set is invalid (S4), the lanes run identity taps, and a restore is refused until a set is
       loaded again.
     - Bench run with dsp_rst_n during the write-back, then a restore that must be refused.
     - passed in the dsp_reset run

Minor
-----

.. list-table::
   :header-rows: 1
   :widths: 6 30 24 24 16

   * - Id
     - Failing case
     - Fix
     - Covered by
     - State
   * - R10
     - A register access that needs the dsp domain is never acknowledged while dsp reset is held.
     - It completes at once with read data 0, the write is dropped, and STATUS.access_dropped is set.
     - Register-port bench run during a held dsp reset.
     - passed in the cfg_reset run
   * - R11
     - Two lanes read in one slot do not give the pair that the first radix-2 stage takes together.
     - A reorder word holds G[k] and G[k+32], both from one lane.
     - Model comparison of each update in the workload run.
     - passed in the workload run
   * - R12
     - Switching the window parity when tag 0 arrives sends the old window's last writes into the new
       buffer.
     - Each block carries its window parity.
     - Workload run's comparison of every update.
     - passed in the workload run
   * - R13
     - The clock table counted 19 SRAMs on dsp_clk.
     - 18 SRAMs plus the two snapshot write ports on dsp_clk, the two snapshot read ports on cfg_clk.
     - Sink count of the skew and insertion script.
     - passed on the top's floorplan netlist: 20 SRAM instances on dsp_clk, 2 on cfg_clk
   * - R14
     - At one read-modify-write every two cycles four blocks are live in the X/E buffer.
     - The 32 read-modify-writes of a pair run back to back.
     - Full-rate error stream in the workload run, with the X/E high-water mark reported.
     - passed in the workload run (high-water mark 3 of 3)
   * - R15
     - The 245 ps target at the far lane port holds only with the clock pin at the foot of the trunk
       and the trunk on M7.
     - The lane's clock pin sits at the end of its edge nearest the trunk.
     - Skew and insertion script after the first clock tree.
     - open: the top's clock stage reaches the lane ports at 372 to 388 ps (slow corner, placement
       estimates). The root mux and the trunk bring the clock to the gates at 246 ps and the gate
       adds 48 ps. One lane layout serves both columns, so its pin is at the west end, 125 um from
       the trunk for a west lane, which costs 86 ps and two repeaters after the gate. The top's
       registers and SRAMs follow at 692 ps (744 ps on the rebuilt top). The clock tree script on
       the first routed top measured the ports at 347.8 to 381.8 ps and the block's sinks at 560.8
       to 776.9 ps (runs/flat_timing.rst).

Second read
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 24 24 16

   * - Id
     - Failing case
     - Fix
     - Covered by
     - State
   * - S1
     - A start-to-working copy that pauses for an update shares the only spare set with it, so the
       working set ends up as a mixture of two sets. A paused snapshot can have its source
       overwritten.
     - Commands are indivisible. The engine asks for the port before its transforms, and the grant
       waits for a running command. No command starts from the grant until the update is applied.
     - Bench runs with a command issued as a window closes (host tap run, snapshot run).
     - passed in the snapshot run
   * - S2
     - A reset synchronizer output falls at any point of the cycle, and registers behind it that use
       a synchronous reset see it on different edges, so one write can land in a set that the reset
       pointers select.
     - Each synchronizer output passes through two plain flops, which drive every synchronous reset,
       so both edges of the reset are synchronous and timed.
     - Timing of the reset nets in sign-off, bench reset runs.
     - built (two plain flops after each synchronizer); reset timing awaits sign-off
   * - S3
     - A gated lane stalls the gradient read-out for every lane, misses tap broadcasts, and misses its
       synchronous reset.
     - Gates are forced on during dsp reset and test mode. Gate changes wait for an idle engine and
       tap unit, a gated lane is not read, adaptation is suspended while any lane is off, and a lane
       turned on again has its buffers cleared and the working set sent again.
     - Lane clock gating bench run: lanes 4 to 7 gated off through a dsp reset, then every lane must
       run identity taps; gated lanes keep their taps through a restore.
     - passed in the lane_gating run
   * - S4
     - After a dsp reset the set pointers can name a half-written set as last good, and the RAM's
       working set differs from the lanes' identity taps.
     - A dsp reset marks every set invalid. Commands that need an invalid set are refused, and
       adaptation needs a valid working set. A set becomes valid when a whole copy commits, and the
       working set only once the lanes apply it.
     - Bench reset runs (restore refused after reset, fresh load accepted).
     - passed in the dsp_reset run

Engine area change
------------------

The change that brought the top's own logic from 80,392 to 53,469 cells (clock gates on the engine's
enabled registers, carry-save products, registers holding complements, a tap gradient queue of two
words, sums and products sized to their operands) was read in the same way, by a read that had no
part in it and got the requirements, the plan, the specification and the change.

.. list-table::
   :header-rows: 1
   :widths: 6 30 24 24 16

   * - Id
     - Failing case
     - Fix
     - Covered by
     - State
   * - E1
     - The top's floorplan stage stops at the first engine clock gate, which drives no lane. With that
       skipped, scan stitching stops on a gated flop that is on neither root clock, because the kit
       marks its clock gate as sequential, and the clock stage measures 62 gate pins instead of the
       7,373 flops behind them.
     - Only the gates that drive a lane stand at the trunk. Scan and the clock stage pass through
       the gates.
     - ``make fdeq-place`` and ``make fdeq-cts``.
     - fixed; the top's placement and clock stage run on it (runs/top_replace.rst)
   * - E2
     - The shift SDC holds test_mode at 1, and OpenSTA passes no clock through a gate whose test pin
       is 1. 7,373 top flops are then unclocked in the flow's shift-mode ECO, so scan hops into and
       out of them get no hold repair, while sign-off times them.
     - The ECO holds the test pins of the forced gates at 0 for timing, where the clock passes as
       it does through the open gate (the flat timing script does the same).
     - Sign-off hold in shift mode at FF after the top's ECO.
     - fixed in the ECO stage; not yet run
   * - E3
     - With the tree builder's own call, a trial tree on the synthesized gate fanouts (6 to 1,428
       flops a gate) spread the top's registers over 86 ps at SS against 18 ps without gates, and
       the gated scan hops missed hold by up to 49.8 ps.
     - Measure arrivals by gate in the clock stage and bring each gated group to the mean of the
       ungated registers, by moving the gate's clock pin up the tree or adding delay in front.
     - The clock tree script after the top's clock stage, hold-buffer area per level.
     - the clock stage in make, on regional trees, brings the 62 groups to 620.7 to 663.1 ps
       against 633.2 ps for the ungated registers (runs/top_clock.rst); not yet measured routed
   * - E4
     - The gates' test pin is tied to test_mode, which stays high in capture, so no test cycle
       exercises the 70 gate enables.
     - None in the frozen RTL; the loss of test coverage on the enables is stated in the
       specification.
     - None.
     - stated in the specification (clocks and modes)
   * - E5
     - The three new assertions (butterfly operand range, tap queue overflow, forward word
       collision) have no kept bad input.
     - A bad-input patch for each assertion of the top in tests/cases, each naming its bench run
       and the assertion's message.
     - ``make bad-inputs`` (tests/bad_inputs.sh): a patch counts only if its run fails with its
       message.
     - fixed; 17 of 17 patches caught (13 on assertions, four on the bench's own checks), in
       38 min outside CI. The read-out end that ignores column 1 stays unseen, since both columns always finish
       together, and the queue patch stops the queue rather than testing its margin
   * - E6
     - The specification derived an update loop of about 530 cycles, while the bench measures 745
       against 800.
     - The specification gives the measured figures beside the first-pass count.
     - The workload run's loop figure.
     - fixed in the specification (budgets); 689 cycles in the workload run on the RTL of 2162b1e
       (745 before), with the budget derived part by part (L2, L3)
   * - E7
     - The engine is built for 64 bins only (this predates the change), and at 32 or 128 bins the RTL
       still builds with the gradient word address cut or widened without an error.
     - The specification states that BLOCK_BINS other than 64 is not supported by the engine.
     - A bench build at 32 and 128 bins.
     - stated in the specification (budgets); the bench build at 32 and 128 bins was not run

The same read found sound: the tap queue with word pairs from 5 to 12 cycles apart (its overflow
assertion fires at 4) and the bench's pairs at least 8 cycles apart in every run, including an
update cut by a reset; 543,368 extreme and random operand sets through the three butterfly units,
which match the specification's formulas (a product two bits narrower fails 52,383 of them); enable
timing of the gates (579 ps of slack at SS on ideal clocks); each gate enable against the register
enable it replaced; latency of 9 cycles and the loop of 745 cycles.

Read-out share and pairing
--------------------------

Two faults were found in the lane's correlator after the layouts of c22b5c8: the lanes kept
different blocks of a window after the one before it ended with a first block pending, and the
update loop passed 800 cycles where a window ended on a burst of its own blocks. The mended rules
(a pending first released by the broadcast read-out flag, two lone blocks of one window in one job,
and the share count started again after the read-out parity's pipeline) were then read in the same
way, by a read that had only the requirements and the plan and worked error streams through them
cycle by cycle. L3 to L7 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 24 24 16

   * - Id
     - Failing case
     - Fix
     - Covered by
     - State
   * - L1
     - Window W is answered only at tags 224, 232, 240 and 248, so it ends with 240 pending and 248
       dropped, and W + 1 is answered at every sampled tag from 16 on. The first lane of each column
       releases 240 when the read-out asks it, the others later, and lanes 1 to 3 and 5 to 7 then
       drop tags 40 and 72 of W + 1 while lanes 0 and 4 keep them.
     - A pending first is released while ``ctl_readout_active`` is 1 and ``grad_rd_parity`` names
       its parity, from the lane's input registers, in every lane in the same cycle.
     - Bench runs pending_first and pending_first_random.
     - fixed (runs/readout_share.rst)
   * - L2
     - A window ends on two bursts of its own blocks (224, 224, 232, then 240, 240, 248) and the next
       window's blocks come in bursts. The first lane of each column first runs three jobs, its
       stream is then split by a job of the next window, and the update lands 802 cycles after the
       window end.
     - Two lone blocks of one window run as one job, and the share count starts again once the
       read-out parity's last job has left the pipeline, so the first lane streams without a break.
       The specification's budget counts every part of the read-out.
     - Bench runs update_loop_burst and update_loop_search.
     - fixed (runs/readout_share.rst)
   * - L3
     - The running job ends before the read-out releases the pending first, so the lone block queued
       behind it starts alone and the pending first runs as a third job: the work of the window
       reaches 70 cycles after the close against the 68 of the first budget.
     - The budget row counts 72 cycles.
     - Specification, budgets.
     - fixed in the specification
   * - L4
     - The neighbor answers one window at 480 cycles and, after a restart, the next one at the least
       latency, so the two closes are about 553 cycles apart. The second window's read-out waits
       for the first one's transforms, and its update lands after more than 800 cycles (810 seen).
     - A read-out runs with priority (no job of the other window starts) when its close waited for
       the engine, and a window that closed with tag 248 more than 100 blocks old is read out with
       priority from the point where an error block of the next window starts at most 92 blocks
       old (L10). The specification's budgets derive at most 777 and 770 cycles and name the one
       stream that they leave unbounded.
     - Bench run update_loop (two closes about 564 cycles apart, and variants).
     - fixed in the RTL of this layout
   * - L5
     - A neighbor stops inside an error block, which keeps the window open until the next
       ``err_first``. When that is a block of the window two later, both windows are summed into one
       buffer and the first is never updated on its own.
     - The window closes when its tag 248 is older than 121 blocks even with a block open. That
       block is flushed from the lanes, gets no further beats and counts as short.
     - Bench run error_late (a block of tag 248 that stops after beat 1).
     - fixed in the RTL of this layout
   * - L6
     - A window closes while a lane's clock is off, or a lane is turned off and on inside a window
       that is not marked tainted. The read's cases need the RTL's handling of gated lanes in the
       read-out and the error unit's tainted windows to be checked against them.
     - Not yet decided.
     - Bench run lane_gating covers lanes turned off inside a job.
     - open, not checked against the RTL
   * - L7
     - "Free for 31 cycles" could be read with the read-out's own reads counted as busy, which would
       differ from lane to lane.
     - The specification says that only correlator jobs count.
     - Specification.
     - fixed in the specification
   * - L8
     - Lanes 4 to 7 are off while window W ends with a first block pending. When they are turned on,
       only they are cleared, and lanes 0 to 3 then run the pending first alone and drop tag 16 of
       W + 1 as full while lanes 4 to 7 keep it.
     - Every lane is cleared when any lane clock enable rises, and a clear also resets the share
       count.
     - Bench run lane_gating (the case above).
     - fixed in the RTL of this layout
   * - L9
     - A block finds the X/E buffers full and is then cut short by the next ``err_first``. It was
       counted as ERR_FULL at beat 0 and as ERR_SHORT later.
     - The lanes report a dropped block at its last beat, so a block cut short counts as short only.
     - Bench run error_gap (the case above).
     - fixed in the RTL of this layout
   * - L10
     - The neighbor answers every tag in order at a steady 414 or 477 cycles. Every window then
       closes late, so under the first rule of L4 every read-out had priority, and five sampled
       blocks of each next window found the X/E buffers full (ERR_FULL 5 a window).
     - Without skipped tags the latency cannot fall, so a late window's read-out takes priority only
       once a block of the next window arrives at most 92 blocks old.
     - Bench run error_late (steady 414 and 477 cycles).
     - fixed in the RTL
   * - L11
     - LANE_CLOCK_ENABLE = 0x40 is applied in the cycle of ``win_close``. The engine decided to
       update from ``upd_allowed``, which still followed the old enables, while the columns read
       lane 6 alone, so the new taps took a gradient in which seven lanes' bins were 0.
     - The engine takes the decision from the lane set of the read-out's first cycle, which the
       columns read too, and no lane clock change is applied in the close cycle.
     - Bench run lane_gating (the write swept over the window end one cycle apart).
     - fixed in the RTL

Error path and read-out priority
--------------------------------

The mends of L4, L5, L8 and L9 change the plan, so the changed rules were read again in the same
way, with only the requirements and the plan. R1 to R9 are that read's findings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 24 24 16

   * - Id
     - Failing case
     - Fix
     - Covered by
     - State
   * - R1
     - A window closes while lane 3 is off. A tainted window is still read out, and lane 3 could
       never answer its request, so the read-out would never end.
     - The columns ask only the lanes that are on (this was already so in the RTL); the
       specification now says it.
     - Bench run lane_gating (windows that end with a lane off).
     - fixed in the specification
   * - R2
     - The neighbor answers every tag at a steady 440 cycles. Every window closes late, so every
       read-out has priority, and about four blocks of each next window find the X/E buffers full.
     - A late window's read-out takes priority only once the next window has a block at most 92
       blocks old, which only skipped tags give (L10).
     - Bench run error_late (steady 414 and 477 cycles, ERR_FULL 0).
     - fixed in the RTL
   * - R3
     - "Used window" had three definitions (any block forwarded, one completed, one used), which
       disagree for a window whose only block is cut short or dropped as full.
     - One definition in both documents: a block accepted at beat 0 and received whole, even if the
       lanes then drop it as full.
     - Specification and interface.
     - fixed in the specification
   * - R4
     - Which blocks meet full X/E buffers depends on internal timing that the interface does not
       give, so the new taps after ERR_FULL cannot be predicted at the ports.
     - The interface leaves the choice open. The testbench treats every block that may meet a full
       buffer as at risk (zero error bins, or settled from ERR_FULL).
     - Testbench risk model.
     - open, left to the bench
   * - R5
     - Lane 3 goes off during W + 1's input and on again before W closes. W is not tainted, and the
       turn-on clears W's blocks in every lane at a cycle that the ports do not show. Also, the clear
       did not say what happens to a running job and a block being received.
     - A window that still takes error blocks while any lane is off is tainted and skipped. The
       specification states the clear at cycle level (the running job stops, its words stay
       unwritten, a block being received is discarded).
     - Bench run lane_gating.
     - fixed in the RTL of this layout
   * - R6
     - A lane that is gated during its ``sts_xe_drop`` pulse holds it, which could count a drop many
       times or never.
     - The error unit counts a rising edge of any lane's pulse (already so in the RTL).
     - Bench run lane_gating.
     - no change
   * - R7
     - A tag 248 whose beat 0 comes at the age limit of 120 blocks is accepted, and the window
       timeout at the same age cut its last beats.
     - The timeout waits one block more (121 blocks). The budget becomes at most 770 cycles.
     - Specification, budgets.
     - fixed in the RTL of this layout
   * - R8
     - ``grad_rd_parity`` was listed as a pulse with the lane's own request, but the release and
       share rules need it as a level in every lane at once.
     - It is a broadcast level in the RTL; the port table now says so.
     - Specification.
     - fixed in the specification
   * - R9
     - The accumulator read-port text said lone blocks come at most every 32 cycles. After skipped
       tags a sampled block can come every 4 cycles.
     - Text corrected.
     - Specification.
     - fixed in the specification

Read-out priority of late windows
---------------------------------

The mends of L10 and L11 change the plan, so the changed rules were read again in the same way, with
only the requirements and the plan. C1 to C5 are that read's findings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 24 24 16

   * - Id
     - Failing case
     - Fix
     - Covered by
     - State
   * - C1
     - The neighbor answers every tag in order at 412 cycles, and the input pauses for 40 cycles
       between two blocks. The next window's blocks then start 92 blocks old by tag, so the late
       window's read-out took priority, and two sampled blocks met full X/E buffers.
     - A block makes ``win_recent`` only after its window had a skipped tag or a short block, the
       only ways to shed latency. A pause delays the window ends as much as it ages the blocks.
     - Bench run error_late (steady late neighbor with an input pause).
     - fixed in the RTL
   * - C2
     - Could a close count as waiting while the last update waits for a block boundary, with the
       input stopped inside a block? The documents did not say.
     - The engine is idle once its transforms end; the apply is the tap unit's. The specification
       says so.
     - Specification.
     - fixed in the specification
   * - C3
     - The specification gave two instants for the update decision (window close and the
       read-out's first cycle).
     - One instant, the read-out's first cycle, for every input of the decision.
     - Specification.
     - fixed in the specification
   * - C4
     - The specification's close list still ended a window at a forwarded tag 248, where the
       interface asks for a whole one, and "forwarded" was not defined at the ports.
     - Both documents say a whole tag 248, and the interface defines a forwarded block.
     - Specification and interface.
     - fixed in the specification
   * - C5
     - The flush rules did not say when each kind of flush reaches the lanes, so a flush could be
       read as falling on a later block's beats.
     - The specification gives the cycle of each kind; none falls on a forwarded beat 0.
     - Specification.
     - fixed in the specification

