#!/usr/bin/env python3
"""Copy of a netlist with one scan chain broken, for the scan shift script to fail on."""

import argparse
import re
import sys
from pathlib import Path

MASTERS = {"cut": r"SDF\w+", "enable": r"SDF\w+", "lockup": r"DLL\w+"}
PINS = {"cut": ("SI", "1'b0"), "enable": ("SE", "1'b0"), "lockup": ("CLK", "dsp_clk")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=sorted(MASTERS),
                        help="cut ties the scan input of one scan flop low, which the chain trace must catch. "
                        "enable ties its scan enable low, so that only the simulation can catch it. lockup "
                        "clocks one lockup latch from the dsp_clk port, which only the lockup check catches.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--instance", help="scan flop or latch to break (default: the middle one in the file)")
    options = parser.parse_args()

    text = options.netlist.read_text()
    pattern = re.compile(rf"(\b{MASTERS[options.mode]}_ASAP7_75t_\w+\s+)(\\\S+|\w+)(\s*\()(.*?)(\)\s*;)", re.S)
    cells = list(pattern.finditer(text))
    if not cells:
        sys.exit(f"{options.netlist} has no cell to break for {options.mode}")
    if options.instance:
        chosen = [cell for cell in cells if cell.group(2).lstrip("\\") == options.instance.lstrip("\\")]
        if len(chosen) != 1:
            sys.exit(f"{options.instance} is no cell to break for {options.mode} in {options.netlist}")
        cell = chosen[0]
    else:
        cell = cells[len(cells) // 2]

    pin, net = PINS[options.mode]
    pins, count = re.subn(rf"\.{pin}\s*\([^()]*\)", f".{pin}({net})", cell.group(4))
    if count != 1:
        sys.exit(f"{cell.group(2)} has no {pin} connection")
    options.output.parent.mkdir(parents=True, exist_ok=True)
    options.output.write_text(text[:cell.start(4)] + pins + text[cell.end(4):])
    print(f"{options.output}: {pin} of {cell.group(2)} on {net}")


if __name__ == "__main__":
    main()
