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

**Status: the lane is signed off; the top is not.** Release 1.0 (commit 0ad8be4, tag `release-1.0`) is the
last build whose top meets setup and hold in every mode (+2.2 ps and +1.4 ps). The figures below are those of
the build of 2026-12-25 on the lane with the new tree (*build 1.1* in the run records): `make signoff` on a
clean clone of commit d3b8451 (6 threads for the lane's flow, 8 for the top's, 4 for the lane's whole run).
Its lane flow stages from synthesis to route were taken from an earlier build of the same lane files at the
same thread count (the lane's ECO result it then rebuilt was bit for bit that build's), and the clone was
brought to commit b4fc4fd, which changes only the ECO's slew script, before the top's ECO reached that
script. `make signoff` ran to its end in 5 h 3 min and failed only on the top's whole run and the flat timing
check; its views, activity, size table and every failing case passed. The own checks were also run on the same
databases into `build/own_early` while the top's whole run went on (`make -k -j4 own-checks
OWN=build/own_early`, `make own-ir-spread-before OWN=build/own_early`), with the same figures as the recipe's
own run in `build/own`.

The lane's whole run gives SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt, levels and faults not
applicable), with skew 52.6 ps at SS. The top now meets slew and capacitance on every pin, lane inputs and
output ports included, the skew across levels (85.0 ps at SS) and the clock-buffer density, and it passes
DRC, LVS and routing. It misses setup by 73.1 ps at SS (125 endpoints, reset-tree paths into clock-gate
enables and merge grants), hold by 2.2 ps at FF (3 endpoints in each test mode; 0.5 ps on one in `func` and `mbist`) and clock slew at TT on one
register (66.3 ps against 60 ps); its IR figure is a `tool:` row, for which the project's stand-in passes.
Setup at the ECO's input was -53.1 ps on this top against -3.5 ps on release 1.0's (the causes are under *Open
items*). The top's verdict is SIGNOFF FAIL on slack, clocks and record; the record check compared setup with
the sixth top's figure in `runs/signoff.csv`, which now holds build 1.1's figures of both levels as read from
their reports.

The RTL is frozen (see *RTL freeze* in the specification). Later RTL changes need a reason from a report, a
review or a failing test.

## Targets and results

The figures come from build 1.1: the lane's whole run (`make lane-signoff`, that is `signoff run
signoff/fp_lane.toml -j 4`, build/signoff/fp_lane/report.json), the top's whole run (`make top-signoff`,
`signoff run signoff/syenite_fp.toml -j 8`, build/signoff/syenite_fp/report.json) and the own checks on the
same databases (`make own-checks`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Result interval, one lane, `EXP_LANES` = 1 | 32 cycles | 32 | lane whole run, bench workload |
| Ray latency, input to result register | 80 cycles | 77 | same run |
| Lane cells at synthesis | 52,000 (1.5 times that in the netlist) | 46,078 | same run, size check |
| Lane setup slack, SS, `func` and `mbist` | 0 | +1.03 ps | lane whole run |
| Lane hold slack, every mode and corner | 0 | +4.34 ps | same run |
| Lane slew, capacitance, port skew, clock slew | the limits | met (port skew 25.4 ps, clock slew 43.7 ps at TT) | same run |
| Lane DRC, LVS, routing | clean | clean | same run |
| Lane IR drop, workload power | 0.8% a rail | VDD 0.357%, VSS 0.476% | same run |
| Lane power in the virus window | none | 64.55 mW | same run |
| Lane utilization, routed | 52% within one point | 51.99% | `make own-utilization` |
| SLVT share | at most 35% | lane 17.78%, top 10.99% of cells | `make own-slvt-share` |
| Lane clock skew | 80 ps | 52.6 ps at SS, 41.8 ps at FF | `make own-skew`, lane part |
| Clock-buffer density in 20 x 20 um windows | 3 times the mean | lane 2.70, top 2.81 | `make own-clock-buffer-density` |
| Coverage of the RTL | 90% of lines and branches | lane 100% and 100%; top 100% and 100% | both whole runs |
| Mutants | 85% of 30, 70% of 20 in control | lane 100% and 100%; top 100% and 100% | both whole runs |
| Top setup, SS, `func` and `mbist` | 0 | -73.1 ps, 125 endpoints, TNS -2.116 ns (`u_reset_tree/column_reset[1]` into `column[1].queue[1]`'s clock-gate enable) | top whole run |
| Top hold, every mode and corner | 0 | -2.2 ps at FF in `scan_shift` and `scan_capture` (3 endpoints, `u_apb/request_data[3]` into `u_core_regs/lane_enable[3]`); -0.5 ps at FF in `func` and `mbist` (1 endpoint) | same run |
| Top port skew, `clk` at SS | 44.65 ps | 25.3 ps (36.8 ps at TT, 44.2 ps at FF) | same run |
| Top clock slew at TT | 60 ps | 66.3 ps at `u_accept_pipe/stage[0][1]`, the only pin over | same run |
| Top capacitance and slew | Liberty's limits; 320 ps, lane inputs and ports too | met | same run |
| Top DRC, LVS, routing | clean | clean (router 0, deck of 258 rules 0, LVS with no short or open) | same run |
| Top IR drop, workload power (sign-off) | 1.6% a rail | VDD 3.248%, VSS 2.939%, at lane centres (a fault of the command, below) | same run |
| Top IR drop, lanes' power spread over their straps | 1.6% a rail | VDD 1.309%, VSS 0.908%, at the delay cells `tree_delay9199` and `tree_delay9198` (201.8, 143.6) um | `make own-ir-spread` |
| IR of both levels at 1.25 times the virus power | 3% a rail | VDD 2.082%, VSS 1.730% (lane's sign-off figure plus the top's spread figure) | `make own-ir-sum` |
| Top power in the virus window | none | 532.3 mW | top whole run |
| Skew across levels, flat | 100 ps | 85.0 ps at SS, 85.5 ps at FF | `make own-skew`, flat part |
| Flat timing of the whole hierarchy | 0 | setup -72.6 ps at SS (`func`, `mbist`); hold at FF -6.5 ps (`func`, `mbist`), -2.1 ps (`scan_shift`), -9.7 ps (`scan_capture`), at `ray_data` ports into column 0's spine registers | `make own-flat-timing` |
| Scan flush, routed netlists | every chain repeats its input | lane 4 chains, 3,364 flops; top with its lanes 38 chains, 34,225 flops | `make own-scan-shift` |
| Scan chains in one clock domain | every chain | 6 top chains, each in one domain | `make own-scan-domains` |

IR before and after the hot-spot fixes (the lane's second M5 and M6 straps over the exponential lanes, the top's
second M7 pairs over the same place in each lane), worst static drop per rail at the workload's power:

| Level and run | Rail | Before the fix | After the fix | Runs |
|---|---|---|---|---|
| Lane, sign-off | VDD | 0.569% | 0.357% | `make lane-grid-before`; lane whole run |
| Lane, sign-off | VSS | 0.689% | 0.476% | same |
| Top, sign-off (`tool:` row) | VDD | 3.255% | 3.248% | `make top-grid-before`; top whole run |
| Top, sign-off (`tool:` row) | VSS | 2.940% | 2.939% | same |
| Top, lanes' power spread | VDD | 1.310% | 1.309% | `make own-ir-spread-before`; `make own-ir-spread` |
| Top, lanes' power spread | VSS | 0.911% | 0.908% | same |
| Both levels at 1.25 times (lane sign-off plus top spread) | VDD | 2.349% | 2.082% | sums of the rows above; `make own-ir-sum` |
| Both levels at 1.25 times | VSS | 2.000% | 1.730% | same |

The top's worst drop sits at the delay cells of a tree branch at the mouth of channel 1 (spread run) or at the
lane centres (sign-off's point load), away from the fix, so its figures hardly move; the lane's worst drop
moves from the exponential lanes to the buffers of its register tree.

The IR analysis of `signoff` draws each hardened lane's power at the middle of each of the lane's M6 supply
straps. In the top's `ir/VDD.current.csv` of this run, every M6 segment of `u_lane0`'s straps next to
x = 105.582 um, the lane's centre, carries about 1.9 mA into that column (for example `M6,100.4000,13.1670,
M6,105.5820,13.1670,1.895e-03`), so the worst drop sits at a lane centre. This is listed as a fault of the
command (a `tool:` row in `signoff/pending`), and `scripts/ir_spread.tcl` (`make own-ir-spread`) stands in for
it: the same layout, bumps and power, with each lane's power spread over its straps by the lane's own power
map, scaled to the lane's 64.55 mW. The IR sum takes the lane's sign-off figure and the top's spread figure.

![Routed top](doc/images/syenite_fp_routed.png)

*The routed top of build 1.1 after its ECO stage and slew pass (808.656 x 334.8 um) with its M8 and M9 straps and the V7
and V8 cuts hidden: eight lanes in two rows of four, the spine between the rows and the channels between the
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
lane pins with the corrections that it writes for its mode (record *Lane boundary, view against flat*). Its
routed result is then extracted once more, and every input over 288 ps of slew there, lane pins and output
ports included, gets buffers along its routed wire before a last incremental route (record *Slew on extracted
wires*).

## Open items

Each sign-off miss below stands in `signoff/pending` with its figure, from build 1.1's whole runs, and each
own-check miss in the same file under its check's name.

- Top setup: -73.1 ps at SS in `func` and `mbist`, 125 endpoints (TNS -2.116 ns). The worst paths run from
  `u_reset_tree/column_reset[1]` across the die into the enables of the queues' clock-gate copies. Each gate's
  enable net feeds every copy of that gate (before the ECO, 17 copies on the worst path, with 93 ps of wire and
  0.28 ns of slew at the enable), and the copy's clock pin takes the edge at 707.6 ps against 896.2 ps at the
  launching register (early and late, with the 5% derates). The rest are column 2's merge grants. At the ECO's
  input this top read -53.1 ps where release 1.0's read -3.5 ps with the same netlist: its global-route step
  ended setup repair at +0.5 ps and reported -58.9 ps after its hold repair and last route update. The ECO's
  view read -45.4 ps after its resizing, and the whole run -73.1 ps after the ECO's route, slew pass and second
  route. A copy of each enable's driver beside each gate copy, judged at global route, made it worse (-64.8 ps
  against -58.9 ps, record *Copies of the gate enables*), so buffering each enable net as a tree towards its
  copies is the next fix.
- Top hold at FF: -2.2 ps in `scan_shift` and `scan_capture` (3 endpoints, `u_apb/request_data[3]` into
  `u_core_regs/lane_enable[3]`, the APB tree 5.7 ps before the core's at the tree step) and -0.5 ps in `func`
  and `mbist` (1 endpoint, column 2's ray skid). The ECO's view met hold by at least 5.0 ps in every mode before
  its slew pass, whose buffers and route came after it.
- Top clock slew at TT: 66.3 ps at `u_accept_pipe/stage[0][1]` against 60 ps. The tree step's new repeater for
  a west-ports leaf net that reached 183 um stands at the median of its two far loads, which for two loads is
  the farther one, so the other register hangs 93 um from the balance buffers placed there. The tree step now
  puts the repeater at the middle of its loads (x = 200.7 um against 247.2 um on the same placed top); that has
  not been routed.
- Flat timing: setup -72.6 ps at SS (the paths above); hold at FF -6.5 ps in `func` and `mbist`, -2.1 ps in
  `scan_shift` and -9.7 ps in `scan_capture`, from `ray_data` ports into column 0's spine registers (the port
  budgets count from the mean register arrival, which flat timing takes over the lanes' registers too).
- Top IR from sign-off (VDD 3.248%, VSS 2.939%) is set by the command's point load at each lane strap's middle
  (a `tool:` row; the same command on release 1.0's top gave the same figures again on 2026-12-25); the
  spread-load stand-in passes at 1.309% and 0.908%.
- The fakeram views are typical only, so every timing and power figure is an estimate.
