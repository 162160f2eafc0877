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
last release. The figures below are those of *build 1.7* (2026-12-26): commits 6945eef to 3737e7c on an empty
build folder, from synthesis of both levels (the lane's flow at 6 threads, the top's at 8, as the Makefile
sets them), run as `make -k -j3 lane-signoff top-signoff lane-grid-before top-grid-before`, the first stage of
`make signoff`. It is the first build under constraints that time `scan_en` against `scan_clk` in the test
modes and the registers behind clock gates in `scan_shift`, with the flat and boundary checks judging setup
and hold at both corners (record *Scan-mode timing and hold at SS across the lane pins*). The own checks ran
beside the top's whole run on sign-off's extraction of the same top database (`make -k -j3 own-checks ...
OWN=build/own_early TOP_SIGNOFF=build/signoff/syenite_fp.own_input`), and the IR spread and sum on the whole
run's power once it had ended. The rest of `make signoff`'s second stage (views, power-virus activity, pin
order case) was not run on this build.

The lane's whole run gives SIGNOFF PASS (29 checks passed; frozen, antenna, rebuilt, levels and faults not
applicable): the layout is build 1.6's, with setup +1.03 ps at SS, hold +4.34 ps at FF and +29.2 ps at SS in
every mode, and setup +3,355 ps in the test modes. The top's whole run gives **SIGNOFF OPEN**:
only the IR `tool:` rows are open (29 checks passed). Setup is met (+10.7 ps at SS) and hold in every mode and
corner (+3.6 ps at FF in the test modes, +9.9 ps in `func`, +14.2 ps at SS), port skew reads 22.7 ps at SS
(29.7 ps at FF) against 44.65 ps, with clock slew (44.8 ps at TT), crossings, DRC, LVS, routing and the record.
Every own check that ran passes on the same database: flat timing, setup and hold in every mode at both
corners (setup +4.6 ps at SS in `func` and `mbist`; hold +4.3 ps in `func` and +3.6 ps in the test modes at
FF, +14.2 ps and +7.2 ps at SS), skew 52.6 ps in a lane and 85.2 ps across levels at SS (86.6 ps at FF), lane
utilization 51.99%, SLVT share 17.78% (lane) and 10.73% (top), clock-buffer density 2.70 (lane) and 2.77
(top) times the mean, IR of both levels at 1.25 times 1.596% (VDD) and 1.722% (VSS), the top's spread-load
IR 0.920% and 0.902%, the scan flush of every chain, one clock domain a chain, and the lane boundary tables in
`func` at SS and FF, and every failing case fails on its bad input.

The RTL is frozen (see *RTL freeze* in the specification). Later RTL changes need a reason from a report, a
review or a failing test.

## Targets and results

