# Drywall-FDEQ

Drywall-FDEQ is the adaptive 2x2 MIMO frequency-domain equalizer for one digital subcarrier of a
16-subcarrier coherent DSP. It equalizes 64-bin overlap-save blocks of both polarizations with a
2x2 matrix of complex taps per bin, correlates the carrier-recovery neighbor's error with the held
input, and adapts the taps once every 1,024 cycles through a constrained gradient (IFFT, zeroing,
FFT). It is built for ASAP7 at dsp_clk = 1.0625 GHz (941 ps) as two hardened levels: the lane
`fdeq_lane` (eight instances) and the top `fdeq`.

![Routed top, flow of 0497f43 (runs/top_rebuild2.rst)](runs/fdeq_route.png)

**State: the lane is signed off; the block is not.** The lane (`fdeq_lane`) is routed to GDS and
its whole `signoff run` ends in SIGNOFF PASS, with the same figures on every rebuild, the last on
this layout's build. The top was built from an empty build folder on the flow of commit 0497f43
and routed to GDS, ECO included (runs/top_rebuild2.rst). Its whole `signoff run` ends in SIGNOFF
OPEN: routing, lvs, drc, ir, slack, clocks and electrical stand open in signoff/pending with their
figures, and every other check passes. Against the layout before it (flow of e7003e0,
runs/top_rebuild.rst), setup at SS went from -730.7 ps to -30.5 ps, functional hold at FF from
-17.0 ps to met, router markers from 189 to 36, LVS shorts from 67 to 8, deck markers from 54 to
3, slew misses from 215 to 75 pins, and static drop from 10.14% to 2.62% on VSS (VDD now within its
2%). Nearly all of the remaining router, LVS and deck markers lie at the notch's inner corner,
where the global route's overflow lies too. Two trials that placed the corner more loosely moved
the overflow to the common region's other mouth or made it worse (runs/top_corner.rst).

