# Drywall-FDEQ

Drywall-FDEQ is the adaptive 2x2 MIMO frequency-domain equalizer for one digital subcarrier of a
16-subcarrier coherent DSP. It equalizes 64-bin overlap-save blocks of both polarizations with a
2x2 matrix of complex taps per bin, correlates the carrier-recovery neighbor's error with the held
input, and adapts the taps once every 1,024 cycles through a constrained gradient (IFFT, zeroing,
FFT). It is built for ASAP7 at dsp_clk = 1.0625 GHz (941 ps) as two hardened levels: the lane
`fdeq_lane` (eight instances) and the top `fdeq`.

![Placed lane](runs/fdeq_lane_place.png)

**State: first pass, not signed off.** The specification, model, RTL, testbench, constraints and
the flow through placement are in place. Routing, clock trees, views and the whole sign-off run are
the next work.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 4,000 symbols per kcycle | 4,000 | bench workload, commit below |
| Input to output latency | at most 10 cycles | 9 | bench workload |
| Window end to new taps | at most 800 cycles | 745 | bench workload |
| Bench runs | all pass | 9 of 9 | `signoff run --only lock,design,bench`, both levels |
| Mutants caught | 26 of 30, 14 of 20 | top 26 of 30 and 18 of 20; lane pass | `signoff run --only mutants`, both levels |
| Four-state run | no control output unknown after reset | pass | `tests/fourstate/run.sh` |
| Lane cells | 29,000 planned, 58,000 ceiling | 39,103 synthesized | `make fdeq_lane-synth` |
| Top cells of its own | 18,000 planned, 36,000 ceiling | 80,355 synthesized (over; 81,426 in the netlist placed) | `make fdeq-synth` |
| Lane setup at SS after placement | WNS no worse than -47 ps | 0 ps (worst slack +88 ps) | `make fdeq_lane-place`, runs/lane_place.rst |
| Block utilization | 52% | 51.0% after placement | runs/top_place.rst |
| Top global-route overflow | none | 172,609 (open) | runs/top_place.rst |
| Top setup at SS after placement | WNS no worse than -47 ps | -72.3 ps with a stand-in lane abstract (open) | `make fdeq-place`, runs/top_place.rst |

BLOCK_BINS is 64. The figures above come from the commit that last changed this README, with the
bench and mutant runs made on that RTL. SRAM-based figures rest on typical-only SRAM views and
are estimates.

## Open items

- The top's own logic is 80,355 cells against 36,000, mostly the gradient engine (60,526). Two
  smaller engines were built and measured and missed the update-loop bound or left no margin
  (runs/engine_area.rst). BLOCK_BINS = 32 would bring the block nearer the planned 250,000 cells
  but needs a 32-point engine; it was not evaluated.
- The top's placed timing misses the -47 ps goal (an engine adder chain and output buffers left
  by global placement), and the top was placed against a stand-in of the lane's abstract.
- The top's first global route overflows (172,609, mostly M3 over the lanes), so the channel
  widths of the floorplan chapter are not confirmed.
- Clock trees, routing, views, flat timing, scan shift simulation and the whole `signoff run` are
  not done for either level.
- The own checks for hold-buffer area, SLVT share, skew and insertion and flat timing are not
  written yet.

## Layout

| Path | Contents |
|---|---|
| doc/ | specification, interface, floorplan, integration notes, design review table |
| model/ | bit-accurate Python model and its tests |
| rtl/ | SystemVerilog: common wrappers and package, lane, top, SRAM behavioral models |
| tb/ | self-checking top testbench (9 runs) |
| tests/ | generated cases with their generator, four-state Icarus run |
| constraints/ | SDC by level and mode |
| flow/ | Tcl flow library and per-level scripts, driven by the Makefile |
| signoff/ | sign-off configuration and the locked limits |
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

It runs the model tests, the four-state Icarus run, `signoff run --only lock,design,bench,mutants`
at both levels, the lane flow through placement, the top synthesis, `signoff run --early` at both
levels and the floorplan check, and ends with a line `N passed, N failed`.

## Own checks

| Check | Command | Seen to fail on |
|---|---|---|
| Model and generated cases | `python3 -m pytest -q model tests/cases` | a changed line in a committed vector file |
| Four-state run | `bash tests/fourstate/run.sh` | a copy of the output unit without the reset of eq_valid (`--replace`) |
| Floorplan and scan settings | `python3 scripts/check_floorplan.py fdeq_lane` | `--placed tests/cases/floorplan_bad_lane.json` |
| Flow constraint checks | `make fdeq_lane-place` | tests/cases/fdeq_lane.unmatched.sdc, fdeq_lane.unconstrained.sdc |
| Top outline | `make fdeq-floorplan` | tests/cases/lane_without_size/fdeq_lane.lef |

## Building

`make fdeq_lane-place` and `make fdeq-place` run each level through placement, one database per
stage under `build/LEVEL/`. A stage reruns when the content of its inputs changes.
