#!/bin/bash
# Four-state reset simulation in Icarus: usage four_state.sh OUT_DIR [RTL_DIR]
set -euo pipefail

out=${1:-build/four_state}
rtl=${2:-rtl}
mkdir -p "$out"

files=$(python3 -c "import json; print(' '.join(f.replace('rtl/', '$rtl/', 1) for f in json.load(open('design.json'))['files']))")

iverilog -g2012 -o "$out/sim.vvp" -s four_state_tb tests/four_state/*.v $files tests/four_state/four_state_tb.sv \
  2> "$out/compile.log" || { cat "$out/compile.log"; exit 1; }

# Two runs: func, and scan capture with both resets acting directly (+test_mode). Only each run's closing
# PASS line counts, so a crash or time-out fails.
status=0
for run in func test_mode; do
  timeout 600 vvp -n "$out/sim.vvp" "+$run" > "$out/sim_$run.log" || true
  echo "$run:"
  tail -n 3 "$out/sim_$run.log"
  grep -q "^FOUR-STATE PASS$" "$out/sim_$run.log" || status=1
done
exit $status