Every figure comes from build 1.7: the lane's whole run (`make lane-signoff`, that is `signoff run
signoff/fp_lane.toml -j 4`, build/signoff/fp_lane/report.json), the top's whole run (`make top-signoff`, that
is `signoff run signoff/syenite_fp.toml -j 8`, build/signoff/syenite_fp/report.json), and the own checks on
those runs' files.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Result interval, one lane, `EXP_LANES` = 1 | 32 cycles | 32 | lane whole run, bench workload |
| Ray latency, input to result register | 80 cycles | 77 | same run |
| Lane cells at synthesis | 52,000 (1.5 times that in the netlist) | 46,078 | same run, size check |
| Lane setup slack, SS, `func` and `mbist` | 0 | +1.03 ps | lane whole run |
| Lane hold slack, every mode and corner | 0 | +4.34 ps at FF, +29.2 ps at SS | same run |
| Lane setup slack, test modes | 0 | +3,355 ps at SS (`scan_en` to a clock gate's SE) | same run |
| Lane slew, capacitance, port skew, clock slew | the limits | met (port skew 30.3 ps, clock slew 43.7 ps at TT) | same run |
| Lane DRC, LVS, routing | clean | clean | same run |
| Lane IR drop, workload power | 0.8% a rail | VDD 0.357%, VSS 0.476% | same run |
| Lane power in the virus window | none | 64.55 mW | same run |
| Lane utilization, routed | 52% within one point | 51.99% | `make own-utilization` |
| SLVT share | at most 35% | lane 17.78%, top 10.73% of cells | `make own-slvt-share` |
| Lane clock skew | 80 ps | 52.6 ps at SS, 41.8 ps at FF | `make own-skew`, lane part |
| Clock-buffer density in 20 x 20 um windows | 3 times the mean | lane 2.70, top 2.77 | `make own-clock-buffer-density` |
| Coverage of the RTL | 90% of lines and branches | lane 100% and 100%; top 100% and 100% | both whole runs |
| Mutants | 85% of 30, 70% of 20 in control | lane 100% and 100%; top 100% and 100% | both whole runs |
| Top setup, SS, `func` and `mbist` | 0 | +10.7 ps | top whole run |
| Top setup slack, test modes | 0 | +4,850 ps at SS | same run |
| Top hold, every mode and corner | 0 | +3.6 ps (at FF, `scan_shift` and `scan_capture`; +9.9 ps in `func`); +14.2 ps at SS in every mode | same run |
| Top port skew, `clk` | 44.65 ps | 22.7 ps at SS, 26.3 ps at TT, 29.7 ps at FF (build 1.3: 49.4 ps at SS) | same run |
| Top port skew, `scan_clk` | 500 ps | 130.5 ps at FF, over the 7,315 registers that `scan_en` reaches in `scan_capture` | same run |
| Top clock slew at TT | 60 ps | 44.8 ps | same run |
| Top capacitance and slew | Liberty's limits; 320 ps, lane inputs and ports too | met | same run |
| Top DRC, LVS, routing | clean | clean (router 0 violations, DRC deck 0, LVS with no short or open) | same run |
| Top IR drop, workload power (sign-off) | 1.6% a rail | VDD 3.247%, VSS 2.940%, at lane centres (a fault of the command, below) | same run |
| Top IR drop, lanes' power spread over their straps | 1.6% a rail | VDD 0.920% at `clkbuf_3_0_0_channel_2_root_clk` (407.4, 135.0) um, VSS 0.902% at `clkbuf_2_3_0_west_ports_root_clk` (80.9, 155.3) um | `make own-ir-spread` |
| IR of both levels at 1.25 times the virus power | 3% a rail | VDD 1.596%, VSS 1.722% (lane's sign-off figure plus the top's spread figure, each times 1.25) | `make own-ir-sum` |
| Top power in the virus window | none | 531.9 mW | top whole run |
| Skew across levels, flat | 100 ps | 85.2 ps at SS, 86.6 ps at FF (build 1.3: 100.2 and 107.5 ps) | `make own-skew`, flat part |
| Flat timing of the whole hierarchy, setup and hold in every mode at SS and FF | 0 | setup +4.6 ps at SS in `func` and `mbist` (build 1.4: -4.4 ps at five ray and tile inputs), +4,834 ps in the test modes; hold at FF +4.3 ps in `func` and `mbist` and +3.6 ps in the test modes, at SS +14.2 ps and +7.2 ps; no register without a clock edge | `make own-flat-timing` |
| Scan flush, routed netlists | every chain repeats its input | lane 4 chains, 3,364 flops; top with its lanes 38 chains, 34,227 flops | `make own-scan-shift` |
| Scan chains in one clock domain | every chain | 6 top chains, each in one domain | `make own-scan-domains` |

IR before and after the hot-spot fixes (the lane's second M5 and M6 straps over the exponential lanes, the top's
second M7 pairs over the same place in each lane), worst static drop per rail at the workload's power, on
build 1.7, which reads build 1.6's figures but for the top's spread VSS drop before the fix (0.902%, was
0.903%):

| Level and run | Rail | Before the fix | After the fix | Runs |
|---|---|---|---|---|
| Lane, sign-off | VDD | 0.569% | 0.357% | `make lane-grid-before`; lane whole run |
| Lane, sign-off | VSS | 0.689% | 0.476% | same |
| Top, sign-off (`tool:` row) | VDD | 3.255% | 3.247% | `make top-grid-before`; top whole run |
| Top, sign-off (`tool:` row) | VSS | 2.941% | 2.940% | same |
| Top, lanes' power spread | VDD | 0.921% | 0.920% | `make own-ir-spread-before`; `make own-ir-spread` |
| Top, lanes' power spread | VSS | 0.902% | 0.902% | same |
| Both levels at 1.25 times (lane sign-off plus top spread) | VDD | 1.863% | 1.596% | sums of the rows above; `make own-ir-sum` |
| Both levels at 1.25 times | VSS | 1.989% | 1.722% | same |

On build 1.2 the top's worst drop sat at a clock leaf buffer in the channel between lanes 1 and 2 (spread run)
or at the lane centres (sign-off's point load), away from the M7 fix, so its figures hardly moved; the lane's
worst drop moves from the exponential lanes to the buffers of its register tree. The spread run's hot spot was
the west end of that channel's rails, 4.5 um from the nearest VDD strap, since the strap pitch had put the
other one inside a lane's halo. Build 1.3's grid adds M5 pairs in each strip of rows beside a lane (record
*syenite_fp IR drop*, *Channel straps*): on build 1.2's routed top with its grid rebuilt, the spread run read
VDD 1.874% without and 0.746% with them (VSS 0.987% and 0.737%), and build 1.3's own top reads VDD 0.921% and
VSS 0.893% (builds 1.4 and 1.6: 0.920% and 0.902%).

The IR analysis of `signoff` draws each hardened lane's power at the middle of each of the lane's M6 supply
straps. In the top's `ir/VDD.current.csv` of build 1.2's run (and build 1.1's, 1.3's and 1.6's), every M6 segment of `u_lane0`'s straps next to
x = 105.582 um, the lane's centre, carries about 1.9 mA into that column (for example `M6,100.4000,13.1670,
M6,105.5820,13.1670,1.895e-03`), so the worst drop sits at a lane centre. This is listed as a fault of the
command (a `tool:` row in `signoff/pending`), and `scripts/ir_spread.tcl` (`make own-ir-spread`) stands in for
it: the same layout, bumps and power, with each lane's power spread over its straps by the lane's own power
map, scaled to the lane's 64.55 mW. The IR sum takes the lane's sign-off figure and the top's spread figure.

![Routed top](doc/images/syenite_fp_routed.png)

*The routed top of build 1.7 after its ECO stage (with the clock trim) and slew pass (808.656 x 334.8 um) with its M8 and M9 straps and the V7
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
and its failing cases, the lane flow through global placement, `signoff run --early` on the placed lane and the
synthesized top, the floorplan check with its failing case, the ECO's search for wires ending on a gcell border,
and the joining of parasitics across a level's pins that flat timing uses (`make spef-stitch-cases`: a small
block whose two boundary drivers are partially annotated when its extraction and the top's are read apart, and
carry both levels' wire when joined).

The four-state reset simulation (`make four-state`, Icarus) runs twice: in `func`, and in scan capture with
`test_mode` at 1 from time 0, where both resets act directly. In `func` the synchronizers' first outputs are
unknown, and a register that its reset leaves alone takes its next value from the unknown reset's else branch,
so only the scan capture run shows such a register on `apb_pready` or `apb_pslverr` while the resets are held.
Its failing cases (`make four-state-cases`) are an unreset lane result valid, which both runs reject, and an
unreset `apb_pready`, which the scan capture run rejects. The top bench's `resets` test also drops `presetn`
under back-to-back reads of ID from a master that does not see it, at two points one cycle apart, so that the
synchronized reset acts once while `apb_pready` is 1; the bench's APB reset watch then requires `apb_pready`,
`apb_pslverr` and `apb_prdata` at 0 from the third rising edge of `pclk` (interface note, *Resets*), and every
read that completes must return ID.

`make signoff` rebuilds both levels from a clean checkout to GDS (the lane with its ECO stage), runs the
whole `signoff run` of each level, the IR runs of both levels without their hot-spot fixes (`make
lane-grid-before`, `make top-grid-before`, `make own-ir-spread-before`), and the project's own checks
with their failing cases (`flow/own_checks.mk`): flat timing of the whole hierarchy in sta, setup and hold in
every mode at both corners (each net across a lane pin read as one network joined from both levels' extractions by
`scripts/spef_stitch.py`, since OpenSTA leaves such a net's driver with pin loads only; a session fails on any
partially annotated driver), skew per lane and across levels, lane utilization, SLVT share, clock-buffer density, IR of both
levels per rail at 1.25 times, the top's IR with each lane's power spread over its supply straps (a stand-in
for the sign-off IR figure, see above), the scan flush of every chain of both levels, the clock domain of
each of the top's chains, and the paths across the lane pins timed with the lanes' Liberty views and flat, side
by side, for setup and hold at both corners. It also writes the hand-off views of both levels and their pin orders (`make views`, listed in the
integration notes). It takes several hours and runs outside CI. The top's ECO stage runs the lane boundary
check on the routed top first in `func`, `scan_shift` and `scan_capture`, and each of its sessions times the
lane pins with the corrections that it writes for its mode, for setup and hold at SS and at FF (record *Lane
boundary, view against flat*), and
it repairs hold to 10 ps in every mode with each input held 10 ps before its budget (the SDC's *ECO margins at the ports*), with each delay cell sized to its path's miss and stepped down where it then misses setup
(record *syenite_fp ECO stage and whole run*, *Delay cells sized to the miss*). Its
routed result is then extracted once more, and every input over 288 ps of slew there, lane pins and output
ports included, gets buffers along its routed wire before a last incremental route (record *Slew on extracted
wires*).

## Open items

Each sign-off miss below stands in `signoff/pending` with its figure, from build 1.7's top whole run.

- Top IR: sign-off's figure (VDD 3.247%, VSS 2.940%) is set by the command's point load at each lane
  strap's middle (a `tool:` row; tried again with signoff 1.6d on build 1.7, whose `ir/VDD.current.csv` holds
  the same injection, `M6,100.4000,13.1670,M6,105.5820,13.1670,1.895e-03`). The spread-load stand-in passes
  (VDD 0.920%, VSS 0.902%), and so does the IR sum at 1.25 times (1.596%, 1.722%).
- Top clock insertion: sign-off's clock latency is 864.7 ps at SS, 97% of the period, so every path between
  register groups pays the 5% derates on nearly all of it. It is set by the distance from the `clk` pin to the
  farthest lanes plus each lane's own tree (specification, *Clock distribution*); the aim of well under one
  period was not reached.
- Build 1.7 ran the first stage of `make signoff` and the own checks with their failing cases, not the
  whole target in one command. The hand-off views, the power-virus activity and its case and the pin order
  case were not run on it; the size table was (`make size-table`).
- The fakeram views are typical only, so every timing and power figure is an estimate.