A new build of the top, with the error pins of both notch edges starting 4 um from the inner
corner (flow of a6124b1), has reached detailed route: global-route overflow 70 after repair
(103 before), none of it at the corner, and 4 violations after the route stage (52 before)
(runs/top_rebuild3.rst). Its ECO, which now also takes out hold cells that cost setup where hold
at FF has room (b9ec91a), did not converge: its functional pass left 8,570 router markers after
two restarts on SE pins without an access point (DRT-1231), against 49 in the last build's. A run of
the same pass without the rename and the trimming went the same way, so the layout is the cause.
This layout therefore has no views, sign-off or own checks, and the
sign-off figures below still come from the flow of 0497f43.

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
| Lane, routed and signed off | SIGNOFF PASS | SIGNOFF PASS, 27 checks; setup +47.0 ps at SS, hold +7.8 ps at FF, both modes; again on the rebuild from an empty build folder (26 checks, flow of 5d6c937) and on the flow of 0497f43, same figures | `signoff run signoff/fdeq_lane.toml`, runs/lane_route.rst (third pass), runs/top_rebuild2.rst |
| Lane static IR drop | 1% (the lane's share of 3%) | 0.72% at 25.9 mW | same run |
| Lane DRC and routing | clean | 0 router violations, 0 DRC; no wire on M6 | same run |
| Lane hold buffers | under 10% of cell area | 1.44% (90.2 um2, 884 cells) | `scripts/checks/hold_buffers.tcl build/fdeq_lane/final.odb` |
| Lane SLVT share | at most 25% | 0.09% (35 of 40,433 cells) | `scripts/checks/slvt_share.tcl` |
| Lane tree, port to registers | 350 ps | 299.1 ps mean at SS, 289.5 to 306.1 (open) | `scripts/checks/clock_tree.tcl`, same run |
| Lane skew | 80 ps | 16.6 ps at SS | same run |
| Top setup at SS, placed | WNS no worse than -47 ps | 0 (worst slack +43.8 ps, hold +9.3 ps; flow of f51e229) | `make fdeq-place`, runs/top_rebuild2.rst |
| Top global-route overflow | none | 62 before repair and 70 after it, at the east end of the row channel above lane 4, none at the notch's inner corner (flow of a6124b1) (open); 84 and 103 on the flow of f51e229 | `make fdeq-groute`, runs/top_rebuild3.rst, runs/top_corner.rst |
| Top setup and hold at SS and FF, global route | met | setup -13.8 ps (TNS -39.9 ps) at input port registers behind hold cells, hold -14.1 ps, left to the routed ECO (flow of a6124b1) (open); -22.8 ps and -38.6 ps on the flow of f51e229 | `make fdeq-groute`, runs/top_rebuild3.rst |
| Lane port arrival | 245 ps | 327.3 to 355.2 ps at SS (far port u_lane5); the lanes' registers follow at 642.9 ps mean and the top's own at 597.0 ps (flow of 0497f43) (open) | `scripts/checks/clock_tree.tcl`, runs/top_rebuild2.rst |
| Top setup at SS, clock stage | met | -27.6 ps (TNS -223.9 ps, the cfg domain's register port); hold +9.8 ps after 5,037 hold delay cells (flow of a6124b1) (open); -30.2 ps on the flow of f51e229 | `make fdeq-cts`, runs/top_rebuild3.rst |
| Lane scan shift simulation | every chain | pass, 2 chains, 5,494 flops | `make scan-shift-fdeq_lane` |
| Top scan shift simulation | every chain | pass, 16 chains through the lanes, 58,463 flops (flow of 0497f43) | `scripts/scan_shift.py` on both final netlists, runs/top_rebuild2.rst |
| Flat timing across both levels | met | setup -66.6 ps at SS (152 endpoints, the input port registers), -52.1 ps on the tap broadcast into lane 3; functional hold met at every corner (+1.3 ps at FF); shift hold -41.0 ps at FF (scan inputs) (flow of 0497f43) (open); flow of e7003e0: -748.1 ps, hold -27.2 ps | `scripts/checks/flat_timing.py`, runs/top_rebuild2.rst |
| Block clock skew and insertion | 100 ps, 595 ps | at SS 217.9 ps, sinks 501.1 to 719.1 ps (SRAM clock pins earliest, engine registers latest); 143.0 ps at FF (flow of 0497f43) (open) | `scripts/checks/clock_tree.tcl`, runs/top_rebuild2.rst |
| Top detailed route | clean | 4 after the route stage in the router's own count, then 8,570 after the ECO's functional pass, which did not converge (flow of a6124b1 and b9ec91a); 36 router markers at sign-off, 35 of them at the notch's inner corner, on the flow of 0497f43 (open); 189 on the flow of e7003e0 | `make fdeq-route`, runs/top_rebuild3.rst, runs/top_rebuild2.rst |
| Top setup at SS, routed | met | -30.5 ps, 30 endpoints, TNS -339.5 ps, all at input port registers against their port's mean arrival (flow of 0497f43) (open); -730.7 ps on the flow of e7003e0 | top sign-off run, runs/top_rebuild2.rst |
| Top hold, routed, after the ECO | met | functional met at every corner; shift -41.0 ps at FF (9 endpoints, scan inputs), output hold -4.3 ps on 16 reg_rdata ports (flow of 0497f43) (open) | same run |
| Top static IR drop | 2% (the top's share of 3%) | VDD within 2%, VSS 2.62% at u_acc0 on the west edge (flow of 0497f43) (open; estimates); VDD 7.46%, VSS 10.14% on the flow of e7003e0 | same run, runs/top_ir.rst |
| Block hold buffers | under 10% of cell area | 2.34% in all, top 6.07% (735.3 um2, 7,208 cells), lane 1.44%; SRAM pins 0.5% of the top's (flow of 0497f43) | `scripts/checks/hold_buffers.tcl`, runs/top_rebuild2.rst |
| Top SLVT share | at most 25% | 10.93% (8,125 of 74,362 cells, flow of 0497f43) | `scripts/checks/slvt_share.tcl`, runs/top_rebuild2.rst |
| Top, routed and signed off | SIGNOFF PASS | SIGNOFF OPEN, not signed off (routing, lvs, drc, ir, slack, clocks and electrical open; flow of 0497f43 with the SDC of the commit that records it); flow of e7003e0: SIGNOFF OPEN; first engine: SIGNOFF FAIL | `signoff run signoff/fdeq.toml`, runs/top_rebuild2.rst |

The top's present figures, named "flow of 0497f43", come from the build of both levels from an
empty build folder: the top's stages through detailed route ran on the flow of f51e229, whose
files for those stages are the same at 0497f43; the ECO and the views ran by `make fdeq-final` on
0497f43; the own checks and the whole sign-off runs of both levels ran on the commit that records
them, whose functional SDC adds a crossing bound for the scan inputs that the layout was built
without (runs/top_rebuild2.rst). The sign-off figures in runs/signoff.csv were written by those
runs. Figures named "flow of e7003e0" come from the layout before it (runs/top_rebuild.rst), and
"first routed top" or "first engine" from the top's first sign-off on the flow of 0176e07 with
the RTL of 542a52a. The lane's figures come from its sign-off run on commit 9437693 (RTL of
542a52a), reproduced exactly by every rebuild and sign-off run since. Earlier records are
runs/top_room.rst and runs/top_routed.rst (flow of ae93f1d), runs/top_clock.rst (the 8.10 um east
channel, flow of 60be940 to a5e0dfd) and runs/top_replace.rst (global routes of 13e8302).

BLOCK_BINS is 64. SRAM-based figures rest on typical-only SRAM views and are estimates. Run records
are in runs/, with the table of runs in runs/runs.rst. runs/signoff.csv, which the sign-off's record
check compares against, is written by a run with `--record`, or from a run's report by
`scripts/record_figures.py LEVEL build/signoff/LEVEL/report.json`.

## Open items

Figures are from the layout on the flow of 0497f43 unless they say otherwise.

- The notch's inner corner. On the layout of 0497f43 all of the global route's overflow (103)
  lies there, and so do 35 of the 36 router markers (all 16 shorts among them, which give the
  8 LVS shorts), the 3 deck markers, the worst slew (635 ps on an output pipeline net that goes
  round the corner) and the clock slew (193.2 ps at TT on one engine register). The first error
  pin stood 0.23 um from the die's corner. With the pins 4 um off the corner (flow of a6124b1)
  the corner is clear at global route and the route stage leaves 4 violations, but the rest of
  the overflow (70) lies at the east end of the row channel above lane 4 (runs/top_rebuild3.rst,
  runs/top_corner.rst).
- The ECO on that layout did not converge (8,570 router markers after its functional pass, most
  on new nets of its electrical repair and at the corner), and its route stopped twice on SE pins
  of engine flops without an access point, 25 minutes each. The same pass without the ECO's net
  rename and hold-cell trimming did the same (9,375 markers after its second round, the same two
  pins), so the new layout is the cause, not those changes. The layout of 0497f43 stays the
  signed-off one.
- Input port registers sit behind up to three HB4 hold cells, about 430 ps at SS, where hold at
  FF keeps about 80 ps of room; the functional ECO now takes out such cells on paths that miss
  setup. Sign-off also counts the port budget from another register's clock without common-path
  credit, so the OCV derate costs these paths about 85 ps.
- Setup at SS misses by 30.5 ps on 30 input port registers, whose clock arrives up to 61 ps
  before their port's mean (port skew 60.9 ps against 47.05 ps). Flat timing also finds 52.1 ps
  on the tap broadcast into lane 3.
- Shift hold at FF misses by 41.0 ps on the scan inputs of chains 13 and 14, whose padding falls
  short, and output hold by 4.3 ps on 16 reg_rdata ports. The ECO's timer lost over 1,000 pins of
  parasitics to nets named like their buffers; the ECO now renames them before it extracts (88
  nets on the layout of a6124b1), but no layout with the rename has reached sign-off.
- Slew over 320 ps on 75 pins at SS. The ECO buffers long nets on estimated wires, and where the
  routes detour round the corner they come out longer.
- Static drop on VSS 2.62% against 2%, at the west lane SRAMs. The locked limits add the
  specification's 3 or 5 mW on top of each SRAM's Liberty power, about 8.84 mW an SRAM where the
  specification assumes 3 mW.
- Block skew 217.9 ps against 100 ps and the clock plan (design review R15): the lane ports
  arrive at 327 to 355 ps, not 245 ps, because one lane layout serves both columns and a west
  lane's clock pin lies 125 um from the trunk; the lane's own tree measures 300 ps, not 350 ps,
  and its SRAMs run 21 to 102 ps ahead of its registers against 40 +- 28 ps.
- The lane clock gates' enables come from flops that stand beside the gates. They missed setup by
  98.1 ps before the clock stage's repair, which closed them, and a register clocked at the trunk,
  or an exception with its proof, is still open.
- Block utilization 50.1% at the floorplan against the specification's 52% start.
- BLOCK_BINS other than 64 is not supported by the engine (design review E7). The top's 13
  assertions each have a kept bad input, which `make bad-inputs` runs outside CI (E5).
- Each lane's `bin_out_first` and `bin_out_valid` outputs (eight flops a lane) reach no top logic;
  three lane mutants survive there. The change waits for the next rebuild of both levels
  (runs/rtl_freeze.rst).
- `make signoff` from a clean checkout has not been run on this flow. The build folder now holds
  the top of a6124b1 up to its unconverged ECO, not the signed-off layout of 0497f43.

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
