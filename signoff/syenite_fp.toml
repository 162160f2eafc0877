include = "signoff/syenite_fp.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "fp_lane"
lef = "build/flow/results/asap7/fp_lane/base/fp_lane.lef"
gds = "build/flow/results/asap7/fp_lane/eco/6_final.gds"
lib = { slow = "build/flow/results/asap7/fp_lane/base/fp_lane_slow.lib", typical = "build/flow/results/asap7/fp_lane/base/fp_lane_typical.lib", fast = "build/flow/results/asap7/fp_lane/base/fp_lane_fast.lib" }

# A partial run can judge another database: signoff run ... -D odb=X.odb -D gds=X.gds
[vars]
odb = "build/flow/results/asap7/syenite_fp/eco/6_final.odb"
gds = "build/flow/results/asap7/syenite_fp/eco/6_final.gds"

[files]
synth = "build/flow/results/asap7/syenite_fp/base/1_2_yosys.v"
odb = "$odb"
gds = "$gds"

[[mode]]
name = "func"
sdc = ["constraints/syenite_fp.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/syenite_fp.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/syenite_fp.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/syenite_fp.sdc"]

[[timing.clock]]
name = ["scan_clk"]
modes = ["scan_capture"]
period_ns = 10.0                   # capture runs at the shift clock, on both clock roots
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["*"]
modes = ["scan_capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a mux-D scan flop and stitches the top's own chains by placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "mbist"]
reason = "asynchronous resets, each synchronized by two flops in every domain that it clears"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["scan_shift", "scan_capture"]
reason = "in the test modes the tester drives both resets in step with scan_clk, which clocks both roots"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_core_regs.acknowledge"]
reason = "the two levels of the register handshake between pclk and clk, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_data", "u_apb.request_index", "u_apb.request_write"]
reason = "held by the APB side from before the request rises until the acknowledge is seen, and read by the core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.response_data"]
to = ["u_apb.prdata"]
reason = "held by the core side while the acknowledge is high, and taken by the APB side only on the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func", "mbist"]
reason = "scan data is read only while scan_en is high, and in these modes scan_en holds every lane's scan muxes on their functional inputs"

[[crossing]]
scheme = "static"
from = ["test_mode", "mbist_mode"]
reason = "mode selects, changed only while both resets are asserted"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-aligned, so the byte offset of the APB address is ignored"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]",
  "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
  "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
  "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "every writable core register is 8 bits wide, so a write takes bits 7:0 only"

[[allow]]
what = "unread_input"
names = ["tile_addr[12]"]
reason = "bit 12 of the tile address is reserved and ignored"

