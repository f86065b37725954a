# Drywall-FDEQ

Drywall-FDEQ is the adaptive 2x2 MIMO frequency-domain equalizer for one digital subcarrier of a
16-subcarrier coherent DSP, built for ASAP7 at dsp_clk = 1.0625 GHz as two hardened levels: the
lane `fdeq_lane` (eight instances) and the top `fdeq`.

The design is in its first pass: specification, model, RTL, testbench, constraints and the flow
through placement are being brought up together. Nothing is signed off.

## Layout

| Path | Contents |
|---|---|
| doc/ | specification, interface, floorplan, integration notes, design review table |
| model/ | bit-accurate Python model and its tests |
| rtl/ | SystemVerilog: common wrappers and package, lane, top, SRAM behavioral models |
| tb/ | self-checking top testbench |
| constraints/ | SDC by level and mode |
| flow/ | Tcl flow library and per-level scripts, driven by the Makefile |
| signoff/ | sign-off configuration, locked limits and the pending list |
| runs/ | run table, run records and layout pictures |
| tests/cases/ | test inputs that the project generates, with their generator |

## Tools

The flow needs the installed OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog,
KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, Python 3
with pytest and numpy, and the machine's `signoff` command, which is the project's sign-off.
Only a `signoff run` that ends in SIGNOFF PASS counts as signed off.

## Test command

```
bash scripts/ci.sh
```

It runs the model tests, `signoff run --only lock,design,bench` at both levels, the lane flow
through global placement, `signoff run --early` at both levels and the floorplan check, and ends
with a line `N passed, N failed`.

## Status

| Item | State |
|---|---|
| Specification, interface, model | first version |
| RTL | in progress |
| Testbench | in progress |
| Flow through placement | in progress |
