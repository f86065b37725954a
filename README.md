# Drywall-FDEQ

Drywall-FDEQ is the adaptive 2x2 MIMO frequency-domain equalizer for one digital subcarrier of a
16-subcarrier coherent DSP. It equalizes 64-bin overlap-save blocks of both polarizations with a
2x2 matrix of complex taps per bin, correlates the carrier-recovery neighbor's error with the held
input, and adapts the taps once every 1,024 cycles through a constrained gradient (IFFT, zeroing,
FFT). It is built for ASAP7 at dsp_clk = 1.0625 GHz (941 ps) as two hardened levels: the lane
`fdeq_lane` (eight instances) and the top `fdeq`.

![Routed top, layout of 20879be (runs/late_priority.rst)](runs/fdeq_route.png)

**State: the lane is signed off on the present RTL; the block is not.** The read-out of a late window
now takes priority only once the next window has a young error block after a skipped tag or a short
block, so a neighbor that answers every tag in order up to 480 cycles late keeps all 32 sampled
blocks again, and the update decision takes the same lane set as the read-out, so a lane clock
write at a window end gives either the skip or the full update (runs/late_priority.rst). The bench
has a case for each that fails on the RTL before the mend, and all 12 runs pass. The lane's RTL is
unchanged; its rebuild gave the same layout figures, and its whole `signoff run` ends in SIGNOFF
PASS. The top was laid out again from synthesis on this RTL (the layout of 20879be) and its whole
`signoff run` was run: size, hold in both modes at every corner and the shift output ports now
pass, and it fails on crossings (levels also failed there, only because the lane's run report lay
in another folder, and passes alone with it in place), with routing (one M2 spacing violation), slack (setup -18.6 ps at
SS on 6 endpoints), electrical (56 pins over the slew limit), clocks (port skew 148.6 ps from one
register) and ir open; signoff/pending holds those figures. 07df7d8 changes the top's scan reorder
for the crossings miss, and that change is not laid out.

