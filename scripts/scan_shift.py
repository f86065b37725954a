#!/usr/bin/env python3
"""Scan shift simulation through every chain of a level's netlist."""

import argparse
import os
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).with_suffix("")))

import bench  # noqa: E402
import chains as tracing  # noqa: E402
import liberty  # noqa: E402
import netlist  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", type=Path,
                        help="the level's netlist or database first, then those of the blocks that it instantiates")
    parser.add_argument("--top", help="top module (default: the module of the first netlist that nothing instantiates)")
    parser.add_argument("--chains", type=int, help="number of chains that the level must have")
    parser.add_argument("--clock", help="shift clock port (default: scan_clk if the top has it, else dsp_clk)")
    parser.add_argument("--set", action="append", default=[], metavar="PORT=VALUE",
                        help="hold an input at a value (test_mode, scan_enable and *rst_n are 1 already)")
    parser.add_argument("--model", action="append", type=Path, default=[],
                        help="behavioral model of a macro (default: rtl/macros/*.sv)")
    parser.add_argument("--name", help="run folder under build/scan_shift (default: the top module)")
    parser.add_argument("--margin", type=int, default=100, help="cycles beyond twice the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each of build and run")
    return parser.parse_args()


def top_module(modules, first_netlist, requested):
    if requested:
        if requested not in modules:
            raise netlist.NetlistError(f"no module {requested}")
        return requested
    used = {master for module in modules.values() for master, _, _ in module.instances}
    text = first_netlist.read_text()
    roots = [name for name in re.findall(r"^\s*module\s+(\S+)", text, re.M) if name not in used]
    if len(roots) != 1:
        raise netlist.NetlistError(f"{first_netlist} has {len(roots)} top modules, name one with --top")
    return roots[0]


def netlist_of(path, timeout):
    """A database's netlist, written by OpenROAD under build/scan_shift/netlists."""
    if path.suffix != ".odb":
        return path
    if not path.is_file():
        raise OSError(f"missing database {path}")
    folder = ROOT / "build/scan_shift/netlists"
    folder.mkdir(parents=True, exist_ok=True)
    written = folder / f"{path.resolve().parent.name}_{path.stem}.v"
    script = folder / f"{written.stem}.tcl"
    script.write_text(f"read_db {path.resolve()}\nwrite_verilog {written}\n")
    written.unlink(missing_ok=True)
    failure = bench.run(["openroad", "-no_init", "-exit", "-threads", "1", str(script)],
                        folder / f"{written.stem}.log", timeout)
    if failure or not written.is_file():
        raise OSError(f"no netlist from {path}: {failure or 'openroad wrote none'}")
    return written


def model_modules(paths):
    found = {}
    for path in paths:
        for name in re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M):
            found[name] = path
    return found


