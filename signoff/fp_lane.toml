include = "signoff/fp_lane.limits.toml"
design = "designs/fp_lane.json"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# The lane is signed off after its ECO. A partial run can judge another database: -D odb=X.odb
[vars]
odb = "build/flow/results/asap7/fp_lane/eco/6_final.odb"

[files]
synth = "build/flow/results/asap7/fp_lane/base/1_2_yosys.v"
odb = "$odb"
gds = "build/flow/results/asap7/fp_lane/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fp_lane.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/fp_lane.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/fp_lane.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fp_lane.sdc"]

[[timing.clock]]
name = ["scan_clk"]
modes = ["scan_capture"]
period_ns = 10.0                   # capture runs at the shift clock
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["*"]
input_pct = [0, 60]                # the top owns 60% of each cycle on both sides of the lane boundary
output_pct = [0, 60]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a mux-D scan flop and stitches the chains by placement"

[[crossing]]
scheme = "static"
from = ["test_mode", "mbist_mode"]
reason = "mode selects, changed only while both resets are asserted"

[[allow]]
what = "unread_input"
names = ["ray_data[127]", "ray_data[126]", "ray_data[125]"]
reason = "the lane field of the descriptor is used by the top's dispatch, not inside the lane"

[power]
mode = "func"
workload = "test=workload"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
macro_mw.fakeram_256x64 = 1.5      # power-virus estimate for a bank read every cycle
macro_mw.fakeram_256x128 = 2.5     # power-virus estimate for a table read every cycle
