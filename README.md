# Syenite-FP

Syenite-FP is the polychromatic forward projector of a dual-energy CT reconstruction accelerator. Each ray
descriptor is stepped through a 16-voxel cubic tile one plane a cycle, both basis materials are interpolated
from eight interleaved voxel banks and added to the incoming line integrals, and the expected photon count
and its two Jacobian terms are summed over 32 energy samples. The block is built in ASAP7 at 1.12 GHz
(893 ps) as eight hardened projector lanes (`fp_lane`, each with eight 256x64 voxel banks and one 256x128
attenuation table) under a top (`syenite_fp`) that dispatches rays and tile writes, merges results and holds
the APB registers.

![Routed fp_lane](doc/images/fp_lane_routed.png)

*The routed lane (192.132 x 140.4 um): eight banks in two rows with facing pairs, the table at the east edge,
and the denser M6 straps of the hot-spot fix over the exponential lanes east of the banks. The picture is
written by `scripts/layout_picture.tcl` (with `LAYOUT_ROUTING=1`) from the lane's `6_final.odb`.*

**Status: the lane is signed off; the top is not.** The lane's whole `signoff run --record` ends in
SIGNOFF PASS, and a rebuild of the lane from an empty build folder with the committed flow (`make
lane-abstract NUM_CORES=6`) gave the same layout figures, and again SIGNOFF PASS with 29 checks passed. The
top's last whole run (on its first routed layout) ends in SIGNOFF FAIL; its misses are listed in
`signoff/pending`. The top has since been routed twice more; the third layout (flow scripts of commit
04ce278 with the global-route change of the next commit) copies each clock gate to its leaf nets, balances
every register to within one buffer of a common arrival, buffers the `test_mode` net and takes a denser M8
and M9 grid. It routed globally without overflow and in detail with 0 violations (29 min on 12 threads).
Partial runs on it before its ECO stage are in the second table below. Its ECO stage and a whole run have not
been completed.

The RTL is frozen (see *RTL freeze* in the specification). Later RTL changes need a reason from a report, a
review or a failing test.

## Targets and results

