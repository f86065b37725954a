#!/usr/bin/env python3
"""Flat timing across the levels: one sta session per mode and corner, setup at SS, hold at SS, TT and FF."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SESSION = Path(__file__).with_name("flat_timing.tcl")
CORNERS = ("ss", "tt", "ff")
BOUNDARIES = ("top_to_lane", "lane_to_top", "lane_to_sram", "sram_to_lane")
FIGURE = re.compile(r"^FLAT (\S+) (\S+) (setup|hold) (\S+) wns (\S+) tns (\S+) failing (\d+)$")
NONE = re.compile(r"^FLAT (\S+) (\S+) (setup|hold) (\S+) none$")
GROUPS = re.compile(r"^FLAT (\S+) (\S+) groups blocks (\d+) ")
UNTIMED = re.compile(r"^FLAT (\S+) (\S+) untimed (\d+)$")
WARNING = re.compile(r"^Warning (\d+): (.*)$")
# Physical cells without Liberty (taps, fillers) become black boxes, which is harmless
QUIET_WARNINGS = {"198"}


def run_session(args, mode, sdc, corner, threads):
    out = Path(args.out)
    folder = out / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    command = [str(SESSION), "--corner", corner, "--mode", mode, "--top", args.top, "--sdc", sdc,
               "--out", str(out)]
    for netlist in args.netlist:
        command += ["--netlist", netlist]
    for spef in args.spef:
        command += ["--spef", spef]
    for pair in args.block_spef:
        command += ["--block-spef", pair]
    environment = dict(os.environ, CHECK_THREADS=str(threads))
    try:
        result = subprocess.run(command, capture_output=True, text=True, env=environment, timeout=args.timeout)
        text, code = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired as error:
        output = error.stdout or b""
        text = output.decode(errors="replace") if isinstance(output, bytes) else output
        text, code = f"{text}\ntimed out after {args.timeout} s", 124
    (folder / "session.log").write_text(text)
    return mode, corner, code, text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--netlist", action="append", required=True, help="each level's netlist")
    parser.add_argument("--spef", action="append", default=[], help="the top's SPEF")
    parser.add_argument("--block-spef", action="append", default=[], metavar="CELL=FILE",
                        help="a hardened level's SPEF, read at each of its instances")
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC", help="each mode's SDC")
    parser.add_argument("--out", default="build/checks/flat", help="folder for the sessions' reports")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once; four threads are shared")
    parser.add_argument("--timeout", type=int, default=5400, help="seconds per session")
    args = parser.parse_args()

    modes = []
    for pair in args.mode:
        name, _, sdc = pair.partition("=")
        if not name or not sdc:
            parser.error(f"--mode {pair} is not NAME=SDC")
        modes.append((name, sdc))
    jobs = max(1, min(args.jobs, 4))
    threads = max(1, 4 // jobs)

    sessions = [(mode, sdc, corner) for mode, sdc in modes for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda session: run_session(args, *session, threads), sessions))

    problems = []
    rows = []
    warnings = {}
    for mode, corner, code, text in results:
        lines = text.splitlines()
        log = Path(args.out) / f"{mode}_{corner}" / "session.log"
        if code != 0 or f"FLAT {mode} {corner} done" not in lines:
            tail = "\n    ".join(lines[-5:])
            problems.append(f"session {mode} {corner} did not finish (exit {code}, {log}):\n    {tail}")
            continue
        figures = {}
        for line in lines:
            match = FIGURE.match(line)
            if match:
                _, _, check, group, wns, tns, failing = match.groups()
                figures[(check, group)] = (float(wns), float(tns), int(failing))
            match = NONE.match(line)
            if match:
                figures[(match.group(3), match.group(4))] = None
        for match in filter(None, map(WARNING.match, lines)):
            if match.group(1) not in QUIET_WARNINGS:
                count, example = warnings.get(match.group(1), (0, match.group(2)))
                warnings[match.group(1)] = (count + 1, example)
        blocks = [int(match.group(3)) for match in map(GROUPS.match, lines) if match]
        untimed = [int(match.group(3)) for match in map(UNTIMED.match, lines) if match]
        if not blocks or not untimed:
            problems.append(f"session {mode} {corner}: no groups or untimed line in {log}")
            continue
        checks = ("setup", "hold") if corner == "ss" else ("hold",)
        groups = ("all",) + (BOUNDARIES if blocks[0] else ())
        for check in checks:
            for group in groups:
                if (check, group) not in figures:
                    problems.append(f"session {mode} {corner}: no {check} figure for {group}")
                    continue
                figure = figures[(check, group)]
                if figure is None:
                    if group == "all":
                        problems.append(f"{mode} {corner} {check}: no timed path at all")
                    else:
                        rows.append((mode, corner, check, group, None))
                        problems.append(f"{mode} {corner} {check} {group}: no path, so the groups match nothing")
                    continue
                rows.append((mode, corner, check, group, figure))
                if figure[0] < 0:
                    problems.append(f"{mode} {corner} {check} {group}: WNS {figure[0]:.1f} ps, "
                                    f"TNS {figure[1]:.1f} ps over {figure[2]} endpoints")
        if untimed[0]:
            problems.append(f"{mode} {corner}: {untimed[0]} endpoints untimed "
                            f"({Path(args.out) / f'{mode}_{corner}' / 'check_setup.txt'})")

    print(f"{'mode':6} {'corner':6} {'check':5} {'paths':13} {'WNS ps':>9} {'TNS ps':>11} {'failing':>8}")
    for mode, corner, check, group, figure in rows:
        if figure is None:
            print(f"{mode:6} {corner:6} {check:5} {group:13} {'none':>9}")
        else:
            print(f"{mode:6} {corner:6} {check:5} {group:13} {figure[0]:9.1f} {figure[1]:11.1f} {figure[2]:8d}")
    # Warnings change what is timed (an exception on a module's pin is dropped in a flat netlist), so
    # they are listed for a reader to judge
    for code, (count, example) in sorted(warnings.items()):
        print(f"  note: {count} sta warnings {code} over all sessions, for example: {example}")
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"FLAT TIMING FAIL: {len(problems)} problems")
        return 1
    print("FLAT TIMING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
