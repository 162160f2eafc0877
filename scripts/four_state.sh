#!/bin/bash
# Four-state reset simulation in Icarus: usage four_state.sh OUT_DIR [RTL_DIR]
set -euo pipefail

out=${1:-build/four_state}
rtl=${2:-rtl}
mkdir -p "$out"

files=$(python3 -c "import json; print(' '.join(f.replace('rtl/', '$rtl/', 1) for f in json.load(open('design.json'))['files']))")

iverilog -g2012 -o "$out/sim.vvp" -s four_state_tb tests/four_state/*.v $files tests/four_state/four_state_tb.sv \
  2> "$out/compile.log" || { cat "$out/compile.log"; exit 1; }

timeout 600 vvp -n "$out/sim.vvp" > "$out/sim.log" || true
tail -n 3 "$out/sim.log"

# Only the closing PASS line counts, so a crash or time-out fails
grep -q "^FOUR-STATE PASS$" "$out/sim.log"
