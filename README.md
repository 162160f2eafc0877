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
the build of 2026-12-25, evening (*build 1.2* in the run records): `make signoff` on a clean clone of commit
c4698fc, which keeps the reset tree's four registers apart (6 threads for the lane's flow, 8 for the top's, 4
for the lane's whole run). The clone was brought to commit 2ca12eb (the ECO's hold margins and the SDC's ECO
input hold, neither read before the ECO) before the top's flow began, and to d63f26c (pending rows) before
the top's whole run. The lane's flow stages from synthesis to route were taken from build 1.1's lane of the
same files at the same thread count, and the lane's ECO result it rebuilt was bit for bit build 1.1's.
`make signoff` ran to its end in 4 h 19 min and failed on the top's whole run (its record check, below) and
on three own checks (flat timing, skew across levels and the spread-load IR run); the IR sum and its failing
case wait on the spread run, so they did not run there, and the IR sum was computed by hand with
`scripts/ir_sum.py` from the same files. Its views, activity, size table and every other failing case
passed. The own checks were also run on the same databases into `build/own_early`
while the top's whole run went on (`make -k -j4 own-checks OWN=build/own_early`, `make own-ir-spread-before
OWN=build/own_early`). The top's whole run failed its record check, since `runs/signoff.csv` held build 1.1's
setup; with the file and the pending rows renewed from that run (commit 4fa3d8a), the top's whole run was
repeated on the same database (`signoff run signoff/syenite_fp.toml -j 6 --out
build/signoff/syenite_fp.rerun`), which gave SIGNOFF OPEN: 27 checks passed, and only the pending rows (setup
and the IR `tool:` rows) fail.

The lane's whole run gives SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt, levels and faults not
applicable), with skew 52.6 ps at SS. The top passes hold in every mode and corner (+2.8 ps worst, at FF),
slew and capacitance on every pin, clock slew (46.4 ps at TT at most on a register) and port skew, DRC, LVS
and routing. It misses setup by 42.0 ps at SS on 7 endpoints of the merge stages' grant paths (-73.1 ps on
125 endpoints in build 1.1), whose launching and capturing registers the tree step had put in the register
groups of two channels, so that the 5% derates act on both clock paths from the trunk's riser down. The tree
step now puts each module's registers in one group: on the same placed top the routed result read +6.3 ps at
the ECO's input against -46.6 ps (record *Register groups by module*); no whole run of it exists yet. The
top's IR figure is a `tool:` row, and the project's stand-in for it now misses on VDD (1.874% against 1.6%).

The RTL is frozen (see *RTL freeze* in the specification). Later RTL changes need a reason from a report, a
review or a failing test.

## Targets and results

The figures come from build 1.2: the lane's whole run (`make lane-signoff`, that is `signoff run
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
| SLVT share | at most 35% | lane 17.78%, top 10.84% of cells | `make own-slvt-share` |
| Lane clock skew | 80 ps | 52.6 ps at SS, 41.8 ps at FF | `make own-skew`, lane part |
| Clock-buffer density in 20 x 20 um windows | 3 times the mean | lane 2.70, top 2.73 | `make own-clock-buffer-density` |
| Coverage of the RTL | 90% of lines and branches | lane 100% and 100%; top 100% and 100% | both whole runs |
| Mutants | 85% of 30, 70% of 20 in control | lane 100% and 100%; top 100% and 100% | both whole runs |
| Top setup, SS, `func` and `mbist` | 0 | -42.0 ps, 7 of 16,999 endpoints, TNS -0.171 ns (`column[0].u_merge/grant[2]` into its skid registers; `column[1].u_merge/grant[2]` into its output registers) | top whole run |
| Top hold, every mode and corner | 0 | +2.8 ps (at FF, every mode) | same run |
| Top port skew, `clk` at SS | 44.65 ps | 32.5 ps (31.1 ps at TT, 29.9 ps at FF) | same run |
| Top clock slew at TT | 60 ps | 46.4 ps at `u_accept_pipe/stage[0][0]` | same run |
| Top capacitance and slew | Liberty's limits; 320 ps, lane inputs and ports too | met | same run |
| Top DRC, LVS, routing | clean | clean (router 0, deck of 258 rules 0, LVS with no short or open) | same run |
| Top IR drop, workload power (sign-off) | 1.6% a rail | VDD 3.248%, VSS 2.939%, at lane centres (a fault of the command, below) | same run |
| Top IR drop, lanes' power spread over their straps | 1.6% a rail | VDD 1.874% (over), VSS 0.987%, VDD at the clock leaf buffer `clkbuf_leaf_60_channel_2_root_clk` (401.3, 121.5) um in the channel between lanes 1 and 2 | `make own-ir-spread` |
| IR of both levels at 1.25 times the virus power | 3% a rail | VDD 2.788%, VSS 1.829% (lane's sign-off figure plus the top's spread figure, each times 1.25) | `scripts/ir_sum.py` by hand, since `make own-ir-sum` waits on the spread run, which failed |
| Top power in the virus window | none | 531.5 mW | top whole run |
| Skew across levels, flat | 100 ps | 100.3 ps at SS (over: `column[2].queue[0]`'s registers at 879.3 ps, lane 4's exponential unit at 779.0 ps), 81.7 ps at FF | `make own-skew`, flat part |
| Flat timing of the whole hierarchy | 0 | setup -38.1 ps at SS (`func`, `mbist`; the merge grant paths); hold -10.5 ps at FF in every mode (`u_lane1/u_mbist/mbist_fail[0]` into `column[1].u_status_pipe`) | `make own-flat-timing` |
| Scan flush, routed netlists | every chain repeats its input | lane 4 chains, 3,364 flops; top with its lanes 38 chains, 34,227 flops | `make own-scan-shift` |
| Scan chains in one clock domain | every chain | 6 top chains, each in one domain | `make own-scan-domains` |

