# Drywall-FDEQ

Drywall-FDEQ is the adaptive 2x2 MIMO frequency-domain equalizer for one digital subcarrier of a
16-subcarrier coherent DSP. It equalizes 64-bin overlap-save blocks of both polarizations with a
2x2 matrix of complex taps per bin, correlates the carrier-recovery neighbor's error with the held
input, and adapts the taps once every 1,024 cycles through a constrained gradient (IFFT, zeroing,
FFT). It is built for ASAP7 at dsp_clk = 1.0625 GHz (941 ps) as two hardened levels: the lane
`fdeq_lane` (eight instances) and the top `fdeq`.

![Routed top, layout of c22b5c8 after its ECO (runs/port_faults.rst)](runs/fdeq_route.png)

**State: the lane is signed off on the present RTL; the block is not.** The error path was mended so that a
window held open by a block that stopped is closed at its age limit, two window ends about 560
cycles apart both meet the 800-cycle loop (read-outs with priority), every lane is cleared when a
lane clock is turned on, and a block that found the X/E buffers full and was then cut short counts
only as short (runs/error_path.rst). The bench has a case for each, which fails on the RTL of
1e44b8b, and all 12 runs pass. The lane was built again from synthesis on this RTL, and its whole
`signoff run` on the present bench ends in SIGNOFF PASS (26 checks, setup +16.0 ps, hold +9.1 ps),
with its figures written to runs/signoff.csv. The top's netlist passes the size check (53,056
cells of its own) and its new layout is routed (global route -9.8 ps with no overflow; detailed
route with 15 router violations, setup +74.1 ps and hold -57.3 ps in its report); its ECO, views
and sign-off have not been run to the end. The top's layout figures below are
still those of the layout of c22b5c8, which fails sign-off on size and routing, with slack,
electrical, clocks and ir open, and signoff/pending keeps that layout's figures.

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
| Mutants caught | 26 of 30, 14 of 20 | top 26 of 30 and 20 of 20, lane 28 of 30 and 15 of 20 (RTL of ca6d3d2, bench of b41b2f8) | `signoff run --only mutants` (runs/port_faults.rst, runs/mutants.rst) |
| Four-state run | no control output unknown after reset | pass | `tests/fourstate/run.sh` |
| Lane cells | 29,000 planned, 58,000 ceiling | 39,177 synthesized (RTL of 68ab621) | `make fdeq_lane-synth` |
| Top cells of its own | 18,000 planned, 54,000 allowed | 53,056, size check passes (RTL of 68ab621); 54,728 on the layout of c22b5c8 | `signoff run --only size`, runs/error_path.rst |
| Block cells | about 250,000 | 390,342 at the floorplan with the smaller engine (8 x 40,355 + 67,502, taps included; 418,634 with the first) | floorplan reports of the rebuilt top |
| Lane utilization at start | 58% | 58.3% (RTL of c22b5c8) | `scripts/checks/utilization.tcl` |
| Block utilization at start | 52% | 50.3% of the L core (layout of c22b5c8); 50.1% before the mends (open) | top floorplan report, runs/port_faults.rst |
| Lane setup at SS, placed | WNS no worse than -47 ps | 0 (worst slack +86 ps) | `make fdeq_lane-place` |
| Lane, routed and signed off | SIGNOFF PASS | SIGNOFF PASS, 26 checks, on the layout of 68ab621 with the bench of 4521482 (setup +16.0 ps at SS, hold +9.1 ps at FF, both modes; run with `--record`, so record was written, not compared) | `signoff run signoff/fdeq_lane.toml`, runs/error_path.rst |
| Lane static IR drop | 1% (the lane's share of 3%) | 0.71% at 25.8 mW (layout of 68ab621) | same run |
| Lane DRC and routing | clean | routing and drc pass (layout of 68ab621) | same run |
| Lane hold buffers | under 10% of cell area | 1.52% (95.1 um2, 932 cells; layout of 68ab621) | `scripts/checks/hold_buffers.tcl build/fdeq_lane/final.odb` |
| Lane SLVT share | at most 25% | 0.05% (22 of 40,702 cells; layout of 68ab621) | `scripts/checks/slvt_share.tcl` |
| Lane tree, port to registers | 350 ps | 297.4 ps mean at SS, 289.7 to 305.9 (open; RTL of c22b5c8, not measured on the new lane) | `scripts/checks/clock_tree.tcl` |
| Lane skew | 80 ps | 16.2 ps at SS (RTL of c22b5c8; the lane's clocks check passes on the new layout) | same run |
| Top setup at SS, placed | WNS no worse than -47 ps | 0 (worst slack +10.3 ps; layout of 68ab621) | `make fdeq-place`, runs/error_path.rst |
| Top global-route overflow | none | 0 (layout of 68ab621) | `make fdeq-groute`, runs/error_path.rst |
| Top setup and hold at SS and FF, global route | met | setup -9.8 ps (TNS -9.8 ps), hold +5.3 ps (layout of 68ab621) (open) | `make fdeq-groute`, runs/error_path.rst |
| Lane port arrival | 245 ps | 322.7 to 345.6 ps at SS (layout of c22b5c8) (open) | `scripts/checks/clock_tree.tcl`, runs/port_faults.rst |
| Top setup at SS, clock stage | met | -25.4 ps (TNS -298.9 ps), hold -1.5 ps (layout of 68ab621) (open) | `make fdeq-cts`, runs/error_path.rst |
| Lane scan shift simulation | every chain | pass, 2 chains, 5,505 flops (layout of 68ab621) | `make scan-shift-fdeq_lane` |
| Top scan shift simulation | every chain | pass, 16 chains through the lanes, 58,653 flops (layout of c22b5c8) | `make scan-shift-fdeq`, runs/port_faults.rst |
| Flat timing across both levels | met | setup -188.8 ps at SS (125 endpoints), the worst top to lane (21 endpoints, TNS -1,166.0 ps); functional hold -4.0 ps at FF (3 lane outputs); shift hold -39.6 ps at FF (119 endpoints) (layout of c22b5c8) (open) | `make check-flat-timing`, runs/port_faults.rst |
| Block clock skew and insertion | 100 ps, 595 ps | 173.8 ps at SS, sink mean 624.0 ps; 104.4 ps at FF (layout of c22b5c8) (open) | `scripts/checks/clock_tree.tcl`, runs/port_faults.rst |
| Top detailed route | clean | 1 M2 spacing violation after the ECO's shift pass, failed by sign-off's routing check (layout of c22b5c8) (open); 0 on the layout of a6124b1 | top sign-off run, runs/port_faults.rst |
| Top setup at SS, routed | met | -46.8 ps, 16 endpoints, TNS -186 ps, tap outputs into lane 3 (layout of c22b5c8) (open); -47.1 ps on the layout of a6124b1 | top sign-off run, runs/port_faults.rst |
| Top hold, routed, after the ECO | met | functional met at every corner; shift hold -29.8 ps at FF (98 endpoints) and shift output hold -44.0 ps at FF (28 ports, reg_rdata[30]) (layout of c22b5c8) (open) | same run |
| Top static IR drop | 2% (the top's share of 3%) | VDD within 2%, VSS 2.62% at u_acc0 on the west edge (layout of c22b5c8) (open; estimates) | same run, runs/top_ir.rst |
| Block hold buffers | under 10% of cell area | 2.31% in all, top 5.95% (726.1 um2, 7,119 cells), lane 1.43%; SRAM pins 0.7% of the block's (layout of c22b5c8) | `scripts/checks/hold_buffers.tcl`, runs/port_faults.rst |
| Top SLVT share | at most 25% | 10.81% (8,110 of 75,036 cells, layout of c22b5c8) | `scripts/checks/slvt_share.tcl`, runs/port_faults.rst |
| Top, routed and signed off | SIGNOFF PASS | not signed off: SIGNOFF FAIL on size and routing; slack, electrical, clocks and ir open (layout of c22b5c8) | `signoff run signoff/fdeq.toml`, runs/port_faults.rst |

Figures named "layout of 68ab621" or "RTL of 68ab621" come from the rebuild of both levels on the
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

Figures are from the layout of c22b5c8 unless they say otherwise.

- The top's layout on the RTL of 68ab621 is routed (15 router violations, hold -57.3 ps in the
  route stage's report); its ECO, views and sign-off have not been run (runs/error_path.rst).
  Until they have, the top's layout figures and the size of the last layout (54,728 cells) are
  those of c22b5c8. The new netlist passes the size check.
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
- One M2 spacing violation beside a lane's obstruction, left by the ECO's last route, fails the
  routing check.
- Setup at SS misses by 46.8 ps on 16 endpoints, the top's tap outputs into lane 3. Shift output
  hold misses by 44.0 ps at FF on 28 ports (reg_rdata[30]), and shift hold by 29.8 ps on 98
  endpoints.
- Slew over 320 ps on 79 pins at SS, up to 656.4 ps. The ECO repairs slew on the wires of the
  route before it and then routes the whole layout again.
- The repair stage (`make fdeq-repair`, flow/fdeq/repair.tcl) repairs on the final wires and
  routes only what it changes. At its own estimate it took setup to +10.1 ps and cleared every
  slew miss, but its route stopped on SE pins without an access point (DRT-1231) and did not
  finish (runs/port_faults.rst). It is not in the chain to the views.
- Flat timing: setup -188.8 ps at SS from the top into the lanes, 142 ps worse than sign-off
  reads at the same pins through the lane's views; not worked out.
- Port skew of the dsp_clk port registers 68.0 ps at SS against 47.05 ps, and one clock pin at
  103.3 ps of slew at TT against 60 ps.
- Static drop on VSS 2.62% against 2%, at the west lane SRAMs. The locked limits add the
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
- Block skew 173.8 ps against 100 ps and the clock plan (design review R15): the lane ports
  arrive at 323 to 346 ps, not 245 ps, because one lane layout serves both columns and a west
  lane's clock pin lies 125 um from the trunk; the lane's own tree measures 286 to 310 ps, not
  350 ps, and its SRAMs run 19 to 106 ps ahead of its registers against 40 +- 28 ps.
- The lane clock gates' enables come from flops that stand beside the gates. They missed setup by
  98.1 ps before the clock stage's repair, which closed them, and a register clocked at the trunk,
  or an exception with its proof, is still open.
- Block utilization 50.3% at the floorplan against the specification's 52% start.
- BLOCK_BINS other than 64 is not supported by the engine (design review E7). The top's 13
  assertions each have a kept bad input, which `make bad-inputs` runs outside CI (E5).
- Each lane's `bin_out_first` and `bin_out_valid` outputs (eight flops a lane) reach no top logic;
  three lane mutants survive there. The change waits for the next rebuild of both levels
  (runs/rtl_freeze.rst).
- `make signoff` from a clean checkout has not been run on this flow. The build folder's stages
  were run one by one; the ECO's shift pass ran by itself from the functional pass's database of
  the same inputs, because the session that ran the first pass ended before the second.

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