Unless a row says otherwise, the lane's figures come from its whole sign-off run, `signoff run
signoff/fp_lane.toml --record` on the routed lane of commit a9e9104 after the ECO script of commit c1b458d
(`make lane-eco`), which ends in SIGNOFF PASS (build/signoff/fp_lane/report.json, recorded in
runs/signoff.csv at commit bf1dc6c), and the own checks from the targets named in the last column on that
lane's final database.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Result interval, one lane, `EXP_LANES` = 1 | 32 cycles | 32 | lane sign-off, bench workload |
| Ray latency, input to result register | 80 cycles | 77 | same run |
| Lane cells at synthesis | 52,000 (1.5 times that in the netlist) | 46,078 | same run, size check |
| Top cells at synthesis | 24,000 (1.5 times that in the netlist) | 24,039 | `make top-synth`, RTL of commit b3cdf51 |
| Lane setup slack, SS, `func` and `mbist` | 0 | +6.44 ps (-12.1 ps on 2 endpoints before the ECO) | lane sign-off, slack check |
| Lane hold slack, FF, every mode | 0 | +4.75 ps (-3.6 ps on 2 endpoints before the ECO) | same run |
| Lane slew, capacitance, fanout | Liberty's and the SDC's limits | met (14 slew pins over before the ECO) | same run, electrical check |
| Lane port buffers | every port buffered | met (the ECO buffers the 5 scan ports that met logic directly) | same run, electrical check |
| Lane DRC, LVS, routing | clean | clean (router 0, deck 0) | same run |
| Lane IR drop, workload power | 0.8% a rail | VDD 0.631%, VSS 0.624% (VSS 0.696% without the hot-spot fix) | same run; `make lane-grid-before` on the routed lane before the ECO |
| Lane power in the virus window | none | 64.27 mW, macros 43.0 mW | same run |
| Lane utilization, routed | 52% | 50.65% | `make own-utilization` |
| SLVT share, lane | at most 35% | 16.1% of cells | `make own-slvt-share`, lane part |
| Lane clock skew | 80 ps | 52.2 ps at SS, 46.8 ps at FF | `make own-skew`, lane part |
| Clock-buffer density in 20 x 20 um windows | 3 times the mean | lane 4.41 times, at (25.5, 75.3) um | `make own-clock-buffer-density`, lane part |
| Scan chains | at most 1,500 flops | lane 4 x 841; top 5 x 1,451 or 1,452 and 1 x 54 | flow logs (FLW-0933) |
| Coverage of the RTL | 90% of lines and branches | 100% lines, 100% branches | lane sign-off; the coverage of both levels runs in CI |
| Mutants | 85% of 30, 70% of 20 in control | lane 96.7% and 100% | lane sign-off |
| Top global route | no overflow | 0 (1,808 before the delay cells) | `make top-final` flow, global route |
| Top detailed route, DRC, LVS | clean | 0 router violations; DRC and LVS pass | top sign-off run below |
| Top setup, SS, `func` | 0 | -31.8 ps on 98 endpoints | top sign-off run, before its ECO stage |
| Top hold, `func` | 0 | -74.4 ps (SS), 142 endpoints at FF | same run |
| Top hold, scan modes | 0 | -1.03 ns, APB tree against the core tree | same run |
| Top IR drop, workload power | 1.6% a rail | VDD 4.45%, VSS 5.50% | same run |
| Top power in the virus window | none | 521 mW (lanes 8 x 64.26 mW) | same run, ir log |
| Skew across levels, flat | 100 ps | 350.5 ps at SS, 297.0 ps at FF | `make own-skew`, flat part, first routed top with the signed-off lane |
| Flat timing of the whole hierarchy | 0 | func setup -29.3 ps (SS), hold -86.5 ps (FF); scan modes hold -822 ps (FF) | `make own-flat-timing`, same netlists |
| IR of both levels at 1.25 times the virus power | 3% a rail | VDD 6.35%, VSS 7.65% | `make own-ir-sum`, lane run and the top's first whole run |
| Scan flush, routed netlists | every chain repeats its input | lane 4 chains, 3,364 flops; top with its lanes 38 chains, 34,225 flops | `make own-scan-shift`, first routed top |

The top rows above come from its first whole run (build/signoff/syenite_fp/report.json) on the top routed
with the flow scripts of commit 8f1fcba and the lane of commit a9e9104, before the top's ECO stage. The third
routed top (flow scripts of commit 04ce278 and the next, with the rebuilt lane; no ECO stage) was judged by
partial runs with their own `--out`, `signoff run signoff/syenite_fp.toml --only slack,clocks,electrical` and
`--only power,ir`, each with `-D odb=` its `6_final.odb`:

| Target | Limit | Measured, third top | Second top |
|---|---|---|---|
| Top global and detailed route | no overflow, no violations | 0 and 0 | 0 and 0 |
| Top setup, SS, `func` | 0 | -59.9 ps on 31 endpoints, lane result valid into a merge gate's copy | -151.8 ps |
| Top hold, `func` | 0 | -25.6 ps (SS), -37.2 ps (TT), -50.7 ps (FF, 900 endpoints) | -11.0, -16.9, -25.9 ps |
| Top hold, scan modes | 0 | -281.8 ps (SS), core acknowledge into the APB synchronizer | -190.6 ps |
| Top port skew, `func` | 44.65 ps | 75.7 ps at SS (column 0's input registers late), TT and FF pass | SS passes, 57.6 ps at FF |
| Top clock slew at typical | 60 ps | 60.65 ps, 2 of 7,313 clock pins | 191.3 ps, 200 pins |
| Top slew | 320 ps | 1.29 ns inside the pclk mux (`u_pclk_mux/_4_`); the `test_mode` net passes | 5.37 ns on the `test_mode` net |
| Top IR drop, workload power (sign-off) | 1.6% a rail | VDD 2.578%, VSS 2.735%, at lane centres | 2.99%, 3.42% |
| Top IR drop, lanes' power spread over their straps | 1.6% a rail | VDD 1.605%, VSS 1.526% (`make own-ir-spread`) | not run |
| IR of both levels at 1.25 times the virus power | 3% a rail | VDD 4.01%, VSS 4.20% from the sign-off figures (`make own-ir-sum`) | not run |
| Top power in the virus window | none | 544.6 mW (lanes 514.1 mW, clock 28.2 mW) | 523 mW |

The IR analysis of `signoff` draws each hardened lane's power at the middle of each of the lane's M6 supply
straps, so that 92 mA a lane flow along the straps into one column at the lane's centre, where the worst drop
then sits. This is listed as a fault of the command (a `tool:` row in `signoff/pending`), and
`scripts/ir_spread.tcl` (`make own-ir-spread`) stands in for it: the same layout, bumps and power, with each
lane's power spread over its straps by the lane's own power map (5.4 um tiles, scaled to the lane's 64.27 mW),
and the platform's layer resistances. Its worst VDD drop is at the clock delay cells at the west end of the
spine, not at a lane.

![Routed top](doc/images/syenite_fp_routed.png)

*The third routed top (828.528 x 334.8 um), mostly hidden under its M8 and M9 straps (2 um on a 6.25 um pitch)
over the eight lanes. The picture is
written by `scripts/layout_picture.tcl` (with `LAYOUT_ROUTING=1`) from the top's `6_final.odb`.*

![Top after its clock tree](doc/images/syenite_fp_cts.png)

*The top after its clock tree (828.528 x 334.8 um): eight lanes in two rows of four, the top's cells in the
spine and at the channel mouths. The pile at the west end of the spine is where global routing overflows.*

The figures rest on the typical-only fakeram views, so every timing and power figure is an estimate. The run
records are in `runs/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Bit-exact reference model (`fp_model_pkg`), macro models with fault injection, top-level testbench |
| `constraints/` | One SDC a level, mode chosen by `SIGNOFF_MODE` (`func`, `scan_shift`, `scan_capture`, `mbist`) |
| `flow/` | ORFS settings by level and the project's Tcl hooks: floorplan, pins, macros, grid, taps, scan, repair |
| `signoff/` | Sign-off configuration of each level, with the locked limits |
| `scripts/` | Project checks: floorplan and scan targets, placed timing, four-state reset simulation, scan flush of both levels, flat timing, skew, utilization, SLVT share, clock-buffer density, IR sum, the top's IR with spread lane power, the lane's grid before the hot-spot fix, layout picture |
| `tests/` | Inputs that the checks must reject (`tests/cases/`), and the benches of the four-state and scan shift simulations |
| `doc/` | Specification, interface note, integration notes, design review |
| `runs/` | Run table and records |

