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

**Status: neither level is signed off at its closure layout.** The lane was rebuilt at its closure outline,
187.164 x 140.4 um (die-area goal 26,280 um2), with its clock cells spread out of dense windows. Its whole
`signoff run -j 4 --record` passes 26 checks and misses two: setup by 0.035 ps on one endpoint and static IR
of 1.25% at one clock leaf that the spread moved into a bank's pin channel (record *fp_lane at its closure
outline*, rows in `signoff/pending`). Its own checks pass: clock-buffer density 2.62 times the mean (was
4.41) and utilization 52.05%. The spread now keeps clear of macros and the lane ECO repairs to a 10 ps
margin, and a rebuild with both is the next lane run. The top's clock tree is now a designed structure (the
specification, Clock distribution), with the clock ports at the middle channel's mouth, equal-length trunk
legs, register groups per channel and for the port registers, and the top balanced to the lanes at about
840 ps instead of 1.22 ns (record *syenite_fp placement and clock tree*, section A designed clk tree). The
fourth top is routed with 0 violations on that tree; its ECO stage stopped in routing on DRT-1231 and was not
finished, so the rows of `signoff/pending` for the top still describe the third top. The earlier whole-run
figures below are those of the previous layouts and are kept until the new ones replace them.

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
| Coverage of the RTL | 90% of lines and branches | lane 100% lines, 100% branches; top 100% lines, 99.05% branches | lane sign-off and top whole run; the coverage of both levels runs in CI |
| Mutants | 85% of 30, 70% of 20 in control | lane 96.7% and 100%; top 90% and 90% | lane sign-off and top whole run |
| Top global route | no overflow | 0 (30 congestion iterations; 5 with 10) | `make top-final` flow, global route, third top |
| Top detailed route, DRC, LVS | clean | 0 router violations; DRC (565 of 2,822 windows) and LVS pass | top whole run |
| Top setup, SS, `func` and `mbist` | 0 | -33.2 ps on 41 endpoints, input ports into column 0's skid registers | same run |
| Top hold, `func` | 0 | -1.7 ps at SS (1 endpoint), met at TT, -5.3 ps at FF (5 endpoints) | same run |
| Top hold, scan modes | 0 | -236.8 ps at SS, `rst_n` into the first stage of `u_core_flag_sync` (20 endpoints) | same run |
| Top port skew, `clk` at SS | 44.65 ps | 73.4 ps, 134 of 550 port registers (column 0's late) | same run |
| Top clock slew at TT | 60 ps | 61.6 ps on 2 of 7,313 clock pins | same run |
| Top slew | 320 ps | 1.36 ns on 4 pins inside the pclk mux (`u_pclk_mux/_4_` A2 and B) | same run |
| Top IR drop, workload power (sign-off) | 1.6% a rail | VDD 2.578%, VSS 2.735%, at lane centres (a fault of the command, below) | same run |
| Top IR drop, lanes' power spread over their straps | 1.6% a rail | VDD 1.607% at the west end of the spine, VSS 1.527% | `make own-ir-spread` |
| Top power in the virus window | none | 544.65 mW (lanes 514.1 mW, clock 28.3 mW) | top whole run |
| Skew across levels, flat | 100 ps | 153.8 ps at SS, 105.9 ps at FF | `make own-skew`, flat part |
| Flat timing of the whole hierarchy | 0 | func setup -59.3 ps (SS), hold -78.3 ps (FF); scan modes hold -171.9 ps (FF) | `make own-flat-timing` |
| IR of both levels at 1.25 times the virus power | 3% a rail | VDD 4.01%, VSS 4.20% | `make own-ir-sum` |
| SLVT share, top | at most 35% | 10.17% of cells | `make own-slvt-share`, top part |
| Clock-buffer density, top | 3 times the mean | 7.55 times, at (10.5, 155.3) um, the balance delay cells at the west end of the spine | `make own-clock-buffer-density`, top part |
| Scan flush, routed netlists | every chain repeats its input | lane 4 chains, 3,364 flops; top with its lanes 38 chains, 34,225 flops | `make own-scan-shift` |

The top rows above come from the whole run `signoff run signoff/syenite_fp.toml -j 10 --record`
(build/signoff/syenite_fp/report.json) on the third routed top after its ECO stage (`make top-eco` at
commit 243b592; flow scripts of commit 04ce278 with the global-route change of the next commit, and the
rebuilt lane), and from the own checks named in the last column on that run's layout and parasitics. The same
layout before its ECO stage was judged by partial runs with their own `--out` (`--only
slack,clocks,electrical` and `--only power,ir`, each with `-D odb=` its `6_final.odb`):

| Target | Limit | After the ECO stage | Before it |
|---|---|---|---|
| Top setup, SS, `func` | 0 | -33.2 ps, 41 endpoints | -59.9 ps on 31 endpoints, lane result valid into a merge gate's copy |
| Top hold, `func` | 0 | -1.7 ps (SS), met (TT), -5.3 ps (FF) | -25.6 ps (SS), -37.2 ps (TT), -50.7 ps (FF, 900 endpoints) |
| Top hold, scan modes | 0 | -236.8 ps, `rst_n` port path | -281.8 ps, core acknowledge into the APB synchronizer |
| Top port skew, `func`, SS | 44.65 ps | 73.4 ps | 75.7 ps |
| Top clock slew at typical | 60 ps | 61.6 ps, 2 pins | 60.65 ps, 2 pins |
| Top slew | 320 ps | 1.36 ns, 4 pins at SS | 1.29 ns, 55 pins at SS |
| Top port buffers | every port | met | `scan_clk` bare |
| Top IR drop (sign-off) | 1.6% a rail | VDD 2.578%, VSS 2.735% | the same |
| Top power in the virus window | none | 544.65 mW | 544.6 mW |

The ECO stage buffers the bare clock ports, makes each lane's last clock pad buffer a BUFx12f, repairs setup
and hold with sign-off's parasitics (987 cells new or resized) and puts 168 delay cells on scan capture paths.
Its detailed route stopped on a pin without an access point (DRT-1231); the route that follows in the same
session kept 2,772 markers against wires of its first attempt, which the router still held, while the
database had one short. A route repair session of its own (`flow/scripts/route_repair.tcl`) cleared it
(`runs/syenite_fp_eco.rst`).

The IR analysis of `signoff` draws each hardened lane's power at the middle of each of the lane's M6 supply
straps, so that 92 mA a lane flow along the straps into one column at the lane's centre, where the worst drop
then sits. This is listed as a fault of the command (a `tool:` row in `signoff/pending`), and
`scripts/ir_spread.tcl` (`make own-ir-spread`) stands in for it: the same layout, bumps and power, with each
lane's power spread over its straps by the lane's own power map (5.4 um tiles, scaled to the lane's 64.27 mW),
and the platform's layer resistances. Its worst VDD drop is at the clock delay cells at the west end of the
spine, not at a lane.

![Routed top](doc/images/syenite_fp_routed.png)

*The third routed top after its ECO stage (828.528 x 334.8 um) with its M8 and M9 straps and the V7 and V8
cuts hidden: eight lanes in two rows of four with their M6 straps and the top's M7 straps over them, the spine
between the rows and its routing, and the channels between the columns. The picture is written by
`scripts/layout_picture.tcl` (with `LAYOUT_ROUTING=1`, `LAYOUT_HIDE_LAYERS="V7 M8 V8 M9"` and
`LAYOUT_PIXELS=1200`) from the top's `eco/6_final.odb`.*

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

Each miss below stands in `signoff/pending` with its figure, from the top's whole run on its third routed
layout after the ECO stage unless it says otherwise.

- Top setup: -33.2 ps at SS on 41 endpoints, input ports into column 0's skid registers. The port registers'
  clock arrivals spread from 1.09 to 1.21 ns (port skew 73.4 ps against 44.65 ps), and an early one loses
  setup on a port path that carries three hold cells (about 350 ps). The port
  registers need their own balance group in the tree step.
- Top hold in the scan modes: -236.8 ps at SS on 20 endpoints, `rst_n` into the first stage of the core flag
  synchronizer. The ECO's scan capture step repairs register-to-register paths on `scan_clk` and not port
  paths.
- Top functional hold: -1.7 ps at SS (1 endpoint) and -5.3 ps at FF (5 endpoints into lane 5's pins).
- Top slew inside the pclk mux: its output gate `u_pclk_mux/_4_` stands in the middle of the die, about 410 um
  from the inverter and AND gate that drive its A2 and B pins (1.36 ns); the mux cells are dont_touch from
  the tree step on, so no repair buffered those nets. Two clock pins at 61.6 ps against 60 ps at TT.
- Top IR: the sign-off figure (2.578%, 2.735%) is set by the command's point load at each lane strap's middle
  (a `tool:` row); the own spread-load run reads 1.607% VDD at the west end of the spine, just over 1.6%, and
  both levels at 1.25 times sum to 4.01% and 4.20% against 3%.
- Flat timing and skew across levels: func setup -59.3 ps at SS on a top queue into a lane through two of the
  top's hold cells, hold -78.3 ps at FF and up to -171.9 ps in the scan modes; skew 153.8 ps at SS and
  105.9 ps at FF against 100 ps.
- Clock-buffer density: lane 4.41 times the mean in the window of the stepper, interpolator and tile-path
  clock gates and their roots; the top 7.55 times at the balance delay cells at the west end of the spine.
- A detailed route that starts on a routed database stops on DRT-1231 where a wire ends on its own pin at a
  gcell border and the pin's access points all lie on the other side. The ECO stage and the route repair
  session now route such nets again first (`flow/scripts/gcell_border_pins.tcl`), and a trial of a larger ECO
  (not part of the layout) routes clean in both. Such ends that the router makes during a route can still stop
  one of its later rounds.
- `make signoff` has not been run end to end from a clean checkout; each of its stages has been run on its own
  (the lane rebuild, `make top-final`'s steps, `make top-eco`'s steps, both whole runs and the own checks).
- Mutant survivors: at the top, the test-mode reset bypasses, the MBIST down-count address bit and one BIST
  compare enable at reset; in the lane, the exponential unit's busy condition. Both levels pass the bars.
- The fakeram views are typical only, so every timing and power figure is an estimate.
