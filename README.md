# Syenite-FP

Syenite-FP is the polychromatic forward projector of a dual-energy CT reconstruction accelerator. Each ray
descriptor is stepped through a 16-voxel cubic tile one plane a cycle, both basis materials are interpolated
from eight interleaved voxel banks and added to the incoming line integrals, and the expected photon count
and its two Jacobian terms are summed over 32 energy samples. The block is built in ASAP7 at 1.12 GHz
(893 ps) as eight hardened projector lanes (`fp_lane`, each with eight 256x64 voxel banks and one 256x128
attenuation table) under a top (`syenite_fp`) that dispatches rays and tile writes, merges results and holds
the APB registers.

![Placed fp_lane](doc/images/fp_lane_placed.png)

*The placed lane (192.132 x 140.4 um): eight banks in two rows with facing pairs, the table at the east edge.
The picture is written by `scripts/layout_picture.tcl` from the lane's `3_place.odb`.*

**Status: not signed off.** Both levels are synthesized and placed from the full-size RTL. No level has been
routed, and no whole `signoff run` has been made yet.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Result interval, one lane, `EXP_LANES` = 1 | 32 cycles | 32 | testbench workload, `make signoff-function` at commit 112ac47 |
| Ray latency, input to result register | 80 cycles | 77 | same run |
| Lane cells at first synthesis | 52,000 (1.5 times that in the netlist) | 46,078 (`EXP_LANES` = 1), 60,268 (`EXP_LANES` = 2) | `make lane-synth`, RTL of commit b3cdf51 |
| Top cells at first synthesis | 24,000 (1.5 times that in the netlist) | 24,039 | `make top-synth`, RTL of commit b3cdf51 |
| Lane setup slack at SS, placed, `func` and `mbist` | -45 ps for this stage, 0 at sign-off | -13.0 ps (TNS -40.3 ps) | `make lane-timing`, RTL of commit b3cdf51 |
| Lane utilization | 52% routed | 49.2% after global placement | `make lane-gp`, RTL of commit b3cdf51 |
| SLVT share, lane | at most 35% | 12.4% after placement repair | `make lane-dp`, RTL of commit b3cdf51 |
| Scan chains | at most 1,500 flops | lane 4 chains for 3,380 flops; top 5 x 1,452 and 1 x 54 | `make top-place`, RTL of commit b3cdf51 |
| Hold at FF | 0 ps | -43.5 ps on scan shift paths after the lane's tree | `make lane-cts`, RTL of commit b3cdf51 |
| Clock skew | 80 ps a lane, 100 ps across levels | not measured | |
| Static IR drop at 1.25 times the virus power | 3% per rail | not measured | |
| Clock-buffer density in 20 x 20 um windows | 3 times the level's mean | not measured | |
| DRC, LVS, antennas | clean | not routed | |

The figures of placed and tree stages rest on the typical-only fakeram views, so they are estimates. The run
records are in `runs/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Bit-exact reference model (`fp_model_pkg`), macro models with fault injection, top-level testbench |
| `constraints/` | One SDC a level, mode chosen by `SIGNOFF_MODE` (`func`, `scan_shift`, `scan_capture`, `mbist`) |
| `flow/` | ORFS settings by level and the project's Tcl hooks: floorplan, pins, macros, grid, taps, scan, repair |
| `signoff/` | Sign-off configuration of each level, with the locked limits |
| `scripts/` | Project checks: floorplan and scan targets, placed timing, four-state reset simulation, scan shift flush, layout picture |
| `tests/` | Inputs that the checks must reject (`tests/cases/`), and the benches of the four-state and scan shift simulations |
| `doc/` | Specification, interface note, integration notes, design review |
| `runs/` | Run table and records |

## Tools

The project needs the machine's OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and the sign-off command `signoff`. Only a `SIGNOFF PASS` from `signoff`
counts as signed off.

## Tests

The test command is `make test`, which `.ci/run` calls. It runs the function checks of both levels
(`signoff run ... --only lock,design,bench,mutants`), the four-state reset simulation and its failing case, the lane
flow through global placement, `signoff run --early` on the placed lane and the synthesized top, and the
floorplan check with its failing case.

## Open items

- Mutant survivors: at the top, the test-mode reset bypasses (three mutants), the MBIST down-count address
  bit and one BIST compare enable at reset; in the lane, the exponential unit's busy condition. Both levels
  pass the mutant bars (top 27 of 30 and 18 of 20 caught).
- Coverage is measured (100% of lines, 99.05% of branches, `--only coverage` at commit 96c4621) but not yet
  part of CI. The branches missed are the test-mode arms of the clock muxes and reset bypasses.
- Hold on the lane's scan shift paths misses by 43.5 ps after its clock tree.
- The scan capture mode (test mode with both roots on ``scan_clk``) is constrained but not yet timed.
- Routing, extraction, power, IR drop, DRC and LVS have not been run at either level.
- The first scan shift flush of the placed lane (`scripts/scan_shift.sh` on `3_place.odb`, Verilator with the
  kit's cell models) shows no fixed delay from `scan_in` to `scan_out` on any of the four chains. The cause,
  in the chains or in the simulation set-up, is not found yet, and the item stands in `signoff/pending`.
- Clock skew, clock-buffer density and flat timing across both levels are not measured yet.
