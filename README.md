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
written by `scripts/layout_picture.tcl` (with `LAYOUT_ROUTING=1`) from the signed-off lane's `eco/6_final.odb`,
with three added M5 pairs in each bank row's channels.*

**Status: release 1.0. The lane is signed off; the top is not.** Release 1.0 is commit 0ad8be4 (tag
`release-1.0`), rebuilt by one `make signoff` from a clean clone on a fresh machine on 2026-12-25 (6 threads
for the lane's flow, 8 for the top's, 4 for the lane's whole run; about 4 h 35 min to the top's whole run).
The lane's whole run gives SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt, levels and faults not
applicable), as does its run at the release bars (`signoff run signoff/fp_lane.toml --release -j 4`): setup
+1.39 ps, hold +4.58 ps, IR VDD 0.672% and VSS 0.434% against 0.8%, the same figures as the lane's earlier
build. The top's whole run passes 26 checks, setup (+2.2 ps), hold in every mode and corner (+1.4 ps), clock
slew, port skew, DRC and LVS among them. It misses slew on 11 pins of the `test_mode` net (0.575 ns against
0.32 ns), and its IR figure is a `tool:` row, for which the project's stand-in passes. Its verdict reads FAIL
only because the two pending setup rows of the sixth top found nothing to hold, and they are removed.

After the release, the lane's tree step moves each branch buffer onto its loads, and a lane built so passes
its whole run with skew 52.6 ps at SS against 90.0 ps (record *Branch buffers off their loads*). The top has
not yet been rebuilt on that lane, so the figures below are those of release 1.0.

The RTL is frozen (see *RTL freeze* in the specification). Later RTL changes need a reason from a report, a
review or a failing test.

## Targets and results

