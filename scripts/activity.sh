#!/bin/bash
set -euo pipefail

step=$1

# BUILD
# The bench is built as sign-off builds it, with its random initial values, and with a main of its own
# that traces the window given on the command line.
if [ "$step" = build ]; then
  obj=$2
  mkdir -p "$obj"
  files=$(python3 - <<'PYTHON'
import json
import tomllib

design = json.load(open("design.json"))
config = tomllib.load(open("signoff/syenite_fp.toml", "rb"))
models = [path for macro in config["macro"] for path in macro.get("model", [])]
sources = design["files"] + design["bench"]["files"]
packages = [path for path in sources if path.endswith("_pkg.sv")]
others = [path for path in sources if not path.endswith("_pkg.sv")]
print(" ".join(packages + models + ["tests/four_state/icg_model.v"] + others))
PYTHON
)
  verilator --cc --exe --build -j 2 --timing --trace --no-trace-params --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --Mdir "$obj" --prefix Vbench --top-module syenite_fp_tb -o bench \
    -Irtl -Itb $files "$PWD/scripts/activity_main.cpp" > "$obj/build.log" 2>&1 \
    || { tail -n 20 "$obj/build.log"; exit 1; }
  exit 0
fi

# RUNS
# The workload and the names of its window's FIGURE lines are sign-off's. The first run finds the window
# and the second traces it, and both must print the same figures.
bench=$2
out=$3
mkdir -p "$out"
rm -f "$out/window.vcd" "$out/power_virus.saif" "$out/units.json"
read -r plusargs from_name to_name < <(python3 - <<'PYTHON'
import tomllib

power = tomllib.load(open("signoff/syenite_fp.toml", "rb"))["power"]
plusargs = " ".join("+" + word.lstrip("+") for word in power["workload"].split())
print(plusargs, power["from_ns"], power["to_ns"])
PYTHON
)
plusargs=${ACTIVITY_PLUSARGS:-$plusargs}
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
run="$bench +verilator+seed+1 $plusargs +period_ns=$period"

$run > "$out/bench.log" 2>&1 || true
figure() { sed -n "s/^FIGURE $1 //p" "$2" | tail -n 1; }
from=$(figure "$from_name" "$out/bench.log")
to=$(figure "$to_name" "$out/bench.log")
if [ -z "$from" ] || [ -z "$to" ] || ! grep -q '^BENCH PASS$' "$out/bench.log"; then
  echo "ACTIVITY FAIL run=$plusargs: no passing run with FIGURE $from_name and FIGURE $to_name"
  exit 1
fi

# The window's figures suit the routed netlist that sign-off simulates, where a register toggles a clock tree's
# latency (about 840 ps) after its edge. In the RTL it toggles on the edge, so the RTL's window is one period
# earlier, and the trace begins a period before that.
read -r rtl_from rtl_to trace_from < <(python3 -c "print($from - $period, $to - $period, $from - 2 * $period)")
$run +activity_vcd="$out/window.vcd" +activity_from_ns="$trace_from" +activity_to_ns="$rtl_to" > "$out/trace.log" 2>&1 || true
if ! diff <(grep '^FIGURE' "$out/bench.log") <(grep '^FIGURE' "$out/trace.log") > /dev/null \
  || ! grep -q '^BENCH PASS$' "$out/trace.log"; then
  echo "ACTIVITY FAIL run=$plusargs: the traced run differs from the first"
  exit 1
fi

# SAIF
python3 scripts/activity_saif.py --vcd "$out/window.vcd" --from-ns "$rtl_from" --to-ns "$rtl_to" --period-ns "$period" \
  --scope syenite_fp_tb.dut --saif "$out/power_virus.saif" --units "$out/units.json"
echo "ACTIVITY PASS window_ns=$from..$to saif=$out/power_virus.saif"
