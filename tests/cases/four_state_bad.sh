#!/bin/bash
# The four-state check must fail when the lane result valid loses its reset (seen in func), and when the
# APB slave's pready loses its reset (seen only in the test-mode run, where presetn acts directly).
set -uo pipefail

out=build/four_state_bad
rm -rf "$out"
status=0

# plant CASE FILE PATTERN REPLACEMENT
plant() {
  local case=$1 file=$2 pattern=$3 replacement=$4
  mkdir -p "$out/$case"
  cp -r rtl "$out/$case/rtl"
  sed -i "s/$pattern/$replacement/" "$out/$case/rtl/$file"
  if cmp -s "rtl/$file" "$out/$case/rtl/$file"; then
    echo "four_state_bad: the planted fault $case did not apply"
    status=1
    return
  fi
  if scripts/four_state.sh "$out/$case/sim" "$out/$case/rtl"; then
    echo "four_state_bad: the check passed on $case"
    status=1
  else
    echo "four_state_bad: $case failed as expected"
  fi
}

plant unreset_res_valid fp_result_buffer.sv "      res_valid <= 1'b0;" "      res_valid <= res_valid;"
plant unreset_pready fp_top_apb.sv "      pready <= 1'b0;" "      ;"
exit $status
