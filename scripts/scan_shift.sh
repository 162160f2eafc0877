#!/bin/bash
# Usage: scan_shift.sh fp_lane|syenite_fp OUT_DIR, with SCAN_LANE_NETLIST and, for the top, SCAN_TOP_NETLIST
# (a Verilog netlist, or a database that is written out as one)
set -euo pipefail

level=$1
out=$2
mkdir -p "$out"

fail() {
  echo "SCAN_SHIFT FAIL level=$level $*"
  exit 1
}

case $level in
  fp_lane) defines= ;;
  syenite_fp) defines=-DSCAN_TOP ;;
  *) fail "unknown level" ;;
esac

# NETLISTS
netlist() {
  local source=$1 name=$2
  [ -s "$source" ] || fail "no netlist $source"
  case $source in
    *.odb)
      echo 'read_db $::env(SCAN_DB); write_verilog $::env(SCAN_NETLIST)' > "$out/netlist.tcl"
      SCAN_DB=$source SCAN_NETLIST=$out/$name.v openroad -no_init -exit "$out/netlist.tcl" > "$out/$name.netlist.log" ||
        fail "cannot write $name from $source"
      ;;
    *.v) cp "$source" "$out/$name.v" ;;
    *) fail "$source is neither a database nor a netlist" ;;
  esac
}

netlist "${SCAN_LANE_NETLIST:?}" lane
flop_pattern='^\s*SDFHx[0-9]+_ASAP7_75t_\w+\s'
lane_flops=$(grep -cE "$flop_pattern" "$out/lane.v" || true)
designs=$out/lane.v
flops=$lane_flops
if [ "$level" = syenite_fp ]; then
  netlist "${SCAN_TOP_NETLIST:?}" top
  top_flops=$(grep -cE "$flop_pattern" "$out/top.v" || true)
  lanes=$(grep -cE '^\s*fp_lane\s' "$out/top.v" || true)
  [ "$lanes" = 8 ] || fail "the top's netlist instances $lanes lanes, not 8"
  designs="$designs $out/top.v"
  flops=$((8 * lane_flops + top_flops))
fi
[ "$lane_flops" -gt 0 ] || fail "the lane's netlist has no scan flops"

# CELL MODELS
# Kit cell models for each Vt, renamed at run time from the platform's RVT views. The kit's flop and clock
# gate models are primitives that update in the same region as the gates that derive clocks, so a flop
# behind a clock gate would see its upstream neighbour's new value. Those cells get behavioural models
# here instead, with nonblocking outputs, as a flop on silicon holds for its clock-to-output delay.
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
combinational=$(ls $cells/asap7sc7p5t_*.v | grep -v _SEQ_)
for vt in R L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" $combinational $cells/empty.v > "$out/cells_$vt.v"
  for drive in 1 2 3 4; do
    cat >> "$out/cells_$vt.v" <<EOF_MODEL
module SDFHx${drive}_ASAP7_75t_$vt (output reg QN, input D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
EOF_MODEL
  done
  # Every clock gate of the kit, since the top's tree copies its gates as ICGx5
  for drive in 1 2 2p67DC 3 4 4DC 5 5p33DC 6p67DC 8DC; do
    cat >> "$out/cells_$vt.v" <<EOF_MODEL
module ICGx${drive}_ASAP7_75t_$vt (output GCLK, input ENA, SE, CLK);
  reg open;
  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
EOF_MODEL
  done
done

# SIMULATION
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style $defines --top-module scan_shift_tb \
  -Mdir "$out/obj" "$out"/cells_*.v tests/four_state/fakeram_models.v $designs tests/scan_shift/scan_shift_tb.sv \
  > "$out/build.log" 2>&1 || fail "Verilator could not build the bench, see $out/build.log"
timeout 1800 "$out/obj/Vscan_shift_tb" +scan_flops=$flops > "$out/sim.log" 2>&1 || true

grep "^SCAN chain" "$out/sim.log" || true
grep "^SCAN_SHIFT" "$out/sim.log" || fail "the simulation ended without a verdict, see $out/sim.log"
grep -q "^SCAN_SHIFT PASS" "$out/sim.log"
