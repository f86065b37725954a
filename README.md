# Drywall-FDEQ

Drywall-FDEQ is the adaptive 2x2 MIMO frequency-domain equalizer for one digital subcarrier of a
16-subcarrier coherent DSP. It equalizes 64-bin overlap-save blocks of both polarizations with a
2x2 matrix of complex taps per bin, correlates the carrier-recovery neighbor's error with the held
input, and adapts the taps once every 1,024 cycles through a constrained gradient (IFFT, zeroing,
FFT). It is built for ASAP7 at dsp_clk = 1.0625 GHz (941 ps) as two hardened levels: the lane
`fdeq_lane` (eight instances) and the top `fdeq`.

![Routed top on the 12.96 um east channel (runs/top_routed.rst)](runs/fdeq_route.png)

**State: the lane is signed off; the block is not.** The lane (`fdeq_lane`) is routed to GDS and
its whole `signoff run` ends in SIGNOFF PASS, with the same figures on a rebuild from a clean
build folder. The rebuilt top is routed to GDS, and its whole `signoff run` ends in SIGNOFF OPEN:
21 checks pass, and rtl, routing, ir, drc, lvs, slack, clocks and electrical stand open in
signoff/pending with their figures (runs/top_routed.rst). The top was first routed with the first
engine, whose whole run ended in SIGNOFF FAIL (runs/top_route.rst). Its common region could not hold the top's own
cells, and most of its 9,831 router violations sat at the notch's inner corner. The gradient engine
was then rewritten for area (53,840 cells of the top's own logic by the size check, against 54,000),
and the top is being built again. Its clock stage builds regional trees and closes hold at that
stage (runs/top_clock.rst). The foot of the east channel, where the middle lanes' outputs come down
to the common region, was too narrow for its wires, and the east channel is now 12.96 um instead
of 8.10 um; with the scan chains stitched again by clock net after the tree and the output
registers at their pins, the global route overflows by 333 instead of 2,541 (runs/top_room.rst).
The rebuilt top is now routed to GDS with its ECO and views (runs/top_routed.rst), with 6,022
router violations left in the common region's dense logic. RTL freeze is declared
(runs/rtl_freeze.rst), and the engine change is recorded there as a change after the freeze with
its reason.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 4,000 symbols per kcycle | 4,000 | bench workload |
| Input to output latency | at most 10 cycles | 9 | bench workload |
| Window end to new taps | at most 800 cycles | 745 | bench workload |
| Bench runs | all pass | 9 of 9, both levels | `signoff run --only lock,design,bench` |
| Coverage | 90% of lines and branches | 100% and 100%, both levels | `signoff run --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 | top 26 of 30 and 20 of 20 (RTL of 19f185d); lane 29 of 30 and 14 of 20 | `signoff run --only mutants` (runs/mutants.rst) |
| Four-state run | no control output unknown after reset | pass | `tests/fourstate/run.sh` |
| Lane cells | 29,000 planned, 58,000 ceiling | 39,103 synthesized | `make fdeq_lane-synth` |
| Top cells of its own | 18,000 planned, 54,000 allowed | 53,840 by the size check (80,392 with the first engine) | `make fdeq-synth`, `signoff run --only size` (runs/top_replace.rst) |
| Block cells | about 250,000 | 390,342 at the floorplan with the smaller engine (8 x 40,355 + 67,502, taps included; 418,634 with the first) | floorplan reports of the rebuilt top |
| Lane utilization at start | 58% | 58.3% | `scripts/checks/utilization.tcl` |
| Block utilization at start | 52% | 50.1% of the L core with the smaller engine and the 12.96 um east channel (52.6% with the first engine), 1.9 points under the start and inside the floorplan check's 2 points (open) | `scripts/checks/utilization.tcl` on the rebuilt top's floorplan |
| Lane setup at SS, placed | WNS no worse than -47 ps | 0 (worst slack +86 ps) | `make fdeq_lane-place` |
| Lane, routed and signed off | SIGNOFF PASS | SIGNOFF PASS, 27 checks; setup +47.0 ps at SS, hold +7.8 ps at FF, both modes | `signoff run signoff/fdeq_lane.toml`, runs/lane_route.rst (third pass) |
| Lane static IR drop | 1% (the lane's share of 3%) | 0.72% at 25.9 mW | same run |
| Lane DRC and routing | clean | 0 router violations, 0 DRC; no wire on M6 | same run |
| Lane hold buffers | under 10% of cell area | 1.44% (90.2 um2, 884 cells) | `scripts/checks/hold_buffers.tcl build/fdeq_lane/final.odb` |
| Lane SLVT share | at most 25% | 0.09% (35 of 40,433 cells) | `scripts/checks/slvt_share.tcl` |
| Lane tree, port to registers | 350 ps | 299.1 ps mean at SS, 289.5 to 306.1 (open) | `scripts/checks/clock_tree.tcl`, same run |
| Lane skew | 80 ps | 16.6 ps at SS | same run |
| Top setup at SS, placed | WNS no worse than -47 ps | 0 (worst slack +28.7 ps, hold +9.3 ps, 12.96 um east channel) | `make fdeq-place`, runs/top_room.rst |
| Top global-route overflow | none | 315 before repair and 333 after it, horizontal along row channel 0 and in the south band (12.96 um east channel); 1,076 and 2,541 on the 8.10 um channel, 6,168 with the first engine (open) | `make fdeq-groute`, runs/top_room.rst |
| Top setup and hold at SS and FF, global route | met | setup -41.4 ps (TNS -276.7 ps; the engine's last butterfly and input port registers), hold -28.3 ps, left to the routed ECO (open) | `make fdeq-groute`, runs/top_room.rst |
| Lane port arrival | 245 ps | 386.5 to 402.3 ps, set by the top registers' 697.3 ps (against 595) less the lane's own 299 ps; the engine's 62 gated groups 620.7 to 663.1 ps against 633.2 ps ungated (open) | top clock stage, runs/top_clock.rst |
| Top setup at SS, clock stage | met | -34.0 ps, TNS -495.6 ps, at input port registers; hold +9.7 ps after 5,013 hold delay cells (9,954 before the chains were stitched by clock net) (open) | `make fdeq-cts`, runs/top_room.rst |
| Lane scan shift simulation | every chain | pass, 2 chains, 5,494 flops | `make scan-shift-fdeq_lane` |
| Top scan shift simulation | every chain | rebuilt top: pass, 16 chains through the lanes, 58,421 flops | `scripts/scan_shift.py` on both final netlists, runs/top_routed.rst |
| Flat timing across both levels | met | rebuilt top: setup -684.1 ps at SS (scan hops), -39.8 ps on the tap broadcast into lane 3; hold -21.4 ps at FF (lane read-outs into the engine), shift hold -39.5 ps (open); first routed top: -379.5 ps, -66.1 ps | `scripts/checks/flat_timing.py`, runs/top_routed.rst |
| Block clock skew and insertion | 100 ps, 595 ps | rebuilt top at SS: 196.9 ps, sinks 529.7 to 726.6 ps, the top's own registers 561.2 to 726.6 ps; 119.7 ps at FF (open) | `scripts/checks/clock_tree.tcl`, runs/top_routed.rst |
| Top detailed route | clean | rebuilt top: 3,874 router violations after the route stage's two rounds and 6,022 after the ECO's two single rounds, in the common region's logic (open); first engine: 9,831 | `make fdeq-route`, `make fdeq-final`, runs/top_routed.rst |
| Top setup at SS, routed | met | rebuilt top: -662.4 ps, 27 endpoints, the worst at scan inputs and long scan hops; functional paths to -39.8 ps in flat timing (open); first engine: -144.1 ps | top sign-off run, runs/top_routed.rst |
| Top hold, routed, after the ECO | met | rebuilt top: functional -16.8 ps at FF (56 endpoints), shift -39.5 ps at FF (59 endpoints) (open); first engine without ECO: -60.7 ps and -689.2 ps | same run |
| Top static IR drop | 2% (the top's share of 3%) | rebuilt top: VDD 5.82%, VSS 8.61%, fed over each bump's 16 um pad (open); first routed top: 13.52% and 9.92% | same run |
| Block hold buffers | under 10% of cell area | rebuilt top: 2.31% in all, top 5.95% (718.2 um2), lane 1.44%; SRAM pins 0.7% of it | `scripts/checks/hold_buffers.tcl`, runs/top_routed.rst |
| Top SLVT share | at most 25% | rebuilt top: 10.89% (8,058 of 73,962 cells) | `scripts/checks/slvt_share.tcl`, runs/top_routed.rst |
| Top, routed and signed off | SIGNOFF PASS | rebuilt top: SIGNOFF OPEN, not signed off (21 checks pass; rtl, routing, ir, drc, lvs, slack, clocks and electrical open); first engine: SIGNOFF FAIL | `signoff run signoff/fdeq.toml`, runs/top_routed.rst |

The lane's figures come from its sign-off run on commit 9437693 (RTL of 542a52a). They were
reproduced exactly by a rebuild and a whole sign-off run on commit ec180e8 (setup +47.02 ps, hold
+7.78 ps, 25.891 mW), and once more into build/signoff/fdeq_lane on the flow of ae93f1d. The
figures marked "first routed top" or "first engine" come from the top's
detailed route, views and first sign-off run on the flow of commit 0176e07 with the RTL of 542a52a.
The rebuilt top's figures come from the RTL of 19f185d: its clock stage, global route, detailed
route, ECO, own checks and whole sign-off run on the 12.96 um east channel from the flow of
commit ae93f1d (runs/top_room.rst, runs/top_routed.rst; the sign-off figures in runs/signoff.csv
were written by that run), the runs on the 8.10 um
channel from the flow of commits 60be940 to a5e0dfd (runs/top_clock.rst, runs/top_room.rst), and
its earlier global routes from commit 13e8302 (runs/top_replace.rst).

BLOCK_BINS is 64. SRAM-based figures rest on typical-only SRAM views and are estimates. Run records
are in runs/, with the table of runs in runs/runs.rst. runs/signoff.csv, which the sign-off's record
check compares against, is written by a run with `--record`, or from a run's report by
`scripts/record_figures.py LEVEL build/signoff/LEVEL/report.json`.

## Open items

- The rebuilt top's global route leaves 333 overflow, horizontal along row channel 0 and in the
  south band (runs/top_room.rst), and its route 6,022 router violations after the ECO, in the
  common region's dense logic (runs/top_routed.rst). That layout's route stage ran two rounds and each
  ECO pass one, set when a round took an hour; here a round took under 20 min, and the flow now
  runs five and two, which have not run yet.
- The scan runs stitched again by clock net leave 153 hops over 50 um (the longest 292 um),
  unbuffered, since the reorder comes after the placement's repair.
- The port registers' clock spreads on the regional trees: input port registers along the west
  edge arrive about 80 ps before the ports' mean (619.7 ps against 702.7 ps at SS), which costs
  the input ports 2,543 hold delay cells and up to 18 ps of setup at the global route. The first
  routed top's port skew was 84.1 ps against the limit of 47.05 ps. A tree of their own for the
  port registers has not been tried.
- The engine's 62 gated groups arrive at 620.7 to 663.1 ps against 633.2 ps for the ungated
  registers after the clock stage (design review E3), which has not been measured routed.
- The lane clock gates' enables come from flops that now stand beside the gates. They still missed
  setup by 98.1 ps before the clock stage's repair, which closed them, and by 42.6 ps at lane gate
  6 on the second global route. A register clocked at the trunk, or an exception with its proof,
  is still open.
- The top's clock plan (design review R15): the lane ports arrive at 386.5 to 402.3 ps, not
  245 ps, because one lane layout serves both columns and a west lane's clock pin lies 125 um from
  the trunk. The top balances its registers against the lanes, so the block's insertion is about
  700 ps against the plan's 595 ps. The lane's own tree measures 299 ps, not 350 ps.
- Flat timing ran on the first routed top only (runs/flat_timing.rst): setup -379.5 ps at SS on
  the tap broadcast into lane 7, hold -66.1 ps at FF from lane outputs into top registers clocked
  128 ps later, shift hold -689.2 ps without ECO padding. On the rebuilt top the clock tree script
  reads a block skew of 196.9 ps at SS, mostly the spread of the top's own registers (561.2 to
  726.6 ps).
- The rebuilt top's IR drop is 5.82% (VDD) and 8.61% (VSS) against 2%, worst at the west lane
  SRAMs.
- Sign-off's `rtl` check finds 312 of 14,466 registers whose next state differs from the RTL (961
  on the first routed top), while the equivalence of the synthesized and final netlists passes.
  The registers have not been traced.
- The deck's V6 spacing fails 18,932 times on the top grid's M5 to M8 via stacks, and M6 widths
  fail on the same stacks. The grid now gives those stacks a 0.08 um cut pitch and at most seven
  rows (commit d870787), checked on the generated vias only; the layout has not been rebuilt with
  it.
- Slew on 351 pins and the worst setup misses sit on scan hops that the first reorder by clock net
  left long; the reorder of commit 5a41783 bounds them, and the layout has not been rebuilt with it.
- Port skew 61.0 ps against 47.05 ps at SS, and block skew 196.9 ps against 100 ps.
- BLOCK_BINS other than 64 is not supported by the engine (design review E7). The top's 13
  assertions each have a kept bad input, which `make bad-inputs` runs outside CI (E5).
- Each lane's `bin_out_first` and `bin_out_valid` outputs (eight flops a lane) reach no top logic;
  three lane mutants survive there. The change waits for the next rebuild of both levels
  (runs/rtl_freeze.rst).

## Layout

| Path | Contents |
|---|---|
| doc/ | specification, interface, floorplan, integration notes, design review table |
| model/ | bit-accurate Python model and its tests |
| rtl/ | SystemVerilog: common wrappers and package, lane, top, SRAM behavioral models |
| tb/ | self-checking top testbench (9 runs) |
| tests/ | generated cases with their generator, bad inputs of the own checks, four-state Icarus run |
| constraints/ | SDC by level and mode |
| flow/ | Tcl flow library and per-level scripts, driven by the Makefile |
| scripts/ | CI test command, floorplan check, scan shift simulation, physical checks |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| runs/ | run records and layout pictures |

## Tools

The flow needs the installed OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog 13,
KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, Python 3
with pytest and numpy, and the machine's `signoff` command, which is the project's sign-off. Only
a `signoff run` that ends in SIGNOFF PASS counts as signed off.

## Test command

```
bash scripts/ci.sh
```

It runs the model tests, the four-state Icarus run, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the lane flow through placement, the top synthesis, `signoff run --early` at both
levels and the floorplan check, and ends with a line `N passed, N failed`.

## Own checks

| Check | Command | Seen to fail on |
|---|---|---|
| Model and generated cases | `python3 -m pytest -q model tests/cases` | a changed line in a committed vector file |
| Four-state run | `bash tests/fourstate/run.sh` | a copy of the output unit without the reset of eq_valid (`--replace`) |
| Floorplan and scan settings | `python3 scripts/check_floorplan.py LEVEL` | `--placed tests/cases/floorplan_bad_lane.json`; the top's first placement, whose error pins lay inside the core |
| Flow constraint checks | `make fdeq_lane-place` | tests/cases/fdeq_lane.unmatched.sdc, fdeq_lane.unconstrained.sdc |
| Top outline | `make fdeq-floorplan` | tests/cases/lane_without_size/fdeq_lane.lef |
| Scan shift simulation | `make scan-shift-fdeq_lane`, `make scan-shift-fdeq` | `make scan-shift-cases`: a cut chain, a scan enable tied low, a lockup latch on the wrong clock |
| Hold-buffer area | `scripts/checks/hold_buffers.tcl TOP.odb LANE.odb` | `tests/cases/checks_bad_databases.tcl hold_over` (14.2%) |
| SLVT share | `scripts/checks/slvt_share.tcl DB...` | `checks_bad_databases.tcl slvt_over` (30.1%) |
| Utilization | `scripts/checks/utilization.tcl TOP_2_1.odb LANE_2_1.odb` | `checks_bad_databases.tcl utilization_high` (64.7%) |
| Clock skew and insertion, flat | `make check-clock-tree` | tests/cases/checks_lane_slow_leaf.sdc (skew 180.3 ps) |
| Flat timing | `make check-flat-timing` | tests/cases/checks_lane_hold_margin.sdc (hold -158.2 ps at SS), flat_dropped_exception.sdc (an exception that sta drops), flat_shift_enable_low.sdc (scan_enable held at 0 in shift mode) |
| Kept RTL faults | `make bad-inputs` (tests/bad_inputs.sh, about 40 min) | a patch that plants nothing, a patch that does not apply, a missing patch file |
| Lane scan inputs reach SI pins only (proof behind the top's false path to them) | `make check-scan-in` | tests/cases/scan_in_isolation_bad.v (a scan input into a D pin) |

Each returns non-zero on a miss and when it can't run (a missing file, tool or report section).
The mutants' bad inputs in tests/cases/*.patch are RTL changes for `BENCH_RTL` copies, each caught
by the bench.

## Building

`make fdeq_lane-final` takes the lane from RTL to its views (synthesis, floorplan, power grid,
placement, clock tree, global route, detailed route, ECO, then the database, netlist, abstract,
SPEF, GDS and one Liberty view per corner). `make fdeq-final` does the same for the top with the
lane's views. Each stage saves its database under `build/LEVEL/` and reruns when the content of
its inputs changes. `make signoff` runs both levels and then the sign-off command on each.