[power]
mode = "func"
workload = "test=workload"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
# Power sources: written by 'make top-bumps' (scripts/top_bumps.tcl) from the floorplan's M9 straps.
sources.VDD = [
  ["M9", 33.078, 11.400], ["M9", 33.078, 15.400], ["M9", 33.078, 19.400], ["M9", 33.078, 23.400], ["M9", 26.828, 11.400], ["M9", 26.828, 15.400], ["M9", 26.828, 19.400], ["M9", 26.828, 23.400],
  ["M9", 33.078, 111.400], ["M9", 33.078, 115.400], ["M9", 33.078, 119.400], ["M9", 33.078, 123.400], ["M9", 26.828, 111.400], ["M9", 26.828, 115.400], ["M9", 26.828, 119.400], ["M9", 26.828, 123.400],
  ["M9", 33.078, 211.400], ["M9", 33.078, 215.400], ["M9", 33.078, 219.400], ["M9", 33.078, 223.400], ["M9", 26.828, 211.400], ["M9", 26.828, 215.400], ["M9", 26.828, 219.400], ["M9", 26.828, 223.400],
  ["M9", 33.078, 311.400], ["M9", 33.078, 315.400], ["M9", 33.078, 319.400], ["M9", 33.078, 323.400], ["M9", 26.828, 311.400], ["M9", 26.828, 315.400], ["M9", 26.828, 319.400], ["M9", 26.828, 323.400],
  ["M9", 83.078, 61.400], ["M9", 83.078, 65.400], ["M9", 83.078, 69.400], ["M9", 83.078, 73.400], ["M9", 76.828, 61.400], ["M9", 76.828, 65.400], ["M9", 76.828, 69.400], ["M9", 76.828, 73.400],
  ["M9", 83.078, 161.400], ["M9", 83.078, 165.400], ["M9", 83.078, 169.400], ["M9", 83.078, 173.400], ["M9", 76.828, 161.400], ["M9", 76.828, 165.400], ["M9", 76.828, 169.400], ["M9", 76.828, 173.400],
  ["M9", 83.078, 261.400], ["M9", 83.078, 265.400], ["M9", 83.078, 269.400], ["M9", 83.078, 273.400], ["M9", 76.828, 261.400], ["M9", 76.828, 265.400], ["M9", 76.828, 269.400], ["M9", 76.828, 273.400],
  ["M9", 133.078, 11.400], ["M9", 133.078, 15.400], ["M9", 133.078, 19.400], ["M9", 133.078, 23.400], ["M9", 126.828, 11.400], ["M9", 126.828, 15.400], ["M9", 126.828, 19.400], ["M9", 126.828, 23.400],
  ["M9", 133.078, 111.400], ["M9", 133.078, 115.400], ["M9", 133.078, 119.400], ["M9", 133.078, 123.400], ["M9", 126.828, 111.400], ["M9", 126.828, 115.400], ["M9", 126.828, 119.400], ["M9", 126.828, 123.400],
  ["M9", 133.078, 211.400], ["M9", 133.078, 215.400], ["M9", 133.078, 219.400], ["M9", 133.078, 223.400], ["M9", 126.828, 211.400], ["M9", 126.828, 215.400], ["M9", 126.828, 219.400], ["M9", 126.828, 223.400],
  ["M9", 133.078, 311.400], ["M9", 133.078, 315.400], ["M9", 133.078, 319.400], ["M9", 133.078, 323.400], ["M9", 126.828, 311.400], ["M9", 126.828, 315.400], ["M9", 126.828, 319.400], ["M9", 126.828, 323.400],
  ["M9", 183.078, 61.400], ["M9", 183.078, 65.400], ["M9", 183.078, 69.400], ["M9", 183.078, 73.400], ["M9", 176.828, 61.400], ["M9", 176.828, 65.400], ["M9", 176.828, 69.400], ["M9", 176.828, 73.400],
  ["M9", 183.078, 161.400], ["M9", 183.078, 165.400], ["M9", 183.078, 169.400], ["M9", 183.078, 173.400], ["M9", 176.828, 161.400], ["M9", 176.828, 165.400], ["M9", 176.828, 169.400], ["M9", 176.828, 173.400],
  ["M9", 183.078, 261.400], ["M9", 183.078, 265.400], ["M9", 183.078, 269.400], ["M9", 183.078, 273.400], ["M9", 176.828, 261.400], ["M9", 176.828, 265.400], ["M9", 176.828, 269.400], ["M9", 176.828, 273.400],
  ["M9", 233.078, 11.400], ["M9", 233.078, 15.400], ["M9", 233.078, 19.400], ["M9", 233.078, 23.400], ["M9", 226.828, 11.400], ["M9", 226.828, 15.400], ["M9", 226.828, 19.400], ["M9", 226.828, 23.400],
  ["M9", 233.078, 111.400], ["M9", 233.078, 115.400], ["M9", 233.078, 119.400], ["M9", 233.078, 123.400], ["M9", 226.828, 111.400], ["M9", 226.828, 115.400], ["M9", 226.828, 119.400], ["M9", 226.828, 123.400],
  ["M9", 233.078, 211.400], ["M9", 233.078, 215.400], ["M9", 233.078, 219.400], ["M9", 233.078, 223.400], ["M9", 226.828, 211.400], ["M9", 226.828, 215.400], ["M9", 226.828, 219.400], ["M9", 226.828, 223.400],
  ["M9", 233.078, 311.400], ["M9", 233.078, 315.400], ["M9", 233.078, 319.400], ["M9", 233.078, 323.400], ["M9", 226.828, 311.400], ["M9", 226.828, 315.400], ["M9", 226.828, 319.400], ["M9", 226.828, 323.400],
  ["M9", 283.078, 61.400], ["M9", 283.078, 65.400], ["M9", 283.078, 69.400], ["M9", 283.078, 73.400], ["M9", 276.828, 61.400], ["M9", 276.828, 65.400], ["M9", 276.828, 69.400], ["M9", 276.828, 73.400],
  ["M9", 283.078, 161.400], ["M9", 283.078, 165.400], ["M9", 283.078, 169.400], ["M9", 283.078, 173.400], ["M9", 276.828, 161.400], ["M9", 276.828, 165.400], ["M9", 276.828, 169.400], ["M9", 276.828, 173.400],
  ["M9", 283.078, 261.400], ["M9", 283.078, 265.400], ["M9", 283.078, 269.400], ["M9", 283.078, 273.400], ["M9", 276.828, 261.400], ["M9", 276.828, 265.400], ["M9", 276.828, 269.400], ["M9", 276.828, 273.400],
  ["M9", 333.078, 11.400], ["M9", 333.078, 15.400], ["M9", 333.078, 19.400], ["M9", 333.078, 23.400], ["M9", 326.828, 11.400], ["M9", 326.828, 15.400], ["M9", 326.828, 19.400], ["M9", 326.828, 23.400],
  ["M9", 333.078, 111.400], ["M9", 333.078, 115.400], ["M9", 333.078, 119.400], ["M9", 333.078, 123.400], ["M9", 326.828, 111.400], ["M9", 326.828, 115.400], ["M9", 326.828, 119.400], ["M9", 326.828, 123.400],
  ["M9", 333.078, 211.400], ["M9", 333.078, 215.400], ["M9", 333.078, 219.400], ["M9", 333.078, 223.400], ["M9", 326.828, 211.400], ["M9", 326.828, 215.400], ["M9", 326.828, 219.400], ["M9", 326.828, 223.400],
  ["M9", 333.078, 311.400], ["M9", 333.078, 315.400], ["M9", 333.078, 319.400], ["M9", 333.078, 323.400], ["M9", 326.828, 311.400], ["M9", 326.828, 315.400], ["M9", 326.828, 319.400], ["M9", 326.828, 323.400],
  ["M9", 383.078, 61.400], ["M9", 383.078, 65.400], ["M9", 383.078, 69.400], ["M9", 383.078, 73.400], ["M9", 376.828, 61.400], ["M9", 376.828, 65.400], ["M9", 376.828, 69.400], ["M9", 376.828, 73.400],
  ["M9", 383.078, 161.400], ["M9", 383.078, 165.400], ["M9", 383.078, 169.400], ["M9", 383.078, 173.400], ["M9", 376.828, 161.400], ["M9", 376.828, 165.400], ["M9", 376.828, 169.400], ["M9", 376.828, 173.400],
  ["M9", 383.078, 261.400], ["M9", 383.078, 265.400], ["M9", 383.078, 269.400], ["M9", 383.078, 273.400], ["M9", 376.828, 261.400], ["M9", 376.828, 265.400], ["M9", 376.828, 269.400], ["M9", 376.828, 273.400],
  ["M9", 433.078, 11.400], ["M9", 433.078, 15.400], ["M9", 433.078, 19.400], ["M9", 433.078, 23.400], ["M9", 426.828, 11.400], ["M9", 426.828, 15.400], ["M9", 426.828, 19.400], ["M9", 426.828, 23.400],
  ["M9", 433.078, 111.400], ["M9", 433.078, 115.400], ["M9", 433.078, 119.400], ["M9", 433.078, 123.400], ["M9", 426.828, 111.400], ["M9", 426.828, 115.400], ["M9", 426.828, 119.400], ["M9", 426.828, 123.400],
  ["M9", 433.078, 211.400], ["M9", 433.078, 215.400], ["M9", 433.078, 219.400], ["M9", 433.078, 223.400], ["M9", 426.828, 211.400], ["M9", 426.828, 215.400], ["M9", 426.828, 219.400], ["M9", 426.828, 223.400],
  ["M9", 433.078, 311.400], ["M9", 433.078, 315.400], ["M9", 433.078, 319.400], ["M9", 433.078, 323.400], ["M9", 426.828, 311.400], ["M9", 426.828, 315.400], ["M9", 426.828, 319.400], ["M9", 426.828, 323.400],
  ["M9", 483.078, 61.400], ["M9", 483.078, 65.400], ["M9", 483.078, 69.400], ["M9", 483.078, 73.400], ["M9", 476.828, 61.400], ["M9", 476.828, 65.400], ["M9", 476.828, 69.400], ["M9", 476.828, 73.400],
  ["M9", 483.078, 161.400], ["M9", 483.078, 165.400], ["M9", 483.078, 169.400], ["M9", 483.078, 173.400], ["M9", 476.828, 161.400], ["M9", 476.828, 165.400], ["M9", 476.828, 169.400], ["M9", 476.828, 173.400],
  ["M9", 483.078, 261.400], ["M9", 483.078, 265.400], ["M9", 483.078, 269.400], ["M9", 483.078, 273.400], ["M9", 476.828, 261.400], ["M9", 476.828, 265.400], ["M9", 476.828, 269.400], ["M9", 476.828, 273.400],
  ["M9", 533.078, 11.400], ["M9", 533.078, 15.400], ["M9", 533.078, 19.400], ["M9", 533.078, 23.400], ["M9", 526.828, 11.400], ["M9", 526.828, 15.400], ["M9", 526.828, 19.400], ["M9", 526.828, 23.400],
  ["M9", 533.078, 111.400], ["M9", 533.078, 115.400], ["M9", 533.078, 119.400], ["M9", 533.078, 123.400], ["M9", 526.828, 111.400], ["M9", 526.828, 115.400], ["M9", 526.828, 119.400], ["M9", 526.828, 123.400],
  ["M9", 533.078, 211.400], ["M9", 533.078, 215.400], ["M9", 533.078, 219.400], ["M9", 533.078, 223.400], ["M9", 526.828, 211.400], ["M9", 526.828, 215.400], ["M9", 526.828, 219.400], ["M9", 526.828, 223.400],
  ["M9", 533.078, 311.400], ["M9", 533.078, 315.400], ["M9", 533.078, 319.400], ["M9", 533.078, 323.400], ["M9", 526.828, 311.400], ["M9", 526.828, 315.400], ["M9", 526.828, 319.400], ["M9", 526.828, 323.400],
  ["M9", 583.078, 61.400], ["M9", 583.078, 65.400], ["M9", 583.078, 69.400], ["M9", 583.078, 73.400], ["M9", 576.828, 61.400], ["M9", 576.828, 65.400], ["M9", 576.828, 69.400], ["M9", 576.828, 73.400],
  ["M9", 583.078, 161.400], ["M9", 583.078, 165.400], ["M9", 583.078, 169.400], ["M9", 583.078, 173.400], ["M9", 576.828, 161.400], ["M9", 576.828, 165.400], ["M9", 576.828, 169.400], ["M9", 576.828, 173.400],
  ["M9", 583.078, 261.400], ["M9", 583.078, 265.400], ["M9", 583.078, 269.400], ["M9", 583.078, 273.400], ["M9", 576.828, 261.400], ["M9", 576.828, 265.400], ["M9", 576.828, 269.400], ["M9", 576.828, 273.400],
  ["M9", 633.078, 11.400], ["M9", 633.078, 15.400], ["M9", 633.078, 19.400], ["M9", 633.078, 23.400], ["M9", 626.828, 11.400], ["M9", 626.828, 15.400], ["M9", 626.828, 19.400], ["M9", 626.828, 23.400],
  ["M9", 633.078, 111.400], ["M9", 633.078, 115.400], ["M9", 633.078, 119.400], ["M9", 633.078, 123.400], ["M9", 626.828, 111.400], ["M9", 626.828, 115.400], ["M9", 626.828, 119.400], ["M9", 626.828, 123.400],
  ["M9", 633.078, 211.400], ["M9", 633.078, 215.400], ["M9", 633.078, 219.400], ["M9", 633.078, 223.400], ["M9", 626.828, 211.400], ["M9", 626.828, 215.400], ["M9", 626.828, 219.400], ["M9", 626.828, 223.400],
  ["M9", 633.078, 311.400], ["M9", 633.078, 315.400], ["M9", 633.078, 319.400], ["M9", 633.078, 323.400], ["M9", 626.828, 311.400], ["M9", 626.828, 315.400], ["M9", 626.828, 319.400], ["M9", 626.828, 323.400],
  ["M9", 683.078, 61.400], ["M9", 683.078, 65.400], ["M9", 683.078, 69.400], ["M9", 683.078, 73.400], ["M9", 676.828, 61.400], ["M9", 676.828, 65.400], ["M9", 676.828, 69.400], ["M9", 676.828, 73.400],
  ["M9", 683.078, 161.400], ["M9", 683.078, 165.400], ["M9", 683.078, 169.400], ["M9", 683.078, 173.400], ["M9", 676.828, 161.400], ["M9", 676.828, 165.400], ["M9", 676.828, 169.400], ["M9", 676.828, 173.400],
  ["M9", 683.078, 261.400], ["M9", 683.078, 265.400], ["M9", 683.078, 269.400], ["M9", 683.078, 273.400], ["M9", 676.828, 261.400], ["M9", 676.828, 265.400], ["M9", 676.828, 269.400], ["M9", 676.828, 273.400],
  ["M9", 733.078, 11.400], ["M9", 733.078, 15.400], ["M9", 733.078, 19.400], ["M9", 733.078, 23.400], ["M9", 726.828, 11.400], ["M9", 726.828, 15.400], ["M9", 726.828, 19.400], ["M9", 726.828, 23.400],
  ["M9", 733.078, 111.400], ["M9", 733.078, 115.400], ["M9", 733.078, 119.400], ["M9", 733.078, 123.400], ["M9", 726.828, 111.400], ["M9", 726.828, 115.400], ["M9", 726.828, 119.400], ["M9", 726.828, 123.400],
  ["M9", 733.078, 211.400], ["M9", 733.078, 215.400], ["M9", 733.078, 219.400], ["M9", 733.078, 223.400], ["M9", 726.828, 211.400], ["M9", 726.828, 215.400], ["M9", 726.828, 219.400], ["M9", 726.828, 223.400],
  ["M9", 733.078, 311.400], ["M9", 733.078, 315.400], ["M9", 733.078, 319.400], ["M9", 733.078, 323.400], ["M9", 726.828, 311.400], ["M9", 726.828, 315.400], ["M9", 726.828, 319.400], ["M9", 726.828, 323.400],
  ["M9", 783.078, 61.400], ["M9", 783.078, 65.400], ["M9", 783.078, 69.400], ["M9", 783.078, 73.400], ["M9", 776.828, 61.400], ["M9", 776.828, 65.400], ["M9", 776.828, 69.400], ["M9", 776.828, 73.400],
  ["M9", 783.078, 161.400], ["M9", 783.078, 165.400], ["M9", 783.078, 169.400], ["M9", 783.078, 173.400], ["M9", 776.828, 161.400], ["M9", 776.828, 165.400], ["M9", 776.828, 169.400], ["M9", 776.828, 173.400],
  ["M9", 783.078, 261.400], ["M9", 783.078, 265.400], ["M9", 783.078, 269.400], ["M9", 783.078, 273.400], ["M9", 776.828, 261.400], ["M9", 776.828, 265.400], ["M9", 776.828, 269.400], ["M9", 776.828, 273.400],
]
sources.VSS = [
  ["M9", 36.203, 61.400], ["M9", 36.203, 65.400], ["M9", 36.203, 69.400], ["M9", 36.203, 73.400], ["M9", 29.953, 61.400], ["M9", 29.953, 65.400], ["M9", 29.953, 69.400], ["M9", 29.953, 73.400], ["M9", 23.703, 61.400], ["M9", 23.703, 65.400], ["M9", 23.703, 69.400], ["M9", 23.703, 73.400],
  ["M9", 36.203, 161.400], ["M9", 36.203, 165.400], ["M9", 36.203, 169.400], ["M9", 36.203, 173.400], ["M9", 29.953, 161.400], ["M9", 29.953, 165.400], ["M9", 29.953, 169.400], ["M9", 29.953, 173.400], ["M9", 23.703, 161.400], ["M9", 23.703, 165.400], ["M9", 23.703, 169.400], ["M9", 23.703, 173.400],
  ["M9", 36.203, 261.400], ["M9", 36.203, 265.400], ["M9", 36.203, 269.400], ["M9", 36.203, 273.400], ["M9", 29.953, 261.400], ["M9", 29.953, 265.400], ["M9", 29.953, 269.400], ["M9", 29.953, 273.400], ["M9", 23.703, 261.400], ["M9", 23.703, 265.400], ["M9", 23.703, 269.400], ["M9", 23.703, 273.400],
  ["M9", 86.203, 11.400], ["M9", 86.203, 15.400], ["M9", 86.203, 19.400], ["M9", 86.203, 23.400], ["M9", 79.953, 11.400], ["M9", 79.953, 15.400], ["M9", 79.953, 19.400], ["M9", 79.953, 23.400], ["M9", 73.703, 11.400], ["M9", 73.703, 15.400], ["M9", 73.703, 19.400], ["M9", 73.703, 23.400],
  ["M9", 86.203, 111.400], ["M9", 86.203, 115.400], ["M9", 86.203, 119.400], ["M9", 86.203, 123.400], ["M9", 79.953, 111.400], ["M9", 79.953, 115.400], ["M9", 79.953, 119.400], ["M9", 79.953, 123.400], ["M9", 73.703, 111.400], ["M9", 73.703, 115.400], ["M9", 73.703, 119.400], ["M9", 73.703, 123.400],
  ["M9", 86.203, 211.400], ["M9", 86.203, 215.400], ["M9", 86.203, 219.400], ["M9", 86.203, 223.400], ["M9", 79.953, 211.400], ["M9", 79.953, 215.400], ["M9", 79.953, 219.400], ["M9", 79.953, 223.400], ["M9", 73.703, 211.400], ["M9", 73.703, 215.400], ["M9", 73.703, 219.400], ["M9", 73.703, 223.400],
  ["M9", 86.203, 311.400], ["M9", 86.203, 315.400], ["M9", 86.203, 319.400], ["M9", 86.203, 323.400], ["M9", 79.953, 311.400], ["M9", 79.953, 315.400], ["M9", 79.953, 319.400], ["M9", 79.953, 323.400], ["M9", 73.703, 311.400], ["M9", 73.703, 315.400], ["M9", 73.703, 319.400], ["M9", 73.703, 323.400],
  ["M9", 136.203, 61.400], ["M9", 136.203, 65.400], ["M9", 136.203, 69.400], ["M9", 136.203, 73.400], ["M9", 129.953, 61.400], ["M9", 129.953, 65.400], ["M9", 129.953, 69.400], ["M9", 129.953, 73.400], ["M9", 123.703, 61.400], ["M9", 123.703, 65.400], ["M9", 123.703, 69.400], ["M9", 123.703, 73.400],
  ["M9", 136.203, 161.400], ["M9", 136.203, 165.400], ["M9", 136.203, 169.400], ["M9", 136.203, 173.400], ["M9", 129.953, 161.400], ["M9", 129.953, 165.400], ["M9", 129.953, 169.400], ["M9", 129.953, 173.400], ["M9", 123.703, 161.400], ["M9", 123.703, 165.400], ["M9", 123.703, 169.400], ["M9", 123.703, 173.400],
  ["M9", 136.203, 261.400], ["M9", 136.203, 265.400], ["M9", 136.203, 269.400], ["M9", 136.203, 273.400], ["M9", 129.953, 261.400], ["M9", 129.953, 265.400], ["M9", 129.953, 269.400], ["M9", 129.953, 273.400], ["M9", 123.703, 261.400], ["M9", 123.703, 265.400], ["M9", 123.703, 269.400], ["M9", 123.703, 273.400],
  ["M9", 186.203, 11.400], ["M9", 186.203, 15.400], ["M9", 186.203, 19.400], ["M9", 186.203, 23.400], ["M9", 179.953, 11.400], ["M9", 179.953, 15.400], ["M9", 179.953, 19.400], ["M9", 179.953, 23.400], ["M9", 173.703, 11.400], ["M9", 173.703, 15.400], ["M9", 173.703, 19.400], ["M9", 173.703, 23.400],
  ["M9", 186.203, 111.400], ["M9", 186.203, 115.400], ["M9", 186.203, 119.400], ["M9", 186.203, 123.400], ["M9", 179.953, 111.400], ["M9", 179.953, 115.400], ["M9", 179.953, 119.400], ["M9", 179.953, 123.400], ["M9", 173.703, 111.400], ["M9", 173.703, 115.400], ["M9", 173.703, 119.400], ["M9", 173.703, 123.400],
  ["M9", 186.203, 211.400], ["M9", 186.203, 215.400], ["M9", 186.203, 219.400], ["M9", 186.203, 223.400], ["M9", 179.953, 211.400], ["M9", 179.953, 215.400], ["M9", 179.953, 219.400], ["M9", 179.953, 223.400], ["M9", 173.703, 211.400], ["M9", 173.703, 215.400], ["M9", 173.703, 219.400], ["M9", 173.703, 223.400],
  ["M9", 186.203, 311.400], ["M9", 186.203, 315.400], ["M9", 186.203, 319.400], ["M9", 186.203, 323.400], ["M9", 179.953, 311.400], ["M9", 179.953, 315.400], ["M9", 179.953, 319.400], ["M9", 179.953, 323.400], ["M9", 173.703, 311.400], ["M9", 173.703, 315.400], ["M9", 173.703, 319.400], ["M9", 173.703, 323.400],
  ["M9", 236.203, 61.400], ["M9", 236.203, 65.400], ["M9", 236.203, 69.400], ["M9", 236.203, 73.400], ["M9", 229.953, 61.400], ["M9", 229.953, 65.400], ["M9", 229.953, 69.400], ["M9", 229.953, 73.400], ["M9", 223.703, 61.400], ["M9", 223.703, 65.400], ["M9", 223.703, 69.400], ["M9", 223.703, 73.400],
  ["M9", 236.203, 161.400], ["M9", 236.203, 165.400], ["M9", 236.203, 169.400], ["M9", 236.203, 173.400], ["M9", 229.953, 161.400], ["M9", 229.953, 165.400], ["M9", 229.953, 169.400], ["M9", 229.953, 173.400], ["M9", 223.703, 161.400], ["M9", 223.703, 165.400], ["M9", 223.703, 169.400], ["M9", 223.703, 173.400],
  ["M9", 236.203, 261.400], ["M9", 236.203, 265.400], ["M9", 236.203, 269.400], ["M9", 236.203, 273.400], ["M9", 229.953, 261.400], ["M9", 229.953, 265.400], ["M9", 229.953, 269.400], ["M9", 229.953, 273.400], ["M9", 223.703, 261.400], ["M9", 223.703, 265.400], ["M9", 223.703, 269.400], ["M9", 223.703, 273.400],
  ["M9", 286.203, 11.400], ["M9", 286.203, 15.400], ["M9", 286.203, 19.400], ["M9", 286.203, 23.400], ["M9", 279.953, 11.400], ["M9", 279.953, 15.400], ["M9", 279.953, 19.400], ["M9", 279.953, 23.400], ["M9", 273.703, 11.400], ["M9", 273.703, 15.400], ["M9", 273.703, 19.400], ["M9", 273.703, 23.400],
  ["M9", 286.203, 111.400], ["M9", 286.203, 115.400], ["M9", 286.203, 119.400], ["M9", 286.203, 123.400], ["M9", 279.953, 111.400], ["M9", 279.953, 115.400], ["M9", 279.953, 119.400], ["M9", 279.953, 123.400], ["M9", 273.703, 111.400], ["M9", 273.703, 115.400], ["M9", 273.703, 119.400], ["M9", 273.703, 123.400],
  ["M9", 286.203, 211.400], ["M9", 286.203, 215.400], ["M9", 286.203, 219.400], ["M9", 286.203, 223.400], ["M9", 279.953, 211.400], ["M9", 279.953, 215.400], ["M9", 279.953, 219.400], ["M9", 279.953, 223.400], ["M9", 273.703, 211.400], ["M9", 273.703, 215.400], ["M9", 273.703, 219.400], ["M9", 273.703, 223.400],
  ["M9", 286.203, 311.400], ["M9", 286.203, 315.400], ["M9", 286.203, 319.400], ["M9", 286.203, 323.400], ["M9", 279.953, 311.400], ["M9", 279.953, 315.400], ["M9", 279.953, 319.400], ["M9", 279.953, 323.400], ["M9", 273.703, 311.400], ["M9", 273.703, 315.400], ["M9", 273.703, 319.400], ["M9", 273.703, 323.400],
  ["M9", 336.203, 61.400], ["M9", 336.203, 65.400], ["M9", 336.203, 69.400], ["M9", 336.203, 73.400], ["M9", 329.953, 61.400], ["M9", 329.953, 65.400], ["M9", 329.953, 69.400], ["M9", 329.953, 73.400], ["M9", 323.703, 61.400], ["M9", 323.703, 65.400], ["M9", 323.703, 69.400], ["M9", 323.703, 73.400],
  ["M9", 336.203, 161.400], ["M9", 336.203, 165.400], ["M9", 336.203, 169.400], ["M9", 336.203, 173.400], ["M9", 329.953, 161.400], ["M9", 329.953, 165.400], ["M9", 329.953, 169.400], ["M9", 329.953, 173.400], ["M9", 323.703, 161.400], ["M9", 323.703, 165.400], ["M9", 323.703, 169.400], ["M9", 323.703, 173.400],
  ["M9", 336.203, 261.400], ["M9", 336.203, 265.400], ["M9", 336.203, 269.400], ["M9", 336.203, 273.400], ["M9", 329.953, 261.400], ["M9", 329.953, 265.400], ["M9", 329.953, 269.400], ["M9", 329.953, 273.400], ["M9", 323.703, 261.400], ["M9", 323.703, 265.400], ["M9", 323.703, 269.400], ["M9", 323.703, 273.400],
  ["M9", 386.203, 11.400], ["M9", 386.203, 15.400], ["M9", 386.203, 19.400], ["M9", 386.203, 23.400], ["M9", 379.953, 11.400], ["M9", 379.953, 15.400], ["M9", 379.953, 19.400], ["M9", 379.953, 23.400], ["M9", 373.703, 11.400], ["M9", 373.703, 15.400], ["M9", 373.703, 19.400], ["M9", 373.703, 23.400],
  ["M9", 386.203, 111.400], ["M9", 386.203, 115.400], ["M9", 386.203, 119.400], ["M9", 386.203, 123.400], ["M9", 379.953, 111.400], ["M9", 379.953, 115.400], ["M9", 379.953, 119.400], ["M9", 379.953, 123.400], ["M9", 373.703, 111.400], ["M9", 373.703, 115.400], ["M9", 373.703, 119.400], ["M9", 373.703, 123.400],
  ["M9", 386.203, 211.400], ["M9", 386.203, 215.400], ["M9", 386.203, 219.400], ["M9", 386.203, 223.400], ["M9", 379.953, 211.400], ["M9", 379.953, 215.400], ["M9", 379.953, 219.400], ["M9", 379.953, 223.400], ["M9", 373.703, 211.400], ["M9", 373.703, 215.400], ["M9", 373.703, 219.400], ["M9", 373.703, 223.400],
  ["M9", 386.203, 311.400], ["M9", 386.203, 315.400], ["M9", 386.203, 319.400], ["M9", 386.203, 323.400], ["M9", 379.953, 311.400], ["M9", 379.953, 315.400], ["M9", 379.953, 319.400], ["M9", 379.953, 323.400], ["M9", 373.703, 311.400], ["M9", 373.703, 315.400], ["M9", 373.703, 319.400], ["M9", 373.703, 323.400],
  ["M9", 436.203, 61.400], ["M9", 436.203, 65.400], ["M9", 436.203, 69.400], ["M9", 436.203, 73.400], ["M9", 429.953, 61.400], ["M9", 429.953, 65.400], ["M9", 429.953, 69.400], ["M9", 429.953, 73.400], ["M9", 423.703, 61.400], ["M9", 423.703, 65.400], ["M9", 423.703, 69.400], ["M9", 423.703, 73.400],
  ["M9", 436.203, 161.400], ["M9", 436.203, 165.400], ["M9", 436.203, 169.400], ["M9", 436.203, 173.400], ["M9", 429.953, 161.400], ["M9", 429.953, 165.400], ["M9", 429.953, 169.400], ["M9", 429.953, 173.400], ["M9", 423.703, 161.400], ["M9", 423.703, 165.400], ["M9", 423.703, 169.400], ["M9", 423.703, 173.400],
  ["M9", 436.203, 261.400], ["M9", 436.203, 265.400], ["M9", 436.203, 269.400], ["M9", 436.203, 273.400], ["M9", 429.953, 261.400], ["M9", 429.953, 265.400], ["M9", 429.953, 269.400], ["M9", 429.953, 273.400], ["M9", 423.703, 261.400], ["M9", 423.703, 265.400], ["M9", 423.703, 269.400], ["M9", 423.703, 273.400],
  ["M9", 486.203, 11.400], ["M9", 486.203, 15.400], ["M9", 486.203, 19.400], ["M9", 486.203, 23.400], ["M9", 479.953, 11.400], ["M9", 479.953, 15.400], ["M9", 479.953, 19.400], ["M9", 479.953, 23.400], ["M9", 473.703, 11.400], ["M9", 473.703, 15.400], ["M9", 473.703, 19.400], ["M9", 473.703, 23.400],
  ["M9", 486.203, 111.400], ["M9", 486.203, 115.400], ["M9", 486.203, 119.400], ["M9", 486.203, 123.400], ["M9", 479.953, 111.400], ["M9", 479.953, 115.400], ["M9", 479.953, 119.400], ["M9", 479.953, 123.400], ["M9", 473.703, 111.400], ["M9", 473.703, 115.400], ["M9", 473.703, 119.400], ["M9", 473.703, 123.400],
  ["M9", 486.203, 211.400], ["M9", 486.203, 215.400], ["M9", 486.203, 219.400], ["M9", 486.203, 223.400], ["M9", 479.953, 211.400], ["M9", 479.953, 215.400], ["M9", 479.953, 219.400], ["M9", 479.953, 223.400], ["M9", 473.703, 211.400], ["M9", 473.703, 215.400], ["M9", 473.703, 219.400], ["M9", 473.703, 223.400],
  ["M9", 486.203, 311.400], ["M9", 486.203, 315.400], ["M9", 486.203, 319.400], ["M9", 486.203, 323.400], ["M9", 479.953, 311.400], ["M9", 479.953, 315.400], ["M9", 479.953, 319.400], ["M9", 479.953, 323.400], ["M9", 473.703, 311.400], ["M9", 473.703, 315.400], ["M9", 473.703, 319.400], ["M9", 473.703, 323.400],
  ["M9", 536.203, 61.400], ["M9", 536.203, 65.400], ["M9", 536.203, 69.400], ["M9", 536.203, 73.400], ["M9", 529.953, 61.400], ["M9", 529.953, 65.400], ["M9", 529.953, 69.400], ["M9", 529.953, 73.400], ["M9", 523.703, 61.400], ["M9", 523.703, 65.400], ["M9", 523.703, 69.400], ["M9", 523.703, 73.400],
  ["M9", 536.203, 161.400], ["M9", 536.203, 165.400], ["M9", 536.203, 169.400], ["M9", 536.203, 173.400], ["M9", 529.953, 161.400], ["M9", 529.953, 165.400], ["M9", 529.953, 169.400], ["M9", 529.953, 173.400], ["M9", 523.703, 161.400], ["M9", 523.703, 165.400], ["M9", 523.703, 169.400], ["M9", 523.703, 173.400],
  ["M9", 536.203, 261.400], ["M9", 536.203, 265.400], ["M9", 536.203, 269.400], ["M9", 536.203, 273.400], ["M9", 529.953, 261.400], ["M9", 529.953, 265.400], ["M9", 529.953, 269.400], ["M9", 529.953, 273.400], ["M9", 523.703, 261.400], ["M9", 523.703, 265.400], ["M9", 523.703, 269.400], ["M9", 523.703, 273.400],
  ["M9", 586.203, 11.400], ["M9", 586.203, 15.400], ["M9", 586.203, 19.400], ["M9", 586.203, 23.400], ["M9", 579.953, 11.400], ["M9", 579.953, 15.400], ["M9", 579.953, 19.400], ["M9", 579.953, 23.400], ["M9", 573.703, 11.400], ["M9", 573.703, 15.400], ["M9", 573.703, 19.400], ["M9", 573.703, 23.400],
  ["M9", 586.203, 111.400], ["M9", 586.203, 115.400], ["M9", 586.203, 119.400], ["M9", 586.203, 123.400], ["M9", 579.953, 111.400], ["M9", 579.953, 115.400], ["M9", 579.953, 119.400], ["M9", 579.953, 123.400], ["M9", 573.703, 111.400], ["M9", 573.703, 115.400], ["M9", 573.703, 119.400], ["M9", 573.703, 123.400],
  ["M9", 586.203, 211.400], ["M9", 586.203, 215.400], ["M9", 586.203, 219.400], ["M9", 586.203, 223.400], ["M9", 579.953, 211.400], ["M9", 579.953, 215.400], ["M9", 579.953, 219.400], ["M9", 579.953, 223.400], ["M9", 573.703, 211.400], ["M9", 573.703, 215.400], ["M9", 573.703, 219.400], ["M9", 573.703, 223.400],
  ["M9", 586.203, 311.400], ["M9", 586.203, 315.400], ["M9", 586.203, 319.400], ["M9", 586.203, 323.400], ["M9", 579.953, 311.400], ["M9", 579.953, 315.400], ["M9", 579.953, 319.400], ["M9", 579.953, 323.400], ["M9", 573.703, 311.400], ["M9", 573.703, 315.400], ["M9", 573.703, 319.400], ["M9", 573.703, 323.400],
  ["M9", 636.203, 61.400], ["M9", 636.203, 65.400], ["M9", 636.203, 69.400], ["M9", 636.203, 73.400], ["M9", 629.953, 61.400], ["M9", 629.953, 65.400], ["M9", 629.953, 69.400], ["M9", 629.953, 73.400], ["M9", 623.703, 61.400], ["M9", 623.703, 65.400], ["M9", 623.703, 69.400], ["M9", 623.703, 73.400],
  ["M9", 636.203, 161.400], ["M9", 636.203, 165.400], ["M9", 636.203, 169.400], ["M9", 636.203, 173.400], ["M9", 629.953, 161.400], ["M9", 629.953, 165.400], ["M9", 629.953, 169.400], ["M9", 629.953, 173.400], ["M9", 623.703, 161.400], ["M9", 623.703, 165.400], ["M9", 623.703, 169.400], ["M9", 623.703, 173.400],
  ["M9", 636.203, 261.400], ["M9", 636.203, 265.400], ["M9", 636.203, 269.400], ["M9", 636.203, 273.400], ["M9", 629.953, 261.400], ["M9", 629.953, 265.400], ["M9", 629.953, 269.400], ["M9", 629.953, 273.400], ["M9", 623.703, 261.400], ["M9", 623.703, 265.400], ["M9", 623.703, 269.400], ["M9", 623.703, 273.400],
  ["M9", 686.203, 11.400], ["M9", 686.203, 15.400], ["M9", 686.203, 19.400], ["M9", 686.203, 23.400], ["M9", 679.953, 11.400], ["M9", 679.953, 15.400], ["M9", 679.953, 19.400], ["M9", 679.953, 23.400], ["M9", 673.703, 11.400], ["M9", 673.703, 15.400], ["M9", 673.703, 19.400], ["M9", 673.703, 23.400],
  ["M9", 686.203, 111.400], ["M9", 686.203, 115.400], ["M9", 686.203, 119.400], ["M9", 686.203, 123.400], ["M9", 679.953, 111.400], ["M9", 679.953, 115.400], ["M9", 679.953, 119.400], ["M9", 679.953, 123.400], ["M9", 673.703, 111.400], ["M9", 673.703, 115.400], ["M9", 673.703, 119.400], ["M9", 673.703, 123.400],
  ["M9", 686.203, 211.400], ["M9", 686.203, 215.400], ["M9", 686.203, 219.400], ["M9", 686.203, 223.400], ["M9", 679.953, 211.400], ["M9", 679.953, 215.400], ["M9", 679.953, 219.400], ["M9", 679.953, 223.400], ["M9", 673.703, 211.400], ["M9", 673.703, 215.400], ["M9", 673.703, 219.400], ["M9", 673.703, 223.400],
  ["M9", 686.203, 311.400], ["M9", 686.203, 315.400], ["M9", 686.203, 319.400], ["M9", 686.203, 323.400], ["M9", 679.953, 311.400], ["M9", 679.953, 315.400], ["M9", 679.953, 319.400], ["M9", 679.953, 323.400], ["M9", 673.703, 311.400], ["M9", 673.703, 315.400], ["M9", 673.703, 319.400], ["M9", 673.703, 323.400],
  ["M9", 736.203, 61.400], ["M9", 736.203, 65.400], ["M9", 736.203, 69.400], ["M9", 736.203, 73.400], ["M9", 729.953, 61.400], ["M9", 729.953, 65.400], ["M9", 729.953, 69.400], ["M9", 729.953, 73.400], ["M9", 723.703, 61.400], ["M9", 723.703, 65.400], ["M9", 723.703, 69.400], ["M9", 723.703, 73.400],
  ["M9", 736.203, 161.400], ["M9", 736.203, 165.400], ["M9", 736.203, 169.400], ["M9", 736.203, 173.400], ["M9", 729.953, 161.400], ["M9", 729.953, 165.400], ["M9", 729.953, 169.400], ["M9", 729.953, 173.400], ["M9", 723.703, 161.400], ["M9", 723.703, 165.400], ["M9", 723.703, 169.400], ["M9", 723.703, 173.400],
  ["M9", 736.203, 261.400], ["M9", 736.203, 265.400], ["M9", 736.203, 269.400], ["M9", 736.203, 273.400], ["M9", 729.953, 261.400], ["M9", 729.953, 265.400], ["M9", 729.953, 269.400], ["M9", 729.953, 273.400], ["M9", 723.703, 261.400], ["M9", 723.703, 265.400], ["M9", 723.703, 269.400], ["M9", 723.703, 273.400],
  ["M9", 786.203, 11.400], ["M9", 786.203, 15.400], ["M9", 786.203, 19.400], ["M9", 786.203, 23.400], ["M9", 779.953, 11.400], ["M9", 779.953, 15.400], ["M9", 779.953, 19.400], ["M9", 779.953, 23.400], ["M9", 773.703, 11.400], ["M9", 773.703, 15.400], ["M9", 773.703, 19.400], ["M9", 773.703, 23.400],
  ["M9", 786.203, 111.400], ["M9", 786.203, 115.400], ["M9", 786.203, 119.400], ["M9", 786.203, 123.400], ["M9", 779.953, 111.400], ["M9", 779.953, 115.400], ["M9", 779.953, 119.400], ["M9", 779.953, 123.400], ["M9", 773.703, 111.400], ["M9", 773.703, 115.400], ["M9", 773.703, 119.400], ["M9", 773.703, 123.400],
  ["M9", 786.203, 211.400], ["M9", 786.203, 215.400], ["M9", 786.203, 219.400], ["M9", 786.203, 223.400], ["M9", 779.953, 211.400], ["M9", 779.953, 215.400], ["M9", 779.953, 219.400], ["M9", 779.953, 223.400], ["M9", 773.703, 211.400], ["M9", 773.703, 215.400], ["M9", 773.703, 219.400], ["M9", 773.703, 223.400],
  ["M9", 786.203, 311.400], ["M9", 786.203, 315.400], ["M9", 786.203, 319.400], ["M9", 786.203, 323.400], ["M9", 779.953, 311.400], ["M9", 779.953, 315.400], ["M9", 779.953, 319.400], ["M9", 779.953, 323.400], ["M9", 773.703, 311.400], ["M9", 773.703, 315.400], ["M9", 773.703, 319.400], ["M9", 773.703, 323.400],
]