RTL freeze is declared (runs/rtl_freeze.rst), and the engine change is recorded there as a change
after the freeze with its reason. The history of the top's earlier builds is in runs/top_route.rst
(first engine, SIGNOFF FAIL), runs/top_clock.rst, runs/top_room.rst and runs/top_routed.rst.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 4,000 symbols per kcycle | 4,000 | bench workload |
| Input to output latency | at most 10 cycles | 9 | bench workload |
| Window end to new taps | at most 800 cycles | 689 in the workload; 711 after a window that ends on bursts of its own blocks, 740 at most over 60 seeded windows of that kind, 740 at most in the pending-first trials, 638 at most over eight pairs of windows that end 554 to 594 cycles apart after a restart, 615 after a block that stopped (RTL and bench of dd1c26d) | bench workload, update_loop_burst, pending_first, update_loop, error_late |
| Sampled blocks kept, neighbor in order up to 480 cycles late | every block used | ERR_FULL 0 and every update from all 32 blocks at 414, 477 and 480 cycles, and at 412 and 480 cycles with an input pause each window (RTL and bench of dd1c26d) | bench error_late |
| Bench runs | all pass | 12 of 12 at the top, 12 of 12 at the lane (RTL and bench of dd1c26d) | `signoff run --only lock,design,bench` |
| Coverage | 90% of lines and branches | 100% and 100%, both levels | `signoff run --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 | top 26 of 30 and 20 of 20, lane 28 of 30 and 15 of 20 (RTL and bench of dd1c26d, both sign-off runs) | `signoff run --only mutants` (runs/port_faults.rst, runs/mutants.rst) |
| Four-state run | no control output unknown after reset | pass | `tests/fourstate/run.sh` |
| Lane cells | 29,000 planned, 58,000 ceiling | 39,177 synthesized (RTL of 68ab621) | `make fdeq_lane-synth` |
| Top cells of its own | 18,000 planned, 54,000 allowed | 53,162, buffers and ties aside; size check passes (layout of 20879be) | `signoff run --only size`, runs/late_priority.rst |
| Block cells | about 250,000 | 390,342 at the floorplan with the smaller engine (8 x 40,355 + 67,502, taps included; 418,634 with the first) | floorplan reports of the rebuilt top |
| Lane utilization at start | 58% | 58.3% (RTL of c22b5c8) | `scripts/checks/utilization.tcl` |
| Block utilization at start | 52% | 50.15% of the L core (layout of 20879be) (open) | `scripts/checks/utilization.tcl`, runs/late_priority.rst |
| Lane setup at SS, placed | WNS no worse than -47 ps | 0 (worst slack +86 ps) | `make fdeq_lane-place` |
| Lane, routed and signed off | SIGNOFF PASS | SIGNOFF PASS, 26 checks, on the layout of 68ab621 rebuilt with the flow of 20879be, with the bench of dd1c26d (setup +16.0 ps at SS, hold +9.1 ps at FF, both modes; run with `--record`) | `signoff run signoff/fdeq_lane.toml`, runs/late_priority.rst |
| Lane static IR drop | 1% (the lane's share of 3%) | 0.71% at 25.8 mW (layout of 68ab621) | same run |
| Lane DRC and routing | clean | routing and drc pass (layout of 68ab621) | same run |
| Lane hold buffers | under 10% of cell area | 1.52% (95.1 um2, 932 cells; layout of 68ab621) | `scripts/checks/hold_buffers.tcl build/fdeq_lane/final.odb` |
| Lane SLVT share | at most 25% | 0.05% (22 of 40,702 cells; layout of 68ab621) | `scripts/checks/slvt_share.tcl` |
| Lane tree, port to registers | 350 ps | 296.9 ps mean at SS, 288.8 to 304.3 (open) | `scripts/checks/clock_tree.tcl` |
| Lane skew | 80 ps | 15.5 ps at SS | same run |
| Top setup at SS, placed | WNS no worse than -47 ps | 0 (worst slack +18.2 ps; layout of 20879be) | `make fdeq-place`, runs/late_priority.rst |
| Top global-route overflow | none | 7 at the notch corner after the second route, left to the detailed router (layout of 20879be) (open) | `make fdeq-groute`, runs/late_priority.rst |
| Top setup and hold at SS and FF, global route | met | setup +1.7 ps, hold +4.4 ps (layout of 20879be) | `make fdeq-groute`, runs/late_priority.rst |
| Lane port arrival | 245 ps | 302.8 to 327.3 ps at SS (layout of 20879be) (open) | `scripts/checks/clock_tree.tcl`, runs/late_priority.rst |
| Top setup at SS, clock stage | met | -35.7 ps (TNS -458.8 ps), hold +3.5 ps (layout of 20879be) (open) | `make fdeq-cts`, runs/late_priority.rst |
| Lane scan shift simulation | every chain | pass, 2 chains, 5,505 flops (layout of 68ab621) | `make scan-shift-fdeq_lane` |
| Top scan shift simulation | every chain | pass, 16 chains through the lanes, 58,695 flops (layout of 20879be) | `make scan-shift-fdeq` |
| Flat timing across both levels | met | setup -96.5 ps at SS (24 endpoints), the worst top to lane (18 endpoints, TNS -520.7 ps); hold -1.0 ps at FF in both modes (5 lane outputs) (layout of 20879be) (open); setup -58.6 ps on the layout of a6124b1 | `make check-flat-timing`, runs/late_priority.rst |
| Block clock skew and insertion | 100 ps, 595 ps | 223.8 ps at SS, sinks 442.5 to 666.3 ps (mean 606.1 ps); 166.2 ps at FF (layout of 20879be) (open) | `scripts/checks/clock_tree.tcl`, runs/late_priority.rst |
| Top detailed route | clean | 1 M2 spacing violation beside a lane's obstruction after the ECO's route, failed by sign-off's routing check (layout of 20879be) (open); 0 on the layout of a6124b1 | top sign-off run, runs/late_priority.rst |
| Top setup at SS, routed | met | -18.6 ps, 6 endpoints, TNS -57.7 ps, the engine's column queue into the reorder RAM (layout of 20879be) (open) | top sign-off run, runs/late_priority.rst |
| Top hold, routed, after the ECO | met | met in both modes at SS, TT and FF, shift output ports included (layout of 20879be) | same run |
| Top static IR drop | 2% (the top's share of 3%) | VDD within 2%, VSS 2.58% at u_acc0 on the west edge (layout of 20879be) (open; estimates) | same run, runs/top_ir.rst |
| Block hold buffers | under 10% of cell area | 2.39% in all, top 6.01% (724.6 um2, 7,101 cells), lane 1.52%; SRAM pins 0.6% of the block's (layout of 20879be) | `scripts/checks/hold_buffers.tcl`, runs/late_priority.rst |
| Top SLVT share | at most 25% | 7.82% (5,763 of 73,717 cells, layout of 20879be) | `scripts/checks/slvt_share.tcl`, runs/late_priority.rst |
| Top, routed and signed off | SIGNOFF PASS | not signed off: SIGNOFF FAIL on crossings; routing, slack, electrical, clocks and ir open (layout of 20879be) | `signoff run signoff/fdeq.toml`, runs/late_priority.rst |

Figures named "layout of 20879be" come from the top's rebuild from synthesis on the RTL of
fda1335 (unchanged since) with the flow of 20879be, stage by stage in one build folder at the top's
fixed thread counts, its views by `make fdeq-final`, its whole `signoff run --record` and the own
checks on that build (runs/late_priority.rst). The lane's layout of 68ab621 was rebuilt at 6
threads on the same commit with the same figures, and its whole `signoff run --record` with the
bench of dd1c26d ends in SIGNOFF PASS. Bench figures named "RTL and bench of dd1c26d" come from
`tb/run.sh` on that commit. Figures named "layout of 68ab621" or "RTL of 68ab621" come from the rebuild of both levels on the
RTL of 68ab621: the lane by `make fdeq_lane-final` (6 threads) on the flow of 68ab621, with its
sign-off run and own checks, and the top by `make fdeq-groute` (8 threads) on the flow of 3eba9e0,
recorded in runs/error_path.rst. Bench and mutant figures come from the bench of 4521482, in the
run of `.ci/run` on that commit. Figures named "layout of 2162b1e" come from runs/readout_share.rst. The top's present layout figures, named "layout of c22b5c8", come from its rebuild on the RTL of c22b5c8:
stages through detailed route and the ECO on the flow of 4f4f86f, the views by `make fdeq-final`
on the flow of 1acd3b2 (the same view script), and the whole sign-off run and own checks on the
commit that records them (runs/port_faults.rst). The lane's figures named "RTL of c22b5c8" come
from its rebuild by `make fdeq_lane-final` on the flow of 4f4f86f, with its whole sign-off run
repeated on the bench of 8cdeee2. Both sign-off runs wrote the figures in runs/signoff.csv.
Figures named "layout of a6124b1" come from the previous top (RTL before the mends,
runs/top_rebuild3.rst and runs/top_eco_route.rst), "flow of 0497f43" from the one before it
(runs/top_rebuild2.rst), "flow of e7003e0" from runs/top_rebuild.rst, and "first routed top" or
"first engine" from the top's first sign-off on the flow of 0176e07 with the RTL of 542a52a. Earlier records are
runs/top_room.rst and runs/top_routed.rst (flow of ae93f1d), runs/top_clock.rst (the 8.10 um east
channel, flow of 60be940 to a5e0dfd) and runs/top_replace.rst (global routes of 13e8302).

BLOCK_BINS is 64. SRAM-based figures rest on typical-only SRAM views and are estimates. Run records
are in runs/, with the table of runs in runs/runs.rst. runs/signoff.csv, which the sign-off's record
check compares against, is written by a run with `--record`, or from a run's report by
`scripts/record_figures.py LEVEL build/signoff/LEVEL/report.json`.

## Open items

Figures are from the top's layout of 20879be and the lane's layout of 68ab621 (the same RTL)
unless they say otherwise.

- Against the top's layout of a6124b1, before the mends of the error path, this layout passes
  size and shift hold and now meets shift output hold and more setup, but it misses three checks
  that a6124b1 passed or met better: routing (one M2 spacing violation where a6124b1 had none),
  crossings (a synchronizer's first stage at the end of a scan run, new) and the port skew (148.6
  ps from one register, u_input.port_first, against 65.9 ps), and its worst slew pin is 467.5 ps
  against 456.6 ps (56 pins over the limit against 59), and flat setup reads -96.5 ps against
  -58.6 ps. 07df7d8 mends the scan run for crossings and is not laid out; the port skew, the route
  fix, the slew pin and the flat setup are not worked out.
- The update loop has one stream that the specification's budget does not bound: a neighbor that
  answers window W more than 400 cycles late, keeps the next window's blocks more than 92 blocks
  old through W's read-out (which then shares the port, up to 371 cycles), and only afterwards
  skips tags so that the next window's tag 248 comes less than about 66 cycles after its input
  block. The tables then allow up to 866 cycles. No bench stream does this. Which blocks meet full
  X/E buffers during a read-out with priority, after a restart, is left open by the interface (R4). The lane-gating cases of L6 were not checked
  against the RTL.
- New mutant survivor in the lane: the operand stage's parity term of the share count's pipeline
  test stuck at 1 (survivor 14), which only moves which blocks of the other window meet full X/E
  buffers during a read-out, in every lane alike; the bench treats those blocks as at risk, so no
  run at the ports tells. Lane 28 of 30 and 15 of 20.
- The interface does not yet state when an X/E entry is freed, which arrivals release a pending
  first, that a repeated sampled tag is used again, or on which edges the 800-cycle figure starts
  and ends (the bench's figure at the ports is UPDATE_CYCLES + 1). The bench treats blocks whose
  drop depends on these as blocks that may be dropped.
- Mutant survivor at the top: the lane read-out's `waiting` stuck at 0 in the logic of its
  word counter. It changes no output, because the counter is 0 whenever no stream runs, which
  `tests/formal/run.sh` proves by induction on the read-out (and sees fail on a copy whose stream
  ends a word early). The top catches 26 of 30, the least that the limit allows.
- One M2 spacing violation beside a lane's obstruction, left by the ECO's route, fails the
  routing check. The fix stage (`make fdeq-fix`, flow/fdeq/fix.tcl) reroutes the nets around it,
  but its router took every net again and was stopped; it is not in the chain to the views.
- Setup at SS misses by 18.6 ps on 6 endpoints, the engine's column queue into the reorder RAM.
  Hold is met in both modes at every corner.
- Slew over 320 ps on 56 pins at SS, up to 467.5 ps. The ECO repairs slew on the wires of the
  route before it and then routes the whole layout again.
- The repair stage (`make fdeq-repair`, flow/fdeq/repair.tcl, runs at the flow of 4f4f86f)
  repairs on the final wires and routes only what it changes. On the layout of c22b5c8 its route
  stopped on SE pins without an access point (DRT-1231) (runs/port_faults.rst). It is not in the
  chain to the views.
- Flat timing: setup -96.5 ps at SS from the top into the lanes, worse than sign-off reads
  through the lane's views and than the -58.6 ps of the layout of a6124b1; not worked out.
- Port skew of the dsp_clk port registers 148.6 ps at SS against 47.05 ps: u_input.port_first is
  clocked 148.6 ps before the port registers' mean, and it alone is over at TT and FF.
- Static drop on VSS 2.58% against 2%, at the west lane SRAMs. The locked limits add the
  specification's 3 or 5 mW on top of each SRAM's Liberty power, about 8.84 mW an SRAM where the
  specification assumes 3 mW.
- The lane's control survivors are unchanged (15 of 20). The correlator's
  clear now has a bench case that catches the whole clear branch removed; the tool's survivor 104,
  which mutates the clear only in the logic of `run_job` and `run_word`, was read as changing no
  output and stays listed (runs/port_faults.rst). The update loop is bounded in the
  specification's budget, which takes the transforms' 389 to 393 cycles as measured, and is
  measured on the bench's streams, not on every legal error stream.
- The kept RTL faults of tests/cases/*.patch (`make bad-inputs`, outside CI) were not run on the
  present RTL, so whether each still applies is not known.
- Block skew 223.8 ps against 100 ps and the clock plan (design review R15): the lane ports
  arrive at 303 to 327 ps, not 245 ps, because one lane layout serves both columns and a west
  lane's clock pin lies 125 um from the trunk; the lane's own tree measures 285 to 309 ps, not
  350 ps, and its SRAMs run up to 94 ps ahead of its registers against 40 +- 28 ps.
- The lane clock gates' enables come from flops that stand beside the gates. They missed setup by
  98.1 ps before the clock stage's repair, which closed them, and a register clocked at the trunk,
  or an exception with its proof, is still open.
- Block utilization 50.15% at the floorplan against the specification's 52% start.
- BLOCK_BINS other than 64 is not supported by the engine (design review E7). The top's 13
  assertions each have a kept bad input, which `make bad-inputs` runs outside CI (E5).
- Each lane's `bin_out_first` and `bin_out_valid` outputs (eight flops a lane) reach no top logic;
  three lane mutants survive there. The change waits for the next rebuild of both levels
  (runs/rtl_freeze.rst).
- `make signoff` from a clean checkout has not been run on this flow. The top's stages ran by
  `make fdeq-final` in one build folder (its global route twice, the first stopped on GRT-0116),
  and the two sign-off runs were started by hand.

## Layout

| Path | Contents |
|---|---|
| doc/ | specification, interface, floorplan, integration notes, design review table |
| model/ | bit-accurate Python model and its tests |
| rtl/ | SystemVerilog: common wrappers and package, lane, top, SRAM behavioral models |
| tb/ | self-checking top testbench (12 runs) |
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
| Read-out word counter 0 outside a stream (proof behind the top's mutant survivor 23) | `bash tests/formal/run.sh` | a copy of the read-out whose stream ends after 31 words |
| Scan inputs of the lane and the top reach SI pins only (proof behind the functional false paths) | `make check-scan-in` | tests/cases/scan_in_isolation_bad.v (a scan input into a D pin) |

Each returns non-zero on a miss and when it can't run (a missing file, tool or report section).
The mutants' bad inputs in tests/cases/*.patch are RTL changes for `BENCH_RTL` copies, each caught
by the bench.

## Building

`make fdeq_lane-final` takes the lane from RTL to its views (synthesis, floorplan, power grid,
placement, clock tree, global route, detailed route, ECO, then the database, netlist, abstract,
SPEF, GDS and one Liberty view per corner). `make fdeq-final` does the same for the top with the
lane's views. `make fdeq-repair` runs a repair stage after the top's ECO (one round of slew,
setup and hold repair in each mode on the parasitics of the ECO's route, routing only the nets
that it changes). It is not yet in the chain to the views, because its route has not finished
(runs/port_faults.rst). Each stage saves its database under `build/LEVEL/` and reruns when the content of
its inputs changes. `make signoff` runs both levels and then the sign-off command on each.
