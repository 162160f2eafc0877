#!/bin/bash
# The four-state check must fail when the lane result valid loses its reset.
set -uo pipefail

out=build/four_state_bad
rm -rf "$out"
mkdir -p "$out"
cp -r rtl "$out/rtl"
sed -i "s/      res_valid <= 1'b0;/      res_valid <= res_valid;/" "$out/rtl/fp_result_buffer.sv"
if cmp -s rtl/fp_result_buffer.sv "$out/rtl/fp_result_buffer.sv"; then
  echo "four_state_bad: the planted fault did not apply"
  exit 1
fi

if scripts/four_state.sh "$out/sim" "$out/rtl"; then
  echo "four_state_bad: the check passed on a design with an unreset valid"
  exit 1
fi
echo "four_state_bad: failed as expected"
