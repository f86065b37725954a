# Drywall-FDEQ

Drywall-FDEQ is the adaptive 2x2 MIMO frequency-domain equalizer for one digital subcarrier of a
16-subcarrier coherent DSP. It equalizes 64-bin overlap-save blocks of both polarizations with a
2x2 matrix of complex taps per bin, correlates the carrier-recovery neighbor's error with the held
input, and adapts the taps once every 1,024 cycles through a constrained gradient (IFFT, zeroing,
FFT). It is built for ASAP7 at dsp_clk = 1.0625 GHz (941 ps) as two hardened levels: the lane
`fdeq_lane` (eight instances) and the top `fdeq`.

![Routed top, layout of a6124b1 with the ECO of 50a6229 (runs/top_eco_route.rst)](runs/fdeq_route.png)

**State: the lane is signed off; the block is not.** Six faults at the ports were mended in the
RTL, the constraints and the sign-off configuration of c22b5c8 and c95d942 (runs/port_faults.rst),
and both levels are being built again from synthesis on that RTL. The lane's new layout is routed
to GDS and its whole `signoff run` ends in SIGNOFF PASS (setup +30.9 ps, hold +10.5 ps, 25.8 mW).
The top's rebuild on the mended RTL reached its ECO: detailed route with 11 router violations,
then the ECO's functional pass with 4, and its shift pass was stopped in its route when this
session ended its runs (runs/port_faults.rst). The top's views, sign-off and own checks have not
run on the mended RTL, so every top figure below still comes from the previous layout (floorplan
of a6124b1, ECO of 50a6229, RTL before the mends), which no longer matches the RTL. On that layout routing, lvs and drc passed, and slack (setup
-47.1 ps at SS at the input port registers, shift output hold -31.4 ps at FF on reg_rdata),
clocks (port skew 65.9 ps), electrical (59 slew pins at SS) and ir (VSS 2.61%) were open
(runs/top_eco_route.rst).

