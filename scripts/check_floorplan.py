#!/usr/bin/env python3
"""Holds a level's placed design and flow settings to its floorplan and scan targets."""

import argparse
import fnmatch
import json
import sys
import tomllib
from pathlib import Path

# Targets by level. Pin sides are by interface; the first pattern that matches a port decides.
TARGETS = {
    "fdeq_lane": {
        "utilization": 0.58,
        "utilization_tolerance": 0.01,
        "pin_sides": [
            ("held_*", "west"),
            ("acc_*", "west"),
            ("bin_out_*", "east"),
            ("err_in_*", "east"),
            ("*", "south"),
        ],
        # clock pin at the end of its edge nearest the trunk, as a fraction of the edge
        "clock_pin": ("dsp_clk", "west", 0.1),
        # each SRAM port faces its SRAM: settings key of the SRAM origin and the SRAM's height (um)
        "sram_ports": {"held_*": "held", "acc_*": "acc"},
        "sram_height": 28.0,
        "macros": {},
        "scan_chains": 2,
    },
    "fdeq": {
        "utilization": 0.52,
        "utilization_tolerance": 0.02,
        "pin_sides": [
            ("in_*", "west"),
            ("eq_*", "east"),
            ("err_*", "inner"),
            ("*", "south"),
        ],
        "clock_pin": None,
        "sram_ports": {},
        "sram_height": 0.0,
        # master pattern: (count, allowed orientations)
        # the lanes' cells count at the lane's own floorplan report
        "blocks": {"fdeq_lane": "build/fdeq_lane/reports/2_1_floorplan.floorplan.json"},
        "lane_chains": "build/fdeq_lane/reports/3_place.floorplan.json",
        "macros": {
            "fakeregfile_64x64": (18, {"MY"}),
            "fakeregfile_128x64": (1, {"R0", "MY"}),
            "fakeram_256x128": (1, {"R0", "MY"}),
            "fdeq_lane": (8, {"R0"}),
        },
        "scan_chains": 16,
    },
}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def layer_index(name):
    if name not in LAYER_ORDER:
        raise ValueError(f"unknown layer {name}")
    return LAYER_ORDER.index(name)


def load_json(path):
    if not path.is_file():
        raise FileNotFoundError(f"missing report {path}")
    with path.open() as handle:
        return json.load(handle)


def outline_area(floorplan):
    """Core area, of the outline polygon where the flow gives one"""
    points = floorplan.get("core_outline") or []
    if len(points) < 8:
        return floorplan["core_area_um2"]
    xs = [float(value) for value in points[0::2]]
    ys = [float(value) for value in points[1::2]]
    twice = sum(xs[i] * ys[(i + 1) % len(xs)] - xs[(i + 1) % len(xs)] * ys[i] for i in range(len(xs)))
    return abs(twice) / 2


def block_cell_area(floorplan, target):
    """Standard cells of the level, with every hardened block's cells counted at its own report"""
    area = floorplan["cell_area_um2"]
    for master, report_path in target.get("blocks", {}).items():
        block = load_json(Path(report_path))
        copies = [macro for macro in floorplan["macros"] if macro["master"] == master]
        area += len(copies) * block["cell_area_um2"]
    sram_area = sum((macro["box"][2] - macro["box"][0]) * (macro["box"][3] - macro["box"][1])
                    for macro in floorplan["macros"] if macro["master"] not in target.get("blocks", {}))
    return area + sram_area


def check_utilization(floorplan, target, problems):
    if target.get("blocks"):
        utilization = block_cell_area(floorplan, target) / outline_area(floorplan)
    else:
        utilization = floorplan["cell_area_um2"] / outline_area(floorplan)
    low = target["utilization"] - target["utilization_tolerance"]
    high = target["utilization"] + target["utilization_tolerance"]
    if not low <= utilization <= high:
        problems.append(f"starting utilization {utilization:.3f} outside {low:.2f} to {high:.2f}")
    if abs(floorplan["settings"]["core_utilization"] - target["utilization"]) > 1e-6:
        problems.append(f"flow settings ask for utilization {floorplan['settings']['core_utilization']}")
    return utilization


def expected_side(name, target):
    for pattern, side in target["pin_sides"]:
        if fnmatch.fnmatchcase(name, pattern):
            return side
    return None