The figures come from the release run: the lane's whole run (`make lane-signoff`, that is `signoff run
signoff/fp_lane.toml -j 4`, build/signoff/fp_lane/report.json), the top's whole run (`make top-signoff`,
`signoff run signoff/syenite_fp.toml -j 8`, build/signoff/syenite_fp/report.json) and the own checks on the
same databases (`make own-checks`). `make signoff` stopped once the top's run had failed, before its own
checks, views, activity and size table, so these were run by hand in the same build with the recipe's next
two lines (`make -k -j4 -o top-eco own-checks own-cases views pin-order-case activity activity-case
size-table top-grid-before`, then `make own-ir-spread-before`). The recipe now goes on past a failing level.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Result interval, one lane, `EXP_LANES` = 1 | 32 cycles | 32 | lane whole run, bench workload |
| Ray latency, input to result register | 80 cycles | 77 | same run |
| Lane cells at synthesis | 52,000 (1.5 times that in the netlist) | 46,078 (51,372 placed) | same run, size check |
| Lane setup slack, SS, `func` and `mbist` | 0 | +1.39 ps | lane whole run |
| Lane hold slack, every mode and corner | 0 | +4.58 ps | same run |
| Lane slew, capacitance, port skew, clock slew | the limits | met (clock slew 43.4 ps at TT) | same run |
| Lane DRC, LVS, routing | clean | clean | same run |
| Lane IR drop, workload power | 0.8% a rail | VDD 0.672%, VSS 0.434% | same run |
| Lane power in the virus window | none | 64.67 mW, macros 43.0 mW | same run |
| Lane utilization, routed | 52% within one point | 52.08% | `make own-utilization` |
| SLVT share | at most 35% | lane 17.02%, top 11.03% of cells | `make own-slvt-share` |
| Lane clock skew | 80 ps | 90.0 ps at SS, 77.5 ps at FF | `make own-skew`, lane part |
| Clock-buffer density in 20 x 20 um windows | 3 times the mean | lane 2.64, top 2.64 | `make own-clock-buffer-density` |
| Coverage of the RTL | 90% of lines and branches | lane 100% and 100%; top 100% and 100% | both whole runs |
| Mutants | 85% of 30, 70% of 20 in control | lane 100% and 100%; top 100% and 100% | both whole runs |
| Top setup, SS, `func` and `mbist` | 0 | +2.2 ps | top whole run |
| Top hold, every mode and corner | 0 | met (+1.4 ps worst, test modes at FF) | same run |
| Top port skew, `clk` at SS | 44.65 ps | 27.6 ps | same run |
| Top clock slew at TT | 60 ps | 57.2 ps | same run |
| Top capacitance and slew | Liberty's limits; 320 ps | capacitance met; slew 0.575 ns at SS on 11 pins of the `test_mode` net, worst `wire8847/A` | same run |
| Top DRC, LVS, routing | clean | clean (router 0, deck of 258 rules 0) | same run |
| Top IR drop, workload power (sign-off) | 1.6% a rail | VDD 3.254%, VSS 2.944%, at lane centres (a fault of the command, below) | same run |
| Top IR drop, lanes' power spread over their straps | 1.6% a rail | VDD 1.456%, VSS 1.396%, at a clock buffer of channel 1's root | `make own-ir-spread` |
| IR of both levels at 1.25 times the virus power | 3% a rail | VDD 2.660%, VSS 2.288% (lane's sign-off figure plus the top's spread figure) | `make own-ir-sum` |
| Top power in the virus window | none | 533.9 mW (lanes 517.4 mW, clock 14.5 mW) | top whole run |
| Skew across levels, flat | 100 ps | 129.9 ps at SS, 114.5 ps at FF | `make own-skew`, flat part |
| Flat timing of the whole hierarchy | 0 | setup -1.6 ps at SS (`func`, `mbist`); hold at FF -31.9 ps (`func`, `mbist`), -16.2 ps (`scan_shift`), -34.2 ps (`scan_capture`) | `make own-flat-timing` |
| Scan flush, routed netlists | every chain repeats its input | lane 4 chains, 3,364 flops; top with its lanes 38 chains, 34,225 flops | `make own-scan-shift` |
| Scan chains in one clock domain | every chain | 6 top chains, each in one domain | `make own-scan-domains` |

IR before and after the hot-spot fixes (the lane's second M5 and M6 straps over the exponential lanes, the top's
second M7 pairs over the same place in each lane), worst static drop per rail at the workload's power:

| Level and run | Rail | Before the fix | After the fix | Runs |
|---|---|---|---|---|
| Lane, sign-off | VDD | 0.712% | 0.672% | `make lane-grid-before`; lane whole run |
| Lane, sign-off | VSS | 0.697% | 0.434% | same |
| Top, sign-off (`tool:` row) | VDD | 3.262% | 3.254% | `make top-grid-before`; top whole run |
| Top, sign-off (`tool:` row) | VSS | 2.945% | 2.944% | same |
| Top, lanes' power spread | VDD | 1.461% | 1.456% | `make own-ir-spread-before`; `make own-ir-spread` |
| Top, lanes' power spread | VSS | 1.402% | 1.396% | same |
| Both levels at 1.25 times (lane sign-off plus top spread) | VDD | 2.716% | 2.660% | sums of the rows above; `make own-ir-sum` |
| Both levels at 1.25 times | VSS | 2.624% | 2.288% | same |

The top's worst drop sits at a clock buffer of channel 1's root tree at (202.1, 214.4) um (spread run) or at
the lane centres (sign-off's point load), away from the fix, so its figures hardly move; the lane's worst drop moves from the exponential
lanes to the free tree's buffer in the west strip.

The IR analysis of `signoff` draws each hardened lane's power at the middle of each of the lane's M6 supply
straps. In the top's `ir/VDD.current.csv` of this run, every M6 segment of `u_lane0`'s straps next to
x = 105.582 um, the lane's centre, carries about 1.9 mA into that column (for example `M6,100.4000,13.1670,
M6,105.5820,13.1670,1.898e-03`), so the worst drop sits at a lane centre. This is listed as a fault of the
command (a `tool:` row in `signoff/pending`), and `scripts/ir_spread.tcl` (`make own-ir-spread`) stands in for
it: the same layout, bumps and power, with each lane's power spread over its straps by the lane's own power
map, scaled to the lane's 64.66 mW. The IR sum takes the lane's sign-off figure and the top's spread figure.

![Routed top](doc/images/syenite_fp_routed.png)

*The routed top of release 1.0 after its ECO stage (808.656 x 334.8 um) with its M8 and M9 straps and the V7 and V8
cuts hidden: eight lanes in two rows of four, the spine between the rows and the channels between the
columns. Written by `scripts/layout_picture.tcl` (`LAYOUT_ROUTING=1`, `LAYOUT_HIDE_LAYERS="V7 M8 V8 M9"`,
`LAYOUT_PIXELS=1200`) from the top's `eco/6_final.odb`.*

![Top after its clock tree](doc/images/syenite_fp_cts.png)

*The fifth top after its clock tree step (the sixth was built the same way): the top's cells spread along the spine and into the channels at a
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
| `scripts/` | Project checks: floorplan and scan targets, placed timing, four-state reset simulation, scan flush of both levels, flat timing, skew, utilization, SLVT share, clock-buffer density, IR sum, the top's IR with spread lane power, both levels' grids before their hot-spot fixes, lane boundary in view and flat timing, layout picture, pin order, power-virus activity (`make activity`), size table (`make size-table`) |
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
whole `signoff run` of each level, the IR runs of both levels without their hot-spot fixes (`make
lane-grid-before`, `make top-grid-before`, `make own-ir-spread-before`), and the project's own checks
with their failing cases (`flow/own_checks.mk`): flat timing of the whole hierarchy in sta in every mode at
both corners, skew per lane and across levels, lane utilization, SLVT share, clock-buffer density, IR of both
levels per rail at 1.25 times, the top's IR with each lane's power spread over its supply straps (a stand-in
for the sign-off IR figure, see above), the scan flush of every chain of both levels, the clock domain of
each of the top's chains, and the paths across the lane pins timed with the lanes' Liberty views and flat, side
by side. It also writes the hand-off views of both levels and their pin orders (`make views`, listed in the
integration notes). It takes several hours and runs outside CI. The top's ECO stage runs the lane boundary
check on the routed top first in `func`, `scan_shift` and `scan_capture`, and each of its sessions times the
lane pins with the corrections that it writes for its mode (record *Lane boundary, view against flat*).

## Open items

Each sign-off miss below stands in `signoff/pending` with its figure, from the release run's whole runs, and
each own-check miss in the same file under its check's name.

- Top slew: 0.575 ns at SS on 11 pins of the `test_mode` net against 0.32 ns. The ECO's repair buffered the
  net with BUFx8 cells about 190 um apart, which met the limit on placement estimates and missed it once
  routed (record *Release 1.0: the top from a clean checkout*). A second ECO pass on the routed result with its
  own extraction is the planned fix and has not been run.
- Lane skew 90.0 ps at SS against 80 ps (77.5 ps at FF), and flat skew 129.9 ps at SS against 100 ps (114.5 ps at FF), set by the lane's own tree.
  The lane's tree step now puts each branch buffer on its loads, and a lane built so reads 52.6 ps at SS and
  passes its whole run, but the top has not been rebuilt on it, so the release keeps the old lane.
- Flat hold at FF: -31.9 ps in `func` and `mbist`, -16.2 ps in `scan_shift` and -34.2 ps in `scan_capture`, on paths
  from the `scan_in` ports into the lanes' first scan flops (`scan_in[11]` into `u_lane2`). The boundary check
  that steered the release's ECO compared only the lanes' functional pins. It now compares the scan pins too,
  and on the release top its corrections read these paths as flat does (-30.2 ps), but no ECO with them has
  been routed yet. Flat setup reads -1.6 ps at SS in `func` and `mbist` inside `u_lane0` and `u_lane2`
  (`u_bank4/voxel[3]` into `u_interp/partial_low[4][20]`), where the lane alone meets +1.39 ps.
- Top IR from sign-off (VDD 3.254%, VSS 2.944%) is set by the command's point load at each lane strap's middle
  (a `tool:` row, the same with signoff 1.6d); the spread-load stand-in passes at 1.456% and 1.396%.
- `make signoff` stopped after the top's whole run failed, and its remaining lines were run by hand in the
  same build (see *Targets and results*). The recipe is fixed, and has not yet been run end to end since.
- The fakeram views are typical only, so every timing and power figure is an estimate.
