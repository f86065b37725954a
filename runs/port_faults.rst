Six faults at the ports, mended and laid out again
=================================================

Six faults were found at the block's ports and in its files after the layout of a6124b1. Each of
the first five got a bench test, run once on the RTL before the mend (the tree of 3ff4746 with the
new 64x64 model) and once after it (commit c22b5c8). The sixth is a constraint. Both levels were
then built again from synthesis on the mended RTL, which is a new layout, not an ECO.

Faults, causes and mends
------------------------

1. A cfg reset in the first cycle of a dsp read presented back to back after a CONTROL write
   made the dsp side act on the idle port. The register block launched a request that waited for
   the last handover's acknowledge without checking that the request was still there, and took the
   write flag, index and data from the live port. The block now holds a request's fields from its
   first cycle, and abandons a request that is gone while it waits to launch.
2. A window that took input while a lane was off could update from held input of other blocks.
   The error unit now marks a window in which an input beat left the distribution register while
   any lane clock was off, and the engine reads such a window out without transforming it, so it
   is skipped and its buffers are cleared.
3. The update loop reached 1,087 cycles when lone sampled blocks came every 32 cycles, because
   each lane's read-out used only the read-port cycles that the correlator left free. While the
   engine reads out a window, every lane now keeps 31 free port cycles after each job before it
   starts a job of the other window (a new lane input, ``ctl_readout_active``). Jobs of the window
   being read out still run at once. All lanes see the same flag, so they delay and drop the same
   blocks.
4. UPDATE_CYCLES kept one timer that every window close restarted, so an update that waited past
   the next close was timed from the wrong close. The cycle count of each close now travels with
   its window through the engine and the tap unit.
5. A snapshot read at the start of a SNAPSHOT could meet the write of the same word. The register
   block now uses the RAM word only if snapshot_valid was seen set both before the read and one
   cfg_clk cycle after it. A snapshot read takes 6 cfg_clk cycles instead of 4. The 64x64 model
   now returns an inverted word for a read within 0.5 ns of a write of the same word on the other
   clock, so that a bench sees a collision.
6. The functional SDC gave scan_out a false path with the reason that it holds still, but it is
   driven by a chain's last flop and toggles at the dsp_clk rate. The reason now says that, the
   sign-off configuration no longer gives scan_out a 0.47 ns functional budget that the false path
   cancelled, and the integration notes say that scan_out must not be used while test_mode is 0.
   No bench test applies to a constraint.

Bench runs before and after
---------------------------

