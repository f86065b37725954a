#!/usr/bin/env python3
"""Write a level's main sign-off figures into runs/signoff.csv from a run's report.json."""
import argparse
import csv
import json
import sys

FIGURES = ["bench_block_bins", "bench_eq_latency_cycles", "bench_symbols_per_kcycle",
           "bench_update_loop_cycles", "bench_xe_high_water", "cell_area_um2", "core_area_um2",
           "die_area_um2", "excepted_endpoints", "exceptions", "hold_slack_ns", "period_ns",
           "power_mw", "setup_slack_ns", "synth_cells", "timed_endpoints", "wire_length_um"]

parser = argparse.ArgumentParser()
parser.add_argument("level")
parser.add_argument("report")
parser.add_argument("--csv", default="runs/signoff.csv")
args = parser.parse_args()

with open(args.report) as handle:
    figures = json.load(handle)["figures"]
missing = [name for name in FIGURES if name not in figures]
if missing:
    sys.exit(f"record: {args.report} lacks {', '.join(missing)}")

with open(args.csv, newline="") as handle:
    rows = [row for row in csv.DictReader(handle) if row["name"] != args.level]
for name in FIGURES:
    value = figures[name]
    rows.append({"name": args.level, "figure": name,
                 "value": f"{value:.6g}" if isinstance(value, float) else str(value)})
rows.sort(key=lambda row: (row["name"], row["figure"]))

with open(args.csv, "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=["name", "figure", "value"], lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