def main():
    options = arguments()
    started = time.time()
    name = options.name
    lines = []

    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    def verdict(passed, text):
        say(f"SCAN SHIFT {'PASS' if passed else 'FAIL'}{f' {name}' if name else ''}: {text}")
        if name:
            (ROOT / "build/scan_shift" / name / "report.txt").write_text("\n".join(lines) + "\n")
        return 0 if passed else 1

    # Netlists and cell functions
    try:
        options.netlists = [netlist_of(path, options.timeout) for path in options.netlists]
        for path in options.netlists:
            if not path.is_file():
                return verdict(False, f"missing netlist {path}")
        modules = netlist.read_netlists(options.netlists)
        top = top_module(modules, options.netlists[0], options.top)
        name = name or top
        folder = ROOT / "build/scan_shift" / name
        folder.mkdir(parents=True, exist_ok=True)

        model_paths = options.model or sorted((ROOT / "rtl/macros").glob("*.sv"))
        models = model_modules(model_paths)
        masters = {master for module in modules.values() for master, _, _ in module.instances}
        wanted = masters - set(modules) - set(models)
        if "FLOW_HOME" not in os.environ:
            return verdict(False, "FLOW_HOME is not set, so the cell libraries cannot be found")
        cells = liberty.read_cells(liberty.liberty_files(os.environ["FLOW_HOME"], liberty.vts_of(wanted)), wanted)
    except (netlist.NetlistError, liberty.LibertyError, OSError) as error:
        return verdict(False, str(error))

    # Masters without a function are accepted only where no pin is connected (fill, decap, tap).
    stubs = set()
    for master in sorted(wanted - set(cells)):
        connected = [f"{module.name}/{instance}" for module in modules.values()
                     for cell, instance, pins in module.instances if cell == master and any(pins.values())]
        if connected:
            return verdict(False, f"no model or Liberty function for {master} (used by {connected[0]})")
        stubs.add(master)
    with open(folder / "cells.v", "w") as handle:
        for master in sorted(cells):
            handle.write(liberty.cell_verilog(cells[master]))
        for master in sorted(stubs):
            handle.write(f"module {master} ();\nendmodule\n")

    # Chains
    design = tracing.Design(modules, cells, top)
    try:
        width = len(modules[top].port_bits("scan_in"))
        modules[top].port_bits("scan_out")
    except netlist.NetlistError as error:
        return verdict(False, str(error))
    chains = [design.trace(k) for k in range(width)]
    unchained = design.unchained()
    traced = time.time()

    # Shift
    ports = {port for port, _, _ in modules[top].ports}
    clock = options.clock or ("scan_clk" if "scan_clk" in ports else "dsp_clk")
    levels = {"test_mode": 1, "scan_enable": 1}
    levels.update({port: 1 for port in ports if port.endswith("rst_n")})
    for setting in options.set:
        port, _, value = setting.partition("=")
        if port not in ports or not value.isdigit():
            return verdict(False, f"--set {setting} names no input or no value")
        levels[port] = int(value)
    for port in ("test_mode", "scan_enable"):
        if port not in ports:
            return verdict(False, f"{top} has no port {port}")
    try:
        cycles = bench.write_bench(folder, modules[top], top, chains, clock, levels, options.margin, options.seed)
    except ValueError as error:
        return verdict(False, str(error))
    used_models = sorted({models[master] for master in masters if master in models})
    sources = [folder / "bench.sv", folder / "cells.v", *used_models, *options.netlists]
    failure, output = bench.simulate(folder, sources, options.simulator, options.threads, options.seed, options.timeout)
    found = None
    if not failure:
        found, failure = bench.results(output, width)
    finished = time.time()

    # Report
    say(f"Scan shift of {top}: {', '.join(str(path) for path in options.netlists)}")
    say(f"clock {clock}, {cycles} cycles of {bench.CYCLE_NS} ns, seed {options.seed}, {options.simulator}, "
        f"inputs held: {', '.join(f'{port}={value}' for port, value in sorted(levels.items()))}")
    say()
    say(f"{'chain':>5}  {'flops':>6}  {'hops':>4}  {'latches':>7}  {'buffers':>7}  {'output':<9}  "
        f"{'checked':>7}  {'errors':>6}  result  segments")
    failed = []
    for chain in chains:
        if chain.fault:
            say(f"{chain.index:>5}  {'-':>6}  {'-':>4}  {'-':>7}  {'-':>7}  {'-':<9}  {'-':>7}  {'-':>6}  "
                f"FAIL    {chain.fault}")
            failed.append(chain.index)
            continue
        checked, errors, first = found[chain.index] if found else (0, 0, -1)
        expected = cycles - len(chain.flops)
        passed = found is not None and errors == 0 and checked == expected and not chain.lockup_faults
        segments = ", ".join(f"{owner} {count}" for owner, count in chain.segments(top))
        note = f"; first error in cycle {first}" if errors else ""
        note += "".join(f"; {fault}" for fault in chain.lockup_faults[:3])
        say(f"{chain.index:>5}  {len(chain.flops):>6}  {chain.hops:>4}  {len(chain.latches):>7}  {chain.buffers:>7}  "
            f"{'inverted' if chain.inverting else 'true':<9}  {checked:>7}  {errors:>6}  "
            f"{'PASS' if passed else 'FAIL':<6}  {segments}{note}")
        if not passed:
            failed.append(chain.index)
    say()
    for chain in chains:
        if chain.latches:
            say(f"chain {chain.index} lockup latches: {', '.join(latch.name for latch in chain.latches)}")
    for module, instances in sorted(unchained.items()):
        examples = ", ".join(tracing.readable((instance,)) for instance in instances[:3])
        say(f"{module}: {len(instances)} scan flops in no chain, for example {examples}")
    say(f"trace {traced - started:.0f} s, build and run {finished - traced:.0f} s")

    if options.chains is not None and width != options.chains:
        return verdict(False, f"{width} chains, {options.chains} expected")
    if failure:
        return verdict(False, failure)
    if failed:
        return verdict(False, f"{len(failed)} of {width} chains failed ({', '.join(map(str, failed))})")
    if unchained:
        return verdict(False, f"scan flops in no chain in {', '.join(sorted(unchained))}")
    total = sum(len(chain.flops) for chain in chains)
    return verdict(True, f"{width} chains, {total} flops, every bit of every chain as expected")


if __name__ == "__main__":
    sys.exit(main())
