# Drywall-FDEQ

Drywall-FDEQ is the adaptive 2x2 MIMO frequency-domain equalizer for one digital subcarrier of a
16-subcarrier coherent DSP. It equalizes 64-bin overlap-save blocks of both polarizations with a
2x2 matrix of complex taps per bin, correlates the carrier-recovery neighbor's error with the held
input, and adapts the taps once every 1,024 cycles through a constrained gradient (IFFT, zeroing,
FFT). It is built for ASAP7 at dsp_clk = 1.0625 GHz (941 ps) as two hardened levels: the lane
`fdeq_lane` (eight instances) and the top `fdeq`.

![Routed top, flow of e7003e0 (runs/top_rebuild.rst)](runs/fdeq_route.png)

**State: the lane is signed off; the block is not.** The lane (`fdeq_lane`) is routed to GDS and
its whole `signoff run` ends in SIGNOFF PASS, with the same figures on a rebuild from a clean
build folder. The top is routed to GDS on the flow of commit e7003e0, and its whole `signoff run`
ends in SIGNOFF OPEN: 21 checks pass, and rtl, routing, ir, drc, lvs, slack, clocks and
electrical stand open in signoff/pending with their figures (runs/top_rebuild.rst). With five
rounds of the detailed router and two in each ECO pass, 189 router violations are left after the
ECO (6,022 on the layout before), 67 LVS shorts (766) and 54 markers of the DRC deck on six rules
(18,932 V6 spacings alone before the grid's via stacks changed). Setup at SS misses only on the
scan inputs, whose shift-mode hold padding (1.45 ns at SS) does not fit the 100 ps that the
functional SDC gives a static scan input.

Both levels were then built again from an empty build folder on the flow of commit f51e229
(runs/top_rebuild2.rst). The lane came out identical and signed off again with the same figures.
The top, with the flow changes made since e7003e0 (synthesis that keeps every RTL register, the
denser M8 grid, balanced port leaves, the scan inputs' false path, slew repair after global route
and in the ECO, and five route rounds in each ECO pass), reached detailed route with 52 router
violations (13 on the layout of e7003e0), global-route overflow 84 and 103 after repair (129 and
164), and setup -22.8 ps and hold -38.6 ps at global route. Its ECO's detailed route stopped three times on a pin
left without an access point (DRT-1231) and restarted each time, and the run was stopped after
two hours in the functional pass, so that layout has no views and no sign-off run yet. The ECO
now also routes again the nets of the cells beside each new cell (ff33ded) and repairs
slew on the scan enable and test mode trees (8ee2503, d76129a); a second ECO run with those
changes was still unfinished at this state.

RTL freeze is declared (runs/rtl_freeze.rst), and the engine change is recorded there as a change
after the freeze with its reason. The history of the top's earlier builds is in runs/top_route.rst
(first engine, SIGNOFF FAIL), runs/top_clock.rst, runs/top_room.rst and runs/top_routed.rst.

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
| Lane, routed and signed off | SIGNOFF PASS | SIGNOFF PASS, 27 checks; setup +47.0 ps at SS, hold +7.8 ps at FF, both modes; again on the rebuild from an empty build folder (26 checks, flow of 5d6c937, same figures) | `signoff run signoff/fdeq_lane.toml`, runs/lane_route.rst (third pass), runs/top_rebuild2.rst |
| Lane static IR drop | 1% (the lane's share of 3%) | 0.72% at 25.9 mW | same run |
| Lane DRC and routing | clean | 0 router violations, 0 DRC; no wire on M6 | same run |
| Lane hold buffers | under 10% of cell area | 1.44% (90.2 um2, 884 cells) | `scripts/checks/hold_buffers.tcl build/fdeq_lane/final.odb` |
| Lane SLVT share | at most 25% | 0.09% (35 of 40,433 cells) | `scripts/checks/slvt_share.tcl` |
| Lane tree, port to registers | 350 ps | 299.1 ps mean at SS, 289.5 to 306.1 (open) | `scripts/checks/clock_tree.tcl`, same run |
| Lane skew | 80 ps | 16.6 ps at SS | same run |
| Top setup at SS, placed | WNS no worse than -47 ps | 0 (worst slack +43.8 ps, hold +9.3 ps; flow of f51e229) | `make fdeq-place`, runs/top_rebuild2.rst |
| Top global-route overflow | none | 84 before repair and 103 after it, all at the notch's inner corner (flow of f51e229); 129 and 164 on the flow of e7003e0 (open) | `make fdeq-groute`, runs/top_rebuild2.rst |
| Top setup and hold at SS and FF, global route | met | setup -22.8 ps (TNS -189.4 ps), hold -38.6 ps, left to the routed ECO (flow of f51e229); -13.0 ps and -26.1 ps on the flow of e7003e0 (open) | `make fdeq-groute`, runs/top_rebuild2.rst |
| Lane port arrival | 245 ps | 386.5 to 402.3 ps, set by the top registers' 697.3 ps (against 595) less the lane's own 299 ps; the engine's 62 gated groups 620.7 to 663.1 ps against 633.2 ps ungated (open) | top clock stage, runs/top_clock.rst |
| Top setup at SS, clock stage | met | -30.2 ps (TNS -197.6 ps); hold +9.7 ps after 5,169 hold delay cells (flow of f51e229) (open) | `make fdeq-cts`, runs/top_rebuild2.rst |
| Lane scan shift simulation | every chain | pass, 2 chains, 5,494 flops | `make scan-shift-fdeq_lane` |
| Top scan shift simulation | every chain | pass, 16 chains through the lanes, 58,421 flops (flow of e7003e0) | `scripts/scan_shift.py` on both final netlists, runs/top_rebuild.rst |
| Flat timing across both levels | met | setup -748.1 ps at SS (scan inputs), -59.7 ps on the tap broadcast into lane 7; hold -27.2 ps at FF (lane outputs into the output pipeline), shift hold -34.2 ps (flow of e7003e0) (open); first routed top: -379.5 ps, -66.1 ps | `scripts/checks/flat_timing.py`, runs/top_rebuild.rst |
| Block clock skew and insertion | 100 ps, 595 ps | at SS 193.2 ps, sinks 531.1 to 724.3 ps, the top's own registers 549.8 to 724.3 ps; 123.8 ps at FF (flow of e7003e0) (open) | `scripts/checks/clock_tree.tcl`, runs/top_rebuild.rst |
| Top detailed route | clean | 52 router violations after the route stage's five rounds, 48 of them at the notch's inner corner (flow of f51e229), the ECO unfinished; 13 after the route stage and 189 after the ECO on the flow of e7003e0 (open) | `make fdeq-route`, `make fdeq-final`, runs/top_rebuild2.rst, runs/top_rebuild.rst |
| Top setup at SS, routed | met | -730.7 ps, 49 endpoints, all from the scan inputs through their shift-mode hold padding (flow of e7003e0) (open) | top sign-off run, runs/top_rebuild.rst |
| Top hold, routed, after the ECO | met | functional -17.0 ps at FF (57 endpoints, lane outputs into the output pipeline), shift -34.2 ps at FF (70 endpoints) (flow of e7003e0) (open) | same run |
| Top static IR drop | 2% (the top's share of 3%) | VDD 7.46%, VSS 10.14% (flow of e7003e0, whose via stacks added about 11 mV); the grid of the next build measured 1.85% and 2.62% on the earlier layout in OpenROAD's analysis (open; estimates) | same run, runs/top_ir.rst |
| Block hold buffers | under 10% of cell area | 2.37% in all, top 6.24% (754.5 um2), lane 1.44%; SRAM pins 0.1% of it (flow of e7003e0) | `scripts/checks/hold_buffers.tcl`, runs/top_rebuild.rst |
| Top SLVT share | at most 25% | 10.80% (8,023 of 74,282 cells, flow of e7003e0) | `scripts/checks/slvt_share.tcl`, runs/top_rebuild.rst |
| Top, routed and signed off | SIGNOFF PASS | SIGNOFF OPEN, not signed off (21 checks pass; rtl, routing, ir, drc, lvs, slack, clocks and electrical open; flow of e7003e0); first engine: SIGNOFF FAIL | `signoff run signoff/fdeq.toml`, runs/top_rebuild.rst |

The lane's figures come from its sign-off run on commit 9437693 (RTL of 542a52a). They were
reproduced exactly by a rebuild and a whole sign-off run on commit ec180e8 (setup +47.02 ps, hold
+7.78 ps, 25.891 mW), and once more into build/signoff/fdeq_lane on the flow of ae93f1d. The figures marked "first routed top" or "first engine" come from the top's
detailed route, views and first sign-off run on the flow of commit 0176e07 with the RTL of 542a52a.
The top's present figures come from the RTL of 19f185d on the flow of commit e7003e0: its clock
stage, global route, detailed route, ECO, own checks and whole sign-off run (runs/top_rebuild.rst;
the sign-off figures in runs/signoff.csv were written by that run). Figures named "flow of
ae93f1d" come from the layout before it (runs/top_room.rst, runs/top_routed.rst), the runs on the
8.10 um east channel from the flow of commits 60be940 to a5e0dfd (runs/top_clock.rst), and the
earlier global routes from commit 13e8302 (runs/top_replace.rst). Figures named "flow of f51e229" come
from the build of both levels from an empty build folder on that commit, whose top stages ran
through detailed route (runs/top_rebuild2.rst); the lane's second sign-off run in it was made on
commit 5d6c937, with the lane's layout identical. The flow changes after e7003e0 have no sign-off
run yet: the synthesis and the `rtl` check were judged on a placed database, and the grid in
OpenROAD's drop analysis of the earlier routed layout.

BLOCK_BINS is 64. SRAM-based figures rest on typical-only SRAM views and are estimates. Run records
are in runs/, with the table of runs in runs/runs.rst. runs/signoff.csv, which the sign-off's record
check compares against, is written by a run with `--record`, or from a run's report by
`scripts/record_figures.py LEVEL build/signoff/LEVEL/report.json`.

## Open items

Figures are from the layout on the flow of e7003e0 unless they say otherwise.

- Setup at SS misses by 730.7 ps on the scan inputs alone. Each chain's first flop carries the
  shift mode's hold padding from the pin (about 450 ps at FF, 1.45 ns at SS), and the functional
  SDC gives a static scan input 100 ps from the mean clock arrival. A scan input reaches only SI
  pins, which capture nothing while scan_enable is low, so the functional SDC now has a false
  path from the scan inputs to register data pins, with its proof in `make check-scan-in`; the
  build of f51e229 carries it, and its layout has no sign-off run yet. Behind the scan inputs, flat timing finds functional misses of up to 82.1 ps in the
  engine's last butterfly (`u_engine.u_butterfly_k.upper_i`) and 59.7 ps on the tap broadcast
  into lane 7, which the ECO, a hold repair only, does not touch.
- Hold at FF misses by 17.0 ps on the lane boundary (lane 4's outputs into the output pipeline),
  where the ECO read +10.0 ps: the flow's stages read the lane's slow view at every corner. The ECO
  now reads each corner's own view; the other stages still do not.
- Routing: 189 router violations and 80 shorts after the ECO, 67 LVS shorts, mostly in the south
  band at x 376 to 398 um and at the lane SRAMs' read data along the west edge. DRC: 54 markers on
  six rules, 42 of them V7 at one place (165.8, 204.5). On the flow of f51e229 the route stage left
  52 violations, 48 of them at the notch's inner corner (x 280 to 320 um, y 80 to 120 um), where
  all of the global route's overflow lies too. The ECO's detailed route there stopped twice on an
  untouched SE pin without an access point (DRT-1231); the ECO now also routes again the nets of
  the cells beside each new cell (commit ff33ded), which no finished run has tried yet.
- Slew over 320 ps on 215 pins at SS (worst 499.9 ps on the error unit's lane data). The global
  route stage now repairs slew (102 misses, 133 buffers on the flow of f51e229) and so does the
  ECO's functional pass (70 misses at its start, 53 buffers); no sign-off run has read the result.
  The test pins of the top's clock gates stay over the limit at the ECO, since the resizer leaves
  the nets under case analysis (test_mode) alone.
- IR drop VDD 7.46%, VSS 10.14% against 2%. The new grid measured 1.85% and 2.62% on the earlier
  layout (runs/top_ir.rst), so VSS stays over; the rest follows from the VSS bumps starting 40 um
  from the west edge. The locked limits add the specification's 3 or 5 mW on top of each SRAM's
  Liberty power, about 8.84 mW an SRAM where the specification assumes 3 mW.
- Port skew 49.8 ps against 47.05 ps; the clock stage now balances the port registers' leaves
  (at the clock stage 676 to 727 ps for the input registers, mean 706 ps, against 692 to 768 ps),
  not yet routed. Clock slew 92 ps on four forward-transform registers 90 um from their leaf.
- Block skew 193.2 ps against 100 ps and the clock plan (design review R15): the lane ports
  arrive at 334 to 368 ps, not 245 ps, because one lane layout serves both columns and a west
  lane's clock pin lies 125 um from the trunk; the top balances its registers against the lanes,
  so the block's insertion is about 640 ps against 595 ps. The lane's own tree measures 299 ps,
  not 350 ps.
- Sign-off's `rtl` check fails on the layout of e7003e0 (314 registers); the next build's
  synthesis fixes it, which passed on that netlist's placed database (runs/top_rtl_check.rst).
- The lane clock gates' enables come from flops that stand beside the gates. They missed setup by
  98.1 ps before the clock stage's repair, which closed them, and a register clocked at the trunk,
  or an exception with its proof, is still open.
- Block utilization 50.1% at the floorplan against the specification's 52% start.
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
| Scan inputs of the lane and the top reach SI pins only (proof behind the functional false paths) | `make check-scan-in` | tests/cases/scan_in_isolation_bad.v (a scan input into a D pin) |

Each returns non-zero on a miss and when it can't run (a missing file, tool or report section).
The mutants' bad inputs in tests/cases/*.patch are RTL changes for `BENCH_RTL` copies, each caught
by the bench.

## Building

`make fdeq_lane-final` takes the lane from RTL to its views (synthesis, floorplan, power grid,
placement, clock tree, global route, detailed route, ECO, then the database, netlist, abstract,
SPEF, GDS and one Liberty view per corner). `make fdeq-final` does the same for the top with the
lane's views. Each stage saves its database under `build/LEVEL/` and reruns when the content of
its inputs changes. `make signoff` runs both levels and then the sign-off command on each.