RTL freeze is declared (runs/rtl_freeze.rst), and the engine change is recorded there as a change
after the freeze with its reason. The history of the top's earlier builds is in runs/top_route.rst
(first engine, SIGNOFF FAIL), runs/top_clock.rst, runs/top_room.rst and runs/top_routed.rst.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 4,000 symbols per kcycle | 4,000 | bench workload |
| Input to output latency | at most 10 cycles | 9 | bench workload |
| Window end to new taps | at most 800 cycles | 745 in the workload; 747 with lone sampled blocks every 32 cycles, 774 at most over the streams of runs/port_faults.rst | bench workload and update_loop |
| Bench runs | all pass | 10 of 10, both levels (RTL of c22b5c8) | `signoff run --only lock,design,bench` |
| Coverage | 90% of lines and branches | 100% and 100%, both levels | `signoff run --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 | top 27 of 30 and 20 of 20, lane 29 of 30 and 14 of 20 (RTL of c22b5c8) | `signoff run --only mutants` (runs/port_faults.rst, runs/mutants.rst) |
| Four-state run | no control output unknown after reset | pass | `tests/fourstate/run.sh` |
| Lane cells | 29,000 planned, 58,000 ceiling | 39,281 synthesized (RTL of c22b5c8) | `make fdeq_lane-synth` |
| Top cells of its own | 18,000 planned, 54,000 allowed | 53,840 by the size check (80,392 with the first engine) | `make fdeq-synth`, `signoff run --only size` (runs/top_replace.rst) |
| Block cells | about 250,000 | 390,342 at the floorplan with the smaller engine (8 x 40,355 + 67,502, taps included; 418,634 with the first) | floorplan reports of the rebuilt top |
| Lane utilization at start | 58% | 58.3% (RTL of c22b5c8) | `scripts/checks/utilization.tcl` |
| Block utilization at start | 52% | 50.1% of the L core with the smaller engine and the 12.96 um east channel (52.6% with the first engine), 1.9 points under the start and inside the floorplan check's 2 points (open) | `scripts/checks/utilization.tcl` on the rebuilt top's floorplan |
| Lane setup at SS, placed | WNS no worse than -47 ps | 0 (worst slack +86 ps) | `make fdeq_lane-place` |
| Lane, routed and signed off | SIGNOFF PASS | SIGNOFF PASS, 27 checks; setup +30.9 ps at SS, hold +10.5 ps at FF, both modes (RTL of c22b5c8, flow of 4f4f86f); +47.0 ps and +7.8 ps on every layout before the mends | `signoff run signoff/fdeq_lane.toml`, runs/port_faults.rst, runs/lane_route.rst |
| Lane static IR drop | 1% (the lane's share of 3%) | 0.60% (VSS) at 25.8 mW | same run |
| Lane DRC and routing | clean | 0 router violations, 0 deck markers (36 of 117 windows, as the deck samples them); no wire on M6 | same run |
| Lane hold buffers | under 10% of cell area | 1.43% (89.4 um2, 876 cells; RTL of c22b5c8) | `scripts/checks/hold_buffers.tcl build/fdeq_lane/final.odb` |
| Lane SLVT share | at most 25% | 0.08% (33 of 40,598 cells; RTL of c22b5c8) | `scripts/checks/slvt_share.tcl` |
| Lane tree, port to registers | 350 ps | 297.4 ps mean at SS, 289.7 to 305.9 (open; RTL of c22b5c8) | `scripts/checks/clock_tree.tcl`, same run |
| Lane skew | 80 ps | 16.2 ps at SS | same run |
| Top setup at SS, placed | WNS no worse than -47 ps | 0 (worst slack +43.8 ps, hold +9.3 ps; flow of f51e229) | `make fdeq-place`, runs/top_rebuild2.rst |
| Top global-route overflow | none | 62 before repair and 70 after it, at the east end of the row channel above lane 4, none at the notch's inner corner (flow of a6124b1); the detailed route clears it (open); 84 and 103 on the flow of f51e229 | `make fdeq-groute`, runs/top_rebuild3.rst, runs/top_corner.rst |
| Top setup and hold at SS and FF, global route | met | setup -13.8 ps (TNS -39.9 ps) at input port registers behind hold cells, hold -14.1 ps, left to the routed ECO (flow of a6124b1) (open); -22.8 ps and -38.6 ps on the flow of f51e229 | `make fdeq-groute`, runs/top_rebuild3.rst |
| Lane port arrival | 245 ps | 317.4 to 343.2 ps at SS (far port u_lane6) (layout of a6124b1) (open); 327.3 to 355.2 ps on the flow of 0497f43 | `scripts/checks/clock_tree.tcl`, runs/top_eco_route.rst |
| Top setup at SS, clock stage | met | -27.6 ps (TNS -223.9 ps, the cfg domain's register port); hold +9.8 ps after 5,037 hold delay cells (flow of a6124b1) (open); -30.2 ps on the flow of f51e229 | `make fdeq-cts`, runs/top_rebuild3.rst |
| Lane scan shift simulation | every chain | pass, 2 chains, 5,500 flops (RTL of c22b5c8) | `make scan-shift-fdeq_lane` |
| Top scan shift simulation | every chain | pass, 16 chains through the lanes, 58,463 flops (layout of a6124b1) | `scripts/scan_shift.py` on both final netlists, runs/top_eco_route.rst |
| Flat timing across both levels | met | setup -58.6 ps at SS (259 endpoints, the input port registers), -28.9 ps top to lane; functional hold -6.7 ps at FF (88 endpoints, lane outputs into the output pipeline); shift hold -25.7 ps at FF (reg_rdata) (layout of a6124b1) (open); flow of 0497f43: -66.6 ps, lane 3 tap -52.1 ps, shift hold -41.0 ps | `scripts/checks/flat_timing.py`, runs/top_eco_route.rst |
| Block clock skew and insertion | 100 ps, 595 ps | at SS 175.0 ps, sinks 526.0 to 701.0 ps; 106.3 ps at FF (layout of a6124b1) (open); 217.9 ps on the flow of 0497f43 | `scripts/checks/clock_tree.tcl`, runs/top_eco_route.rst |
| Top detailed route | clean | 0 after the ECO's shift pass and 0 router markers, 0 LVS shorts and 0 deck markers at sign-off (layout of a6124b1, ECO of 50a6229); 36, 8 and 3 on the flow of 0497f43 | top sign-off run, runs/top_eco_route.rst |
| Top setup at SS, routed | met | -47.1 ps, 181 endpoints, TNS -3,355 ps, at input port registers against their port's mean arrival (layout of a6124b1) (open); -30.5 ps on the flow of 0497f43 | top sign-off run, runs/top_eco_route.rst |
| Top hold, routed, after the ECO | met | functional met at every corner; scan inputs met in shift; shift output hold -31.4 ps at FF on 33 ports, reg_rdata[10] the worst (layout of a6124b1) (open); scan inputs -41.0 ps on the flow of 0497f43 | same run |
| Top static IR drop | 2% (the top's share of 3%) | VDD within 2%, VSS 2.61% at u_acc0 on the west edge (layout of a6124b1) (open; estimates); 2.62% on the flow of 0497f43 | same run, runs/top_ir.rst |
| Block hold buffers | under 10% of cell area | 2.41% in all, top 6.41% (779.6 um2, 7,643 cells), lane 1.44%; SRAM pins 0.5% of the block's (layout of a6124b1) | `scripts/checks/hold_buffers.tcl`, runs/top_eco_route.rst |
| Top SLVT share | at most 25% | 10.93% (8,169 of 74,725 cells, layout of a6124b1) | `scripts/checks/slvt_share.tcl`, runs/top_eco_route.rst |
| Top, routed and signed off | SIGNOFF PASS | not signed off: SIGNOFF FAIL on the three pending rows that nothing failed under any more (routing, lvs, drc, since taken out); ir, slack, clocks and electrical open (layout of a6124b1, ECO of 50a6229); flow of 0497f43: SIGNOFF OPEN | `signoff run signoff/fdeq.toml`, runs/top_eco_route.rst |

The top's present figures, named "layout of a6124b1", come from the build whose stages through
detailed route ran on the flow of a6124b1 (runs/top_rebuild3.rst) and whose ECO and views ran by
`make fdeq-final` on the flow files of 50a6229 (runs/top_eco_route.rst). The own checks and the
whole sign-off runs of both levels ran on the commit that records them, and wrote the sign-off
figures in runs/signoff.csv. Figures named "flow of 0497f43" come from the layout before it
(runs/top_rebuild2.rst). Figures named "flow of e7003e0" come from the layout before it (runs/top_rebuild.rst), and
"first routed top" or "first engine" from the top's first sign-off on the flow of 0176e07 with
the RTL of 542a52a. The lane's figures named "RTL of c22b5c8" come from its rebuild by `make
fdeq_lane-final` on the flow of 4f4f86f, its whole sign-off run and the lane's own checks on that
build (runs/port_faults.rst). The top's figures all come from layouts of the RTL before those
mends. Earlier records are
runs/top_room.rst and runs/top_routed.rst (flow of ae93f1d), runs/top_clock.rst (the 8.10 um east
channel, flow of 60be940 to a5e0dfd) and runs/top_replace.rst (global routes of 13e8302).

BLOCK_BINS is 64. SRAM-based figures rest on typical-only SRAM views and are estimates. Run records
are in runs/, with the table of runs in runs/runs.rst. runs/signoff.csv, which the sign-off's record
check compares against, is written by a run with `--record`, or from a run's report by
`scripts/record_figures.py LEVEL build/signoff/LEVEL/report.json`.

## Open items

Figures are from the layout of a6124b1 with the ECO of 50a6229 unless they say otherwise.

- The top's layout on the mended RTL of c22b5c8 is unfinished (ECO shift pass, views, sign-off
  and own checks not run), so no top figure here belongs to the present RTL. Its global route read
  setup -47.8 ps at the input port registers and hold -45.8 ps before the ECO, against -13.8 ps and
  -14.1 ps on the layout of a6124b1 (runs/port_faults.rst).
- The lane's survivors of the mutant run include one new one, the correlator's clear stuck at 0
  where it stops a running job, not worked out (runs/port_faults.rst). The update loop was measured
  on the streams of runs/port_faults.rst only, not on every legal error stream.

- Setup at SS misses by 47.1 ps on 181 input port registers (-30.5 ps on 30 before). Their clock
  arrives up to 66 ps before their port's mean (port skew 65.9 ps against 47.05 ps), and sign-off
  counts the port budget from another register's clock without common-path credit, so the OCV
  derate costs these paths about 85 ps. The ECO takes out hold cells on such paths where hold at
  FF has room, but it then routes the whole layout again, so the final wires differ from the
  ones that its repair timed.
- Shift output hold at FF misses by 31.4 ps on 33 ports, reg_rdata the worst. Flat timing also
  finds functional hold -6.7 ps at FF from the lane outputs into the output pipeline, and setup
  -28.9 ps from the top into the lanes.
- Slew over 320 ps on 59 pins at SS. The functional pass repairs slew before its route, on the
  old wires.
- A repair round on the parasitics of the final route, routing only what it changes in a session
  of its own, is the planned fix for the three items above. Not run yet.
- Static drop on VSS 2.61% against 2%, at the west lane SRAMs. The locked limits add the
  specification's 3 or 5 mW on top of each SRAM's Liberty power, about 8.84 mW an SRAM where the
  specification assumes 3 mW.
- Block skew 175.0 ps against 100 ps and the clock plan (design review R15): the lane ports
  arrive at 317 to 343 ps, not 245 ps, because one lane layout serves both columns and a west
  lane's clock pin lies 125 um from the trunk; the lane's own tree measures 286 to 312 ps, not
  350 ps, and its SRAMs run 23 to 102 ps ahead of its registers against 40 +- 28 ps.
- The lane clock gates' enables come from flops that stand beside the gates. They missed setup by
  98.1 ps before the clock stage's repair, which closed them, and a register clocked at the trunk,
  or an exception with its proof, is still open.
- Block utilization 50.1% at the floorplan against the specification's 52% start.
- BLOCK_BINS other than 64 is not supported by the engine (design review E7). The top's 13
  assertions each have a kept bad input, which `make bad-inputs` runs outside CI (E5).
- Each lane's `bin_out_first` and `bin_out_valid` outputs (eight flops a lane) reach no top logic;
  three lane mutants survive there. The change waits for the next rebuild of both levels
  (runs/rtl_freeze.rst).
- `make signoff` from a clean checkout has not been run on this flow. The build folder's stages
  were run one by one, with the lane's ECO and views run again for this flow (same outputs).

## Layout

| Path | Contents |
|---|---|
| doc/ | specification, interface, floorplan, integration notes, design review table |
| model/ | bit-accurate Python model and its tests |
| rtl/ | SystemVerilog: common wrappers and package, lane, top, SRAM behavioral models |
| tb/ | self-checking top testbench (10 runs) |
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
