#!/usr/bin/env bash
# Builds the top testbench with Verilator and runs each of its runs; exits 1 if any run fails.
# Usage: tb/run.sh [+test=NAME ...]   (from anywhere; runs from the repository root)
# BENCH_RTL=DIR takes the RTL from a copy of rtl/ at DIR, BENCH_BUILD=DIR builds in DIR.
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
rtl_root=${BENCH_RTL:-rtl}
mkdir -p "$build"

# One build and run at a time in a build folder
exec 9> "$build/.lock"
flock 9

if [ ! -d "$rtl_root" ]; then
  echo "run.sh: no RTL folder $rtl_root"
  exit 1
fi

bench_files=(tb/fdeq_tb_reference.sv tb/fdeq_tb_state.sv tb/fdeq_tb_source.sv tb/fdeq_tb_neighbor.sv
             tb/fdeq_tb_monitor.sv tb/fdeq_tb_host.sv tb/fdeq_tb.sv)
runs=("+test=workload" "+test=dsp_reset" "+test=cfg_reset" "+test=snapshot" "+test=error_late"
      "+test=error_gap" "+test=taps" "+test=lane_gating" "+test=register_port" "+test=update_loop"
      "+test=update_loop_burst" "+test=pending_first")

# RTL list and runs from the design description once it exists; packages must come before their users
if [ -f designs/fdeq.json ]; then
  mapfile -t rtl_files < <(python3 -c '
import glob, json, sys
files = []
root = sys.argv[1]
for pattern in json.load(open("designs/fdeq.json"))["files"] + ["rtl/macros/*.sv"]:
    if pattern.startswith("rtl/"):
        pattern = root + pattern[3:]
    for name in sorted(glob.glob(pattern)):
        if name not in files:
            files.append(name)
print("\n".join(files))' "$rtl_root")
  mapfile -t listed < <(python3 -c '
import json
bench = json.load(open("designs/fdeq.json")).get("bench") or {}
print("\n".join(bench.get("plusargs") or []))')
  if [ "${#listed[@]}" -gt "${#runs[@]}" ]; then
    runs=("${listed[@]}")
  fi
else
  rtl_files=("$rtl_root/common/fdeq_pkg.sv")
  for file in "$rtl_root"/macros/*.sv "$rtl_root"/common/*.sv "$rtl_root"/lane/*.sv "$rtl_root"/top/*.sv; do
    [ "$file" != "$rtl_root/common/fdeq_pkg.sv" ] && rtl_files+=("$file")
  done
fi
if [ "$#" -gt 0 ]; then
  runs=("$@")
fi

# The simulator has no model of the kit's clock-gate cell; this one follows its Liberty function
cat > "$build/kit_cells.sv" <<'EOF_CELLS'
module ICGx2_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF_CELLS
if grep -q ICGx2_ASAP7_75t_R "${rtl_files[@]}"; then
  rtl_files+=("$build/kit_cells.sv")
fi

for file in "${rtl_files[@]}" "${bench_files[@]}" tests/cases/constraint_in.hex tests/cases/constraint_out.hex; do
  if [ ! -f "$file" ]; then
    echo "run.sh: missing $file"
    exit 1
  fi
done

# Build; assertions are named on, because older Verilator releases leave them out by default
if ! verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
     --top-module fdeq_tb -Mdir "$build/obj" -o fdeq_tb \
     "${rtl_files[@]}" "${bench_files[@]}" > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "run.sh: build failed (full log in $build/build.log)"
  exit 1
fi

# Runs
status=0
total_start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[^A-Za-z0-9_=,.-]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/fdeq_tb" $plusargs +period_ns=0.941 > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    status=1
  fi
  printf '%-28s %s  %6.2f s\n' "$name" "$verdict" "$seconds"
  if [ "$verdict" = FAIL ]; then
    grep -m 5 'BENCH FAIL\|%Error' "$log" | sed 's/^/    /'
  fi
  grep '^FIGURE' "$log" | sed 's/^/    /'
done
printf 'all runs %6.2f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $status
