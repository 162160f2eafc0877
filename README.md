# Syenite-FP

Syenite-FP is the polychromatic forward projector of a dual-energy CT reconstruction accelerator. Each ray
descriptor is stepped through a 16-voxel cubic tile one plane a cycle, both basis materials are interpolated
from eight interleaved voxel banks and added to the incoming line integrals, and the expected photon count
and its two Jacobian terms are summed over 32 energy samples. The block is built in ASAP7 at 1.12 GHz
(893 ps) as eight hardened projector lanes (`fp_lane`, each with eight 256x64 voxel banks and one 256x128
attenuation table) under a top (`syenite_fp`) that dispatches rays and tile writes, merges results and holds
the APB registers.

![Routed fp_lane](doc/images/fp_lane_routed.png)

*The routed lane (187.164 x 140.4 um): eight banks in two rows with facing pairs, the table at the east edge,
and the denser M6 straps of the hot-spot fix over the exponential lanes east of the banks. The picture is
written by `scripts/layout_picture.tcl` (with `LAYOUT_ROUTING=1`) from the lane's `eco/6_final.odb`.*

**Status: neither level is signed off.** The lane's whole run passes 26 checks and fails static IR alone:
VDD 0.808% and VSS 0.833% against 0.8%, in the 10 um channel between banks 2 and 3, whose row ends one M5
strap feeds. The top's whole run passes hold in every mode and port skew, and misses setup by 8.7 ps on 5 port
paths into a clock gate's enable, clock slew and capacitance on the APB tree behind its delay cells, and IR,
where the command's own figure is a `tool:` row and the project's stand-in passes. The figures below come
from one layout of each level, built this way: the lane rebuilt from its tree with the flow of commit
fca00c7 and its ECO stage of commit b7df39f, and the top placed and routed with the flow of commit fca00c7
and its ECO stage of commit 8ca801b, followed by the route repair session of the commit that carries this
README. The stages were run one by one (runs/runs.rst); `make signoff` has not yet been run end to end from a
clean checkout.

The RTL is frozen (see *RTL freeze* in the specification). Later RTL changes need a reason from a report, a
review or a failing test.

## Targets and results

The lane's figures come from its whole run, `signoff run signoff/fp_lane.toml -j 5 --record`
(build/signoff/fp_lane/report.json, recorded in runs/signoff.csv), and the top's from its whole run,
`signoff run signoff/syenite_fp.toml -j 10 --record` (build/signoff/syenite_fp/report.json). The own checks
ran on those runs' databases and parasitics with the targets in the last column.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Result interval, one lane, `EXP_LANES` = 1 | 32 cycles | 32 | lane whole run, bench workload |
| Ray latency, input to result register | 80 cycles | 77 | same run |
| Lane cells at synthesis | 52,000 (1.5 times that in the netlist) | 46,078 (51,374 placed) | same run, size check |
| Lane setup slack, SS, `func` and `mbist` | 0 | +6.42 ps | lane whole run |
| Lane hold slack, every mode and corner | 0 | +4.46 ps | same run |
| Lane slew, capacitance, port buffers | Liberty's and the SDC's limits | met | same run |
| Lane DRC, LVS, routing | clean | clean | same run |
| Lane IR drop, workload power | 0.8% a rail | VDD 0.808%, VSS 0.833% (VDD 1.289% before the ECO moved six clock leaves out of the bank channels) | same run |
| Lane power in the virus window | none | 64.66 mW, macros 43.0 mW | same run |
| Lane utilization, routed | 52% within one point | 52.08% | `make own-utilization` |
| SLVT share | at most 35% | lane 17.02%, top 11.02% of cells | `make own-slvt-share` |
| Lane clock skew | 80 ps | 84.4 ps at SS, 72.5 ps at FF | `make own-skew`, lane part |
| Clock-buffer density in 20 x 20 um windows | 3 times the mean | lane 2.64, top 2.68 | `make own-clock-buffer-density` |
| Coverage of the RTL | 90% of lines and branches | lane 100% and 100%; top 100% and 100% | both whole runs |
| Mutants | 85% of 30, 70% of 20 in control | lane 100% and 100%; top 100% and 100% | both whole runs |
| Top setup, SS, `func` and `mbist` | 0 | -8.7 ps on 5 endpoints, `tile_valid` into the enable of column 0's main clock gate | top whole run |
| Top hold, every mode and corner | 0 | met (+1.6 ps worst) | same run |
| Top port skew, `clk` at SS | 44.65 ps | met | same run |
| Top clock slew at TT | 60 ps | 485.65 ps on 54 of 7,313 clock pins, the APB registers behind their delay cells | same run |
| Top capacitance and slew | 23.04 fF on the delay cell's output; 320 ps | 39.18 fF at SS on `apb_tree_delay9304/Y`, the APB tree's last delay cell; 0.72 ns at SS on 56 pins behind it | same run |
| Top DRC, LVS, routing | clean | clean (router 0; deck 0 on the 551 of 2,754 windows that it ran) | same run |
| Top IR drop, workload power (sign-off) | 1.6% a rail | VDD 3.253%, VSS 2.944%, at lane centres (a fault of the command, below) | same run |
| Top IR drop, lanes' power spread over their straps | 1.6% a rail | VDD 1.384%, VSS 1.006%, at the west channel's clock cells | `make own-ir-spread` |
| IR of both levels at 1.25 times the virus power | 3% a rail | VDD 2.74%, VSS 2.30% (lane's sign-off figure plus the top's spread figure) | `make own-ir-sum` |
| Top power in the virus window | none | 532.8 mW (lanes 517.3 mW, clock 13.5 mW) | top whole run |
| Skew across levels, flat | 100 ps | 107.8 ps at SS, 90.7 ps at FF | `make own-skew`, flat part |
| Flat timing of the whole hierarchy | 0 | setup -0.6 ps at SS (`func`, `mbist`); hold at FF -21.0 ps (`func`, `mbist`), -7.4 ps (`scan_shift`), -23.2 ps (`scan_capture`) | `make own-flat-timing` |
| Scan flush, routed netlists | every chain repeats its input | lane 4 chains, 3,364 flops; top with its lanes 38 chains, 34,225 flops | `make own-scan-shift` |
| Scan chains in one clock domain | every chain | 6 top chains, each in one domain | `make own-scan-domains` |