First lines of each failing run on the RTL before the mend (``tb/run.sh`` with ``BENCH_RTL`` on a
copy of 3ff4746's RTL and the new model)::

    cut-off read 8: STATUS reads 0x002, expected 0x006 (test cfg_reset, dsp cycle 21499)
    cut-off read 9: register 0x0001 reads 0x001d0101, expected 0x000f0f00 (mask 0x001f0f01)
    equalized block tag 241 (input at cycle 9312) fits no expected tap set (test lane_gating)
    update applied 1087 cycles after its window end (test update_loop, dsp cycle 9888)
    after the update held by the input: UPDATE_CYCLES is 433 against 1008 seen at the ports
    snapshot read of 0x0401 in round 21 as SNAPSHOT starts: 0x0046c0a2, old word 0xffb93f5d,
      new word 0xff1e4910 (test snapshot)

.. list-table::
   :header-rows: 1

   * - Run
     - Fault
     - Before the mend
     - After
   * - cfg_reset (150 cut-off reads)
     - 1
     - FAIL from round 8
     - PASS
   * - lane_gating
     - 2
     - FAIL (tap mismatch after the window)
     - PASS
   * - update_loop
     - 3, 4
     - FAIL (1,087 cycles; UPDATE_CYCLES 433 against 1,008 and 826)
     - PASS (747 cycles)
   * - snapshot (44 rounds)
     - 5
     - FAIL (3 inverted words)
     - PASS
   * - all ten runs
     -
     -
     - PASS, 9.3 s in Verilator

Three existing checks changed with the specification: the register_port run allows a snapshot
read of 6 cycles, the lane_gating run expects the window in which the lanes come back on to be
skipped, and the error_gap run's burst of six sampled blocks keeps its bound of 1 to 4 drops,
which the mended correlator meets because jobs of the window being read out are not delayed.

Update loop over other streams (bench exploration on the mended RTL, not kept as runs since none
exceeded the bound):

.. list-table::
   :header-rows: 1

   * - Stream
     - Longest loop, cycles
   * - workload (every tag answered)
     - 745
   * - lone blocks every 32 cycles after a window answered 470 cycles late
     - 747
   * - skips and stalls, sets 64 to 96 cycles apart, every phase
     - 745
   * - tag restarts after tags 144 to 240
     - 774
   * - window ending on a pending lone first block
     - 716 to 744

The exploration does not cover every legal stream, so the bound is shown for these streams only.

Sign-off function checks
------------------------

``signoff run --only lock,design,bench,coverage,mutants`` on c22b5c8 and its lane bench list of
fe379a6: both levels pass. The lane first caught 13 of 20 control mutants, because its bench list
lacked the update_loop run and the read-out share's ``free_enough`` survived; with that run it
catches 29 of 30 and 14 of 20, at the bar. The top catches 27 of 30 (one more proved equivalent)
and 20 of 20. Lane survivors: the taps' reset of ``word_valid``, the correlator's
``operand_address[5]`` in ``parity_busy``, ``multiply_first`` and ``sum_valid`` of the butterfly,
``held_ren`` stuck at 1, ``bin_out_first``, and ``clear`` stuck at 0 where it stops a running job.
The last one is new.

The lane_gating run of 8cdeee2 also turns lanes off 2 and 22 cycles after the second block of a
pair starts on the error port, which stops the lanes' correlators inside that pair's job of 32
read-modify-writes, and turns them on again in a window of the other parity, so that the next
update is the first read of the job's buffer since the clear. A copy of the RTL whose correlator
never takes its clear branch (``else if (1'b0)`` at line 233) fails that run::

    BENCH FAIL equalized block tag 195 (input at cycle 31656) fits no expected tap set: bin 0 got
    {Yq -8, Yi -26, Xq 56, Xi 59} expected {-10, -26, 54, 58} ... (test lane_gating, dsp cycle 31668)

and all ten runs pass on the unchanged RTL. The lane's function checks on 8cdeee2 still list
survivor 104, because the tool mutates the clear only in the logic of ``run_address``, that is of
``run_job`` and ``run_word``, while ``running`` is still cleared. We read the correlator for it:
with ``running`` at 0, ``issue_valid`` and ``acc_ren`` stay 0, ``acc_raddr`` takes the read-out's
address, and no written bit is set (lines 272 to 297), and the next job start loads both registers
again (lines 236 to 238). By that reading the mutant changes nothing that leaves the lane. This was
not run as a hash comparison, and the survivor stays listed.

Kept RTL faults
---------------

``make bad-inputs`` on c22b5c8 (tests/bad_inputs.sh): 17 of 17 kept faults caught by their runs,
one skipped because it names no bench run (bad_bench_step_shift, a bench fault for the mutant
check), 2,522 s in all. The lane fault whose patch no longer applied after the new lane port was
regenerated with the same change and is caught by error_gap as before.

Rebuild of both levels
----------------------

Both levels were built from synthesis on the mended RTL, the lane at the Makefile's 6 threads and
the top at 8 (12 for its detailed route and ECO), with the flow of 4f4f86f.

.. list-table:: Lane
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Synthesis to global route
     - 7 min
     - 39,281 cells synthesized
   * - Detailed route
     - 30 min
     - 0 violations
   * - ECO (shift pass, slew margin 15%)
     - 14 min
     - 5 slew nets mended with 7 buffers, 127 hold cells
   * - Views
     - 2 min
     -

A first lane ECO without the slew repair left 10 pins at SS up to 3.9 ps over the 320 ps limit
in the lane's sign-off (``_44836_/A2`` 323.9 ps), which the ECO's own report showed as well. With
the repair the lane's whole ``signoff run`` ends in SIGNOFF PASS with 27 checks: setup +30.9 ps,
hold +10.5 ps, 25.8 mW, IR drop 0.60%, 0 router and deck markers (figures in runs/signoff.csv).
Own checks on it: hold buffers 1.43% (89.4 um2, 876 cells), SLVT 0.08%, utilization 58.33%, skew
16.2 ps at SS, scan shift of both chains (5,500 flops) pass; the lane tree reads 289.7 to 305.9 ps
after its port against 350 +- 40 ps, which stays open.

.. list-table:: Top
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Synthesis
     - 1 min
     -
   * - Floorplan, grid, global placement, placement
     - 10 min
     - setup met after placement (worst slack +23.2 ps), hold +9.3 ps; block utilization 50.28%
   * - Clock tree
     - 18 min
     - setup -21.3 ps (TNS -243.5 ps), hold +8.0 ps, 5,183 hold cells
   * - Global route
     - 21 min
     - overflow 30 after repair; setup -47.8 ps (TNS -2,529 ps) at the input port registers, hold
       -45.8 ps, left to the ECO
   * - Detailed route
     - 52 min
     - 26,062, 3,640, 2,429, 122 and 11 violations in five rounds

The worst setup path at global route is the one that the last layouts had too: an input port
register whose clock arrives 118 ps before its port's mean arrival (614.0 against 731.9 ps), behind
three hold cells::

    in_data[445] (in)                                    1165.2
    hold28228/Y (HB4xp67_ASAP7_75t_R)        113.3       1278.6
    hold23592/Y (HB4xp67_ASAP7_75t_R)        120.5       1399.1
    input18333/Y (BUFx2_ASAP7_75t_L)          36.0       1435.1
    hold23593/Y (HB4xp67_ASAP7_75t_R)        117.0       1552.0
    u_input.port_data[445]$_DFF_P_/D                     1552.3   slack -47.8

The ECO's functional pass (slew margin 10%) found 108 slew misses and mended them with 95 buffers
in 100 nets (20 pins still over in its own report after the repair), took out 79 hold cells on 79
endpoints that missed setup, and added 404 hold cells for 638 endpoints. Its whole-layout route
went 26,103, 3,365, 2,286, 76 and 4 violations in five rounds, in about 45 minutes. The shift pass
found 447 endpoints with hold misses, most of them the first flops behind the scan inputs, whose
minimum input delay counts from the clock's root, and left them under its margin (RSZ-0064, for
example ``u_engine.gen_column[0].u_column.rd_req[0]$_SDFF_PN0_/SI`` at -152.6 ps). It mended those
with 224 delay cells by hand. Its route ran 13 rounds (17,108, 2,875, 1,920, 90, 9, 4, 4, then 1
six times) and ended with one metal spacing violation on M2 beside a lane's obstruction (net
``_05663_`` at 288.78, 120.49 um), in 68 minutes. The views took 4 minutes.

Repair round after the ECO
--------------------------

The ECO times its repair on the wires of the route before it and then routes the whole layout
again, so its own extraction of the final wires read worse than its repair had left: setup
-46.8 ps at SS (``u_lane3/tap_data[120]``, the top into a lane, and input port registers such as
``u_input.port_data[18]`` at -28.9 ps), and 137 slew misses up to 656.4 ps (``wire19805/A``). The
new repair stage (flow/fdeq/repair.tcl, `make fdeq-repair`) repairs on those wires and routes only
what it changes. On the ECO's database its functional pass took 129 buffers and 30 resized cells
for the slews, moved the eight BUFx4 drivers of the SRAM clock pins (349.8 to 392.9 ps) to BUFx6f
and one BUFx16f (240.3 to 273.5 ps), swapped the Vt of 102 cells for setup, and added one hold
cell. Its own report before routing read setup +10.1 ps, hold +8.8 ps and no slew miss, on
estimated wires for the new nets.

Its route did not finish. The first run stopped 40% into its first round on a pin without an access
point (DRT-1231, ``u_engine.u_forward.u_second.out_b[33]$_DFF_P_/SE``), and its retry could not find
the instance by the unescaped name. The second run also routed the nets of the 890 cells beside a
changed cell, met the same pin at the same place, and restarted in the session: the restart began
again from its first round (8,520 violations, then 2,592), and the next round stopped on another SE
pin (``u_output.pipe_data[146]$_DFF_P_/SE``). We stopped it there, 1 h 10 min in, to keep the
session's time for the sign-off. The views and the sign-off below are of the ECO's database without
this round, and the stage stays a target of its own outside the chain to the views.


Top sign-off
------------

`signoff run signoff/fdeq.toml` on the views of the ECO's database, with the bench of 8cdeee2:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, placement, grid, structure, crossings, design, bench, coverage, parasitics, corners,
       macros, equiv, lvs, gatesim, rtl, power, exceptions, constrained, sdc, mutants
     - pass (mutants 27 of 30 and 20 of 20, the same three survivors as on c22b5c8)
   * - size
     - fail: 54,728 cells of the top's own against 54,000 (53,840 before the mends)
   * - routing
     - fail: the one M2 spacing violation that the ECO's route left
   * - slack
     - open: setup -46.8 ps at SS on 16 endpoints, ``u_tap.out_word_n[120]`` into
       ``u_lane3/tap_data[120]``; shift output hold -44.0 ps at FF on 28 ports (``reg_rdata[30]``);
       shift hold -29.8 ps at FF on 98 endpoints
   * - electrical
     - open: 79 slew pins over 320 ps at SS, worst 656.4 ps at ``wire19805/A``
   * - clocks
     - open: port skew 68.0 ps at SS against 47.05 ps (311 of 1,686 port registers over), clock
       pin slew 103.3 ps at TT against 60 ps on one pin
   * - ir
     - open: VSS 2.62% against 2% at ``u_acc0``

Against the last layout, setup at SS is about the same (-46.8 against -47.1 ps) but now lies on
the top's tap outputs into lane 3 rather than the input port registers, slew got worse (79 against
59 pins) and port skew got worse (68.0 against 65.9 ps). The first two are what the repair stage
above was written for.

Own checks on this build: hold buffers 2.31% of the block's cell area (top 5.95%, 726.1 um2,
7,119 cells; lane 1.43%), SLVT 10.81% at the top and 0.08% in the lane, scan inputs reach SI pins
only (16 of 16), and the scan shift of all 16 chains through the lanes (58,653 flops) passes. Block
skew reads 173.8 ps at SS against 100 ps and 104.4 ps at FF, with the lane ports at 322.7 to
345.6 ps. Flat timing fails with 7 problems: functional setup -188.8 ps at SS, the worst 21 from
the top into the lanes (TNS -1,166.0 ps), functional hold -4.0 ps at FF on 3 lane outputs, and
shift hold -39.6 ps at FF on 119 endpoints. The flat setup into the lanes is 142 ps worse than
sign-off's through the lane's views at the same pins, and that gap was not worked out.
