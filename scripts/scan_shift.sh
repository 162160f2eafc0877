#!/bin/bash
# Scan shift flush of a placed lane: usage scan_shift.sh LANE_ODB OUT_DIR
set -euo pipefail

odb=$1
out=$2
mkdir -p "$out"

# Kit cell models for each Vt, renamed at run time from the platform's RVT views
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
cat $cells/asap7sc7p5t_*.v $cells/empty.v > "$out/cells_R.v"
for vt in L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" $cells/asap7sc7p5t_*.v $cells/empty.v > "$out/cells_$vt.v"
done

echo 'read_db $::env(SCAN_DB); write_verilog $::env(SCAN_NETLIST)' > "$out/netlist.tcl"
SCAN_DB=$odb SCAN_NETLIST=$out/lane.v openroad -no_init -exit "$out/netlist.tcl" > "$out/netlist.log"

verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb -Mdir "$out/obj" \
  "$out"/cells_*.v tests/four_state/fakeram_models.v "$out/lane.v" tests/scan_shift/scan_shift_tb.sv > "$out/build.log"
timeout 600 "$out/obj/Vscan_shift_tb" > "$out/sim.log" || true
grep "^SCAN" "$out/sim.log"
grep -q "^SCAN PASS$" "$out/sim.log"