def check_pins(placed, target, limits, problems):
    die = placed["die"]
    top_layer = layer_index(limits["routing"]["top_layer"])
    supply_layer = limits["routing"]["top_supply_layer"]
    signals = [pin for pin in placed["pins"] if pin["signal"] not in ("POWER", "GROUND")]
    supplies = [pin for pin in placed["pins"] if pin["signal"] in ("POWER", "GROUND")]
    if not signals:
        problems.append("no signal pins in the report")
    for pin in signals:
        name = pin["name"]
        if pin["status"] not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            problems.append(f"pin {name} is {pin['status']}")
        side = expected_side(name, target)
        if pin["edge"] != side:
            problems.append(f"pin {name} on the {pin['edge']} edge, expected {side}")
        if layer_index(pin["layer"]) > top_layer:
            problems.append(f"pin {name} on {pin['layer']}, above {limits['routing']['top_layer']}")
    if not supplies:
        problems.append("no supply pins")
    for pin in supplies:
        if pin["layer"] != supply_layer:
            problems.append(f"supply pin {pin['name']} on {pin['layer']}, expected {supply_layer}")

    if target["clock_pin"]:
        port, end, fraction = target["clock_pin"]
        boxes = [pin["box"] for pin in signals if pin["name"] == port]
        width = die[2] - die[0]
        for box in boxes:
            position = (box[0] + box[2]) / 2 - die[0]
            if end == "west" and position > fraction * width:
                problems.append(f"{port} at {position:.1f} um, not within {fraction:.0%} of the west end")
            if end == "east" and width - position > fraction * width:
                problems.append(f"{port} at {position:.1f} um, not within {fraction:.0%} of the east end")
        if not boxes:
            problems.append(f"no pin for {port}")

    origins = placed["settings"].get("sram_origins", {})
    for pattern, sram in target["sram_ports"].items():
        if sram not in origins:
            problems.append(f"flow settings give no origin for the {sram} SRAM")
            continue
        low = origins[sram]
        high = low + target["sram_height"]
        for pin in signals:
            if fnmatch.fnmatchcase(pin["name"], pattern):
                centre = (pin["box"][1] + pin["box"][3]) / 2
                if not low <= centre <= high:
                    problems.append(f"pin {pin['name']} at y {centre:.3f} does not face the {sram} SRAM")


def check_macros(placed, target, problems):
    found = {}
    for macro in placed["macros"]:
        found.setdefault(macro["master"], []).append(macro)
        if macro["status"] not in ("PLACED", "FIRM", "LOCKED"):
            problems.append(f"macro {macro['name']} is {macro['status']}")
    for master in found:
        if master not in target["macros"]:
            problems.append(f"{len(found[master])} unexpected macros of {master}")
    for master, (count, orients) in target["macros"].items():
        macros = found.get(master, [])
        if len(macros) != count:
            problems.append(f"{len(macros)} macros of {master}, expected {count}")
        for macro in macros:
            if macro["orient"] not in orients:
                problems.append(f"macro {macro['name']} is {macro['orient']}, expected {sorted(orients)}")

    # keep-outs: no standard cell inside a macro's halo
    halos = {macro["name"]: macro["halo"] for macro in placed["macros"]}
    for entry in placed["macro_clearances"]:
        halo = halos.get(entry["name"])
        if halo is None:
            continue
        needed = min(halo)
        if entry["clearance"] + 1e-6 < needed:
            problems.append(f"a cell lies {entry['clearance']} um from {entry['name']}, inside its {needed} um halo")


def check_layers(placed, limits, problems):
    settings = placed["settings"]
    top_layer = limits["routing"]["top_layer"]
    for key in ("signal_layers", "clock_layers"):
        upper = settings[key].split("-")[-1]
        if layer_index(upper) > layer_index(top_layer):
            problems.append(f"flow {key} {settings[key]} go above {top_layer}")
    if settings["supply_pin_layer"] != limits["routing"]["top_supply_layer"]:
        problems.append(f"flow supply pins on {settings['supply_pin_layer']}, "
                        f"limits ask {limits['routing']['top_supply_layer']}")