## Tools

The project needs the machine's OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and the sign-off command `signoff`. Only a `SIGNOFF PASS` from `signoff`
counts as signed off.

## Tests

The test command is `make test`, which `.ci/run` calls. It runs the function checks of both levels
(`signoff run ... --only lock,design,bench,mutants,coverage`), the four-state reset simulation
and its failing case, the lane flow through global placement, `signoff run --early` on the placed lane and the
synthesized top, and the floorplan check with its failing case.

`make signoff` rebuilds both levels from a clean checkout to GDS (the lane with its ECO stage), runs the
whole `signoff run` of each level, the lane's IR run without the hot-spot fix, and the project's own checks
with their failing cases (`flow/own_checks.mk`): flat timing of the whole hierarchy in sta in every mode at
both corners, skew per lane and across levels, lane utilization, SLVT share, clock-buffer density, IR of both
levels per rail at 1.25 times, the top's IR with each lane's power spread over its supply straps (a stand-in
for the sign-off IR figure, see above), and the scan flush of every chain of both levels. It takes several hours and
runs outside CI.

## Open items

Each miss below stands in `signoff/pending` with its figure.

- Top ECO stage. On the third top it reached setup -11.8 ps and hold +5.0 ps in the functional mode with
  sign-off's parasitics (987 cells new or resized), and the scan capture step put delay cells on 33
  endpoints, before routing. Its detailed route then stopped on a pin without an access point (DRT-1231)
  next to new cells in the second optimization round; destroying that net's wires and routing again moved the
  fault to another scan pin in each of four rounds. The stage now destroys every signal wire after such a
  stop and routes the whole design again on its guides; that version had not finished when this state was
  recorded, so the top has no ECO database yet.
- No whole `signoff run` of the third top, so no DRC, LVS, routing or structure figures for it.
- Top setup: -59.9 ps on 31 enables of the merges' gate copies. The merge's skid registers lie in two groups
  about 180 um apart under one leaf net, so its copy still clocks about 270 ps ahead of them. Copies by
  cluster of registers, not by net, are the next step (`runs/syenite_fp_clock_tree.rst`).
- Top hold: -50.7 ps at FF in the functional mode and -281.8 ps in the scan modes, before the ECO stage.
- Top port skew at SS: 75.7 ps. Registers balanced with delay buffers keep their delay in the extracted
  layout while wire-dominated branches come out faster than the placement estimate.
- Top IR: the sign-off figure (2.58%, 2.73%) is set by the command's point load at each lane strap's middle
  (a `tool:` row); the own spread-load run reads 1.605% VDD at the west end of the spine, just over 1.6%.
- Top slew inside the pclk mux (1.29 ns), and 2 clock pins at 60.65 ps against 60 ps.
- Flat timing, skew across levels and the scan flush were run on the first routed top only.
- Clock-buffer density: lane 4.41 times the mean in the window of the stepper, interpolator and tile-path
  clock gates and their roots; the first routed top 6.34 times beside the clock muxes.
- Mutant survivors: at the top, the test-mode reset bypasses, the MBIST down-count address bit and one BIST
  compare enable at reset; in the lane, the exponential unit's busy condition. Both levels pass the bars.
- The fakeram views are typical only, so every timing and power figure is an estimate.
