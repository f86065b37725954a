#!/usr/bin/env bash
# Proves that the lane read-out's word counter is 0 whenever no stream runs, then shows the proof
# failing on a copy whose stream ends one word early. Exits 1 unless both come out as expected.
set -u
cd "$(dirname "$0")"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# The job file with absolute paths and the read-out file given
job() {
  sed "s#^\.\./\.\./#$(pwd)/../../#; s#^readout_word_check.sv#$(pwd)/readout_word_check.sv#; s#^RTL_FILE#$1#" readout_word.sby
}

# Proof on the RTL
job "$(pwd)/../../rtl/lane/fdeq_lane_readout.sv" > "$work/good.sby"
if ! sby -f -d "$work/good" "$work/good.sby" > "$work/good.log" 2>&1 || ! grep -q "DONE (PASS" "$work/good.log"; then
  tail -n 5 "$work/good.log"
  echo "FORMAL FAIL: the read-out word invariant is not proved"
  exit 1
fi

# Bad input: the stream ends after 31 words
sed "s/streaming <= word != WORD_BITS'(WORDS - 1);/streaming <= word != WORD_BITS'(WORDS - 2);/" \
  ../../rtl/lane/fdeq_lane_readout.sv > "$work/fdeq_lane_readout.sv"
if ! grep -q "WORDS - 2" "$work/fdeq_lane_readout.sv"; then
  echo "FORMAL FAIL: the bad input was not planted"
  exit 1
fi
job "$work/fdeq_lane_readout.sv" > "$work/bad.sby"
sby -f -d "$work/bad" "$work/bad.sby" > "$work/bad.log" 2>&1
if ! grep -q "DONE (FAIL" "$work/bad.log"; then
  tail -n 5 "$work/bad.log"
  echo "FORMAL FAIL: the bad input was not refuted"
  exit 1
fi
echo "FORMAL PASS: word is 0 whenever no stream runs; the bad input fails"
