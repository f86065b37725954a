#!/usr/bin/env bash
# Four-state run of fdeq in Icarus Verilog; prints FOURSTATE PASS or FOURSTATE FAIL.
# Usage: tests/fourstate/run.sh [--replace rtl/FILE.sv=COPY.sv ...]
set -u
cd "$(dirname "$0")/../.."

build=build/fourstate
bench=tests/fourstate/fdeq_fourstate_tb.sv
cell=tests/fourstate/cells/ICGx2_ASAP7_75t_R.v
mkdir -p "$build"

verdict() {
  echo "FOURSTATE FAIL $1"
  exit 1
}

# Options
declare -A replace
while [ "$#" -gt 0 ]; do
  case "$1" in
    --replace)
      [ "$#" -ge 2 ] && [[ "$2" == *=* ]] || verdict "--replace needs ORIGINAL=COPY"
      replace["${2%%=*}"]="${2#*=}"
      shift 2
      ;;
    *)
      verdict "unknown option $1"
      ;;
  esac
done

for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || verdict "$tool not found"
done

# Icarus 12 accepts a different subset of the RTL, so an older one on the path must not stand in.
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
[ "${version:-0}" -ge 13 ] || verdict "iverilog is version ${version:-unknown}, 13 or later is needed"

# Sources
# The bench goes first so that its timescale also covers the RTL, which has none.
sources=("$bench" rtl/common/fdeq_pkg.sv)
for file in rtl/common/*.sv rtl/macros/*.sv rtl/lane/*.sv rtl/top/*.sv; do
  [ "$file" != rtl/common/fdeq_pkg.sv ] && sources+=("$file")
done
sources+=("$cell")

for original in "${!replace[@]}"; do
  found=0
  for i in "${!sources[@]}"; do
    if [ "${sources[$i]}" = "$original" ]; then
      sources[$i]=${replace[$original]}
      found=1
    fi
  done
  [ "$found" -eq 1 ] || verdict "--replace names $original, which is not a source"
  echo "replacing $original with ${replace[$original]}"
done

for file in "${sources[@]}"; do
  [ -f "$file" ] || verdict "missing $file"
done

# Build
if ! timeout 120 iverilog -g2012 -s fdeq_fourstate_tb -o "$build/fdeq_fourstate.vvp" "${sources[@]}" \
     > "$build/build.log" 2>&1; then
  grep -v 'sorry: constant selects in always_\* processes' "$build/build.log" | head -n 40
  verdict "iverilog could not build the bench (log in $build/build.log)"
fi

# Run
timeout 60 vvp -n "$build/fdeq_fourstate.vvp" > "$build/run.log" 2>&1
code=$?
grep -v '\$finish called' "$build/run.log" | tail -n 20
grep -q '^FOURSTATE FAIL' "$build/run.log" && exit 1
[ "$code" -ne 124 ] || verdict "time-out after 60 s"
[ "$code" -eq 0 ] || verdict "vvp exited with code $code"

# An assertion in the RTL reports with ERROR and does not stop the run.
if grep -q '^ERROR:' "$build/run.log"; then
  verdict "RTL assertion, $(grep -m 1 '^ERROR:' "$build/run.log")"
fi
grep -q '^FOURSTATE PASS$' "$build/run.log" || verdict "the run ended without a verdict"