def check_chains(placed, target, problems):
    chains = placed["chains"]
    counts = placed["counts"]
    if placed["settings"]["scan_chains"] != target["scan_chains"]:
        problems.append(f"flow settings ask for {placed['settings']['scan_chains']} chains")
    if len(chains) != target["scan_chains"]:
        problems.append(f"{len(chains)} chains traced, expected {target['scan_chains']}")
    if counts.get("flop", 0):
        problems.append(f"{counts['flop']} flops are not scan flops")
    seen = set()
    for chain in chains:
        index = chain["index"]
        if chain["error"]:
            problems.append(f"chain {index}: {chain['error']}")
        if chain["end"] != f"scan_out[{index}]":
            problems.append(f"chain {index} ends on '{chain['end']}', expected scan_out[{index}]")
        for flop in chain["flops"]:
            if flop in seen:
                problems.append(f"flop {flop} is on two chains")
            seen.add(flop)
    if len(seen) != counts.get("scan_flop", 0):
        problems.append(f"{len(seen)} of {counts.get('scan_flop', 0)} scan flops are on a chain")
    lengths = [chain["length"] for chain in chains]
    if target.get("lane_chains"):
        check_lane_hops(chains, problems, target["lane_chains"])
        return lengths
    if lengths and max(lengths) - min(lengths) > 1 + 0.01 * sum(lengths) / len(lengths):
        problems.append(f"chain lengths {lengths} are not balanced")
    return lengths


def check_lane_hops(chains, problems, lane_report):
    """Top chain k runs through chain k mod 2 of lane k/2, behind a lockup latch, and the chains are
    balanced with the lane's part counted"""
    lane_lengths = [chain["length"] for chain in load_json(Path(lane_report))["chains"]]
    totals = [chain["length"] + lane_lengths[chain["index"] % 2] for chain in chains]
    if max(totals) - min(totals) > 1 + 0.01 * sum(totals) / len(totals):
        problems.append(f"chain lengths with the lane's {totals} are not balanced")
    for chain in chains:
        index = chain["index"]
        hops = chain.get("hops", [])
        lanes = [hop for hop in hops if hop["kind"] == "block"]
        if len(lanes) != 1:
            problems.append(f"chain {index} passes {len(lanes)} lanes, expected 1")
            continue
        lane = lanes[0]
        if lane["name"] != f"u_lane{index // 2}" or lane["chain"] != index % 2:
            problems.append(f"chain {index} passes {lane['name']} chain {lane['chain']}, "
                            f"expected u_lane{index // 2} chain {index % 2}")
        position = hops.index(lane)
        if position == 0 or hops[position - 1]["kind"] != "latch" or hops[position - 1]["after"] != lane["after"]:
            problems.append(f"chain {index} enters {lane['name']} without a lockup latch")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--placed", type=Path, help="placement report (default: the level's 3_place report)")
    parser.add_argument("--floorplan", type=Path, help="floorplan report (default: the level's 2_1_floorplan report)")
    args = parser.parse_args()

    reports = Path("build") / args.level / "reports"
    placed_path = args.placed or reports / "3_place.floorplan.json"
    floorplan_path = args.floorplan or reports / "2_1_floorplan.floorplan.json"
    target = TARGETS[args.level]
    with open(f"signoff/{args.level}.limits.toml", "rb") as handle:
        limits = tomllib.load(handle)

    problems = []
    try:
        floorplan = load_json(floorplan_path)
        placed = load_json(placed_path)
        for report, path in ((floorplan, floorplan_path), (placed, placed_path)):
            if report.get("level") != args.level:
                problems.append(f"{path} is a report of {report.get('level')}")
        utilization = check_utilization(floorplan, target, problems)
        check_pins(placed, target, limits, problems)
        check_macros(placed, target, problems)
        check_layers(placed, limits, problems)
        lengths = check_chains(placed, target, problems)
    except (OSError, KeyError, ValueError, TypeError) as error:
        print(f"FLOORPLAN CHECK FAIL: {error!r}")
        return 1

    counts = placed["counts"]
    slvt = counts.get("vt_SL", 0) / max(counts.get("cells", 1), 1)
    print(f"{args.level}: starting utilization {utilization:.3f}, placed "
          f"{placed['cell_area_um2'] / placed['core_area_um2']:.3f}, {counts.get('cells', 0)} cells "
          f"({slvt:.1%} SLVT), chains {lengths}")
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"FLOORPLAN CHECK FAIL: {len(problems)} problems")
        return 1
    print("FLOORPLAN CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