The IR analysis of `signoff` draws each hardened lane's power at the middle of each of the lane's M6 supply
straps. In the top's `ir/VDD.current.csv` of this run, every M6 segment of `u_lane0`'s straps next to
x = 105.582 um, the lane's centre, carries about 1.9 mA into that column (for example `M6,100.4000,13.1670,
M6,105.5820,13.1670,1.898e-03`), so the worst drop sits at a lane centre. This is listed as a fault of the
command (a `tool:` row in `signoff/pending`), and `scripts/ir_spread.tcl` (`make own-ir-spread`) stands in for
it: the same layout, bumps and power, with each lane's power spread over its straps by the lane's own power
map, scaled to the lane's 64.66 mW. The IR sum takes the lane's sign-off figure and the top's spread figure.

![Routed top](doc/images/syenite_fp_routed.png)

*The fifth routed top after its ECO stage (808.656 x 334.8 um) with its M8 and M9 straps and the V7 and V8
cuts hidden: eight lanes in two rows of four, the spine between the rows and the channels between the
columns. Written by `scripts/layout_picture.tcl` (`LAYOUT_ROUTING=1`, `LAYOUT_HIDE_LAYERS="V7 M8 V8 M9"`,
`LAYOUT_PIXELS=1200`) from the top's `eco/6_final.odb`.*

![Top after its clock tree](doc/images/syenite_fp_cts.png)

*The fifth top after its clock tree step: the top's cells spread along the spine and into the channels at a
placement density of 0.20, so that its clock cells stay within three times their mean.*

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
| `scripts/` | Project checks: floorplan and scan targets, placed timing, four-state reset simulation, scan flush of both levels, flat timing, skew, utilization, SLVT share, clock-buffer density, IR sum, the top's IR with spread lane power, the lane's grid before the hot-spot fix, lane boundary in view and flat timing, layout picture, pin order, power-virus activity (`make activity`), size table (`make size-table`) |
| `tests/` | Inputs that the checks must reject (`tests/cases/`), and the benches of the four-state and scan shift simulations |
| `doc/` | Specification, interface note, integration notes, generated pin orders and power-virus summary, design review |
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
for the sign-off IR figure, see above), the scan flush of every chain of both levels, the clock domain of
each of the top's chains, and the paths across the lane pins timed with the lanes' Liberty views and flat, side
by side. It also writes the hand-off views of both levels and their pin orders (`make views`, listed in the
integration notes). It takes several hours and runs outside CI. The top's ECO stage runs the lane boundary
check on the routed top first, and its functional sessions time the lane pins with the corrections that it
writes (record *Lane boundary, view against flat*).

## Open items

Each sign-off miss below stands in `signoff/pending` with its figure, from the whole runs named above, and each
own-check miss in the same file under its check's name.

- Lane IR: VDD 0.808% and VSS 0.833% against 0.8% in the channel between banks 2 and 3, where the row ends
  meet one M5 strap. Moving the clock leaves out took VDD from 1.289%; the cells left there are logic. The
  fix is a strap over that channel in the lane's grid, which needs a lane rebuild.
- Lane skew 84.4 ps at SS against 80 ps, and flat skew 107.8 ps at SS against 100 ps, both set by the lane's
  own tree: the stepper's plane address registers come latest and the exponential lane's attenuation
  registers earliest.
- Top setup: -8.7 ps on 5 endpoints, `tile_valid` into the enable of column 0's main clock gate. The gate's
  copies spread further at a placement density of 0.20, and its enable runs to each of them.
- Top clock slew (485.65 ps on 54 APB clock pins at TT) and capacitance (39.18 fF on `apb_tree_delay9304/Y`):
  the APB tree's delay cells at its root end in an HB4xp67 that drives the whole tree. The tree step now ends
  the chain with a BUFx12f (`top_post_cts.tcl`); that change has not yet run.
- Flat hold at FF: -21.0 ps in `func` and `mbist` from `u_apb/request_index` into `u_core_regs/lane_enable`,
  behind the same APB tree, and -7.4 ps and -23.2 ps in the scan modes. Flat setup -0.6 ps.
- Top IR from sign-off (VDD 3.253%, VSS 2.944%) is set by the command's point load at each lane strap's middle
  (a `tool:` row); the spread-load stand-in passes at 1.384% and 1.006%.
- IR before and after the hot-spot fixes was not run on these layouts (`make lane-grid-before` and the top's
  variant without its denser M7 and M8).
- `make signoff` has not been run end to end from a clean checkout; each of its stages was run on its own.
- The fakeram views are typical only, so every timing and power figure is an estimate.