IR before and after the hot-spot fixes (the lane's second M5 and M6 straps over the exponential lanes, the top's
second M7 pairs over the same place in each lane), worst static drop per rail at the workload's power:

| Level and run | Rail | Before the fix | After the fix | Runs |
|---|---|---|---|---|
| Lane, sign-off | VDD | 0.569% | 0.357% | `make lane-grid-before`; lane whole run |
| Lane, sign-off | VSS | 0.689% | 0.476% | same |
| Top, sign-off (`tool:` row) | VDD | 3.255% | 3.248% | `make top-grid-before`; top whole run |
| Top, sign-off (`tool:` row) | VSS | 2.940% | 2.939% | same |
| Top, lanes' power spread | VDD | 1.878% | 1.874% | `make own-ir-spread-before`; `make own-ir-spread` |
| Top, lanes' power spread | VSS | 0.986% | 0.987% | same |
| Both levels at 1.25 times (lane sign-off plus top spread) | VDD | 3.059% | 2.788% | sums of the rows above; `make own-ir-sum` |
| Both levels at 1.25 times | VSS | 2.094% | 1.829% | same |

The top's worst drop sits at a clock leaf buffer in the channel between lanes 1 and 2 (spread run) or at the
lane centres (sign-off's point load), away from the fix, so its figures hardly move; the lane's worst drop
moves from the exponential lanes to the buffers of its register tree. In build 1.1 the spread run's worst VDD
drop was 1.309%, at tree delay cells at the mouth of channel 1.

The IR analysis of `signoff` draws each hardened lane's power at the middle of each of the lane's M6 supply
straps. In the top's `ir/VDD.current.csv` of build 1.2's run (and build 1.1's), every M6 segment of `u_lane0`'s straps next to
x = 105.582 um, the lane's centre, carries about 1.9 mA into that column (for example `M6,100.4000,13.1670,
M6,105.5820,13.1670,1.895e-03`), so the worst drop sits at a lane centre. This is listed as a fault of the
command (a `tool:` row in `signoff/pending`), and `scripts/ir_spread.tcl` (`make own-ir-spread`) stands in for
it: the same layout, bumps and power, with each lane's power spread over its straps by the lane's own power
map, scaled to the lane's 64.55 mW. The IR sum takes the lane's sign-off figure and the top's spread figure.

![Routed top](doc/images/syenite_fp_routed.png)

*The routed top of build 1.2 after its ECO stage and slew pass (808.656 x 334.8 um) with its M8 and M9 straps and the V7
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
synthesized top, the floorplan check with its failing case, the ECO's search for wires ending on a gcell border,
and the joining of parasitics across a level's pins that flat timing uses (`make spef-stitch-cases`: a small
block whose two boundary drivers are partially annotated when its extraction and the top's are read apart, and
carry both levels' wire when joined).

`make signoff` rebuilds both levels from a clean checkout to GDS (the lane with its ECO stage), runs the
whole `signoff run` of each level, the IR runs of both levels without their hot-spot fixes (`make
lane-grid-before`, `make top-grid-before`, `make own-ir-spread-before`), and the project's own checks
with their failing cases (`flow/own_checks.mk`): flat timing of the whole hierarchy in sta in every mode at
both corners (each net across a lane pin read as one network joined from both levels' extractions by
`scripts/spef_stitch.py`, since OpenSTA leaves such a net's driver with pin loads only; a session fails on any
partially annotated driver), skew per lane and across levels, lane utilization, SLVT share, clock-buffer density, IR of both
levels per rail at 1.25 times, the top's IR with each lane's power spread over its supply straps (a stand-in
for the sign-off IR figure, see above), the scan flush of every chain of both levels, the clock domain of
each of the top's chains, and the paths across the lane pins timed with the lanes' Liberty views and flat, side
by side. It also writes the hand-off views of both levels and their pin orders (`make views`, listed in the
integration notes). It takes several hours and runs outside CI. The top's ECO stage runs the lane boundary
check on the routed top first in `func`, `scan_shift` and `scan_capture`, and each of its sessions times the
lane pins with the corrections that it writes for its mode (record *Lane boundary, view against flat*), and
it repairs hold to 10 ps in every mode with each input held 10 ps before its budget (the SDC's *ECO hold at
input ports*), with each delay cell sized to its path's miss and stepped down where it then misses setup
(record *syenite_fp ECO stage and whole run*, *Delay cells sized to the miss*). Its
routed result is then extracted once more, and every input over 288 ps of slew there, lane pins and output
ports included, gets buffers along its routed wire before a last incremental route (record *Slew on extracted
wires*).

## Open items

Each sign-off miss below stands in `signoff/pending` with its figure, from build 1.2's whole runs, and each
own-check miss in the same file under its check's name.

- Top setup: -42.0 ps at SS in `func` and `mbist`, 7 endpoints (TNS -0.171 ns), from the grant registers of
  column 0's and column 1's merge stages into their skid and output registers. The tree step put the grant
  registers and the data registers of each of these modules into the register groups of two channels, so
  their clock paths part at the trunk's riser and the 5% derates act on about 700 ps of each: at the ECO's
  input the worst path read -46.6 ps with the derates and +56.8 ps without. The ECO's resizing brought its view
  to -8.9 ps, and the routed result read -42.0 ps. Build 1.1's reset-tree misses are gone with the reset
  tree's four registers kept apart (global route of the same top: 0.0 ps at the end of the step against
  -58.9 ps). The tree step now puts each module's registers in the group of the channel nearest their mean
  (commit 391741f): on build 1.2's placed top its routed result read +6.3 ps at the ECO's input (TNS 0). Its
  ECO's view then read -33.2 ps after hold repair to 10 ps (the hold cells took about 40 ps of setup), and its
  route was killed when the machine ran out of memory; no whole run of it exists yet.
- Flat timing: setup -38.1 ps at SS (the same paths); hold -10.5 ps at FF in every mode, from
  `u_lane1/u_mbist/mbist_fail[0]` (clocked at 521.2 ps) into `column[1].u_status_pipe/stage[0][6]` (616.0 ps),
  a lane output that the ECO repaired against the lane's view with the boundary corrections, which left this
  pin 10.5 ps short of flat timing.
- Skew across levels at SS: 100.3 ps against 100 ps, between `column[2].queue[0]`'s registers (879.3 ps) and
  lane 4's exponential unit (779.0 ps); the tree target rose from 850.1 ps (build 1.1) to 868.6 ps, while the
  lanes' registers stayed where their pins put them.
- Top IR: sign-off's figure (VDD 3.248%, VSS 2.939%) is set by the command's point load at each lane strap's
  middle (a `tool:` row; the same figures on builds 1.1 and 1.2 and on release 1.0's top with signoff 1.6d).
  The spread-load stand-in now misses on VDD: 1.874% against 1.6% at `clkbuf_leaf_60_channel_2_root_clk`
  (401.3, 121.5) um, a leaf buffer of channel 2's tree in the 12 um channel between lanes 1 and 2 (1.309% in
  build 1.1, at tree delay cells at the mouth of channel 1). The IR sum at 1.25 times passes (2.788%, 1.829%).
- Top clock insertion: the tree target is 868.6 ps at SS, 97% of the period. Every path between register
  groups pays the 5% derates on nearly all of it, which is what the setup miss above is made of.
- The fakeram views are typical only, so every timing and power figure is an estimate.
