syenite_fp ECO stage and whole run
==================================

The third routed top (flow scripts of commit 04ce278 with the global-route change of the next commit, and the
rebuilt lane) went through the ECO stage of ``make top-eco`` at commit 243b592 on 10 threads: sign-off's own
parasitics of the routed top (``--only parasitics``), ``flow/scripts/top_eco.tcl``, then
``flow/scripts/route_repair.tcl``, the flow's final report and GDS. The whole ``signoff run
signoff/syenite_fp.toml -j 10 --record`` then judged the result (47 min).

ECO edits
---------

From ``build/flow/logs/asap7/syenite_fp/eco/6_eco.log``::

   worst slack max -59.89
   worst slack min -50.71
   [INFO FLW-0985] Port clk buffered.
   [INFO FLW-0985] Port scan_clk buffered.
   [INFO FLW-0993] u_lane0_clock_delay9469 in front of u_lane0/clk is now a BUFx12f.
   ... (one for each lane)
   [INFO FLW-0978] Hold round 1: 769 endpoints under 5.0 ps, 769 delay cells placed.
   [INFO FLW-0978] Hold round 2: 25 endpoints under 5.0 ps, 25 delay cells placed.
   worst slack max -11.75
   worst slack min 5.03
   [INFO FLW-0992] Scan capture hold round 1: 33 endpoints take a delay cell, 0 cannot.
   ... (168 delay cells in 7 rounds)
   [INFO FLW-0961] 987 cells new or resized, 2 cells of another threshold voltage.

Routing after the edits
-----------------------

The router stopped in its first optimization round, 30% through, on a pin that the edits did not touch::

   [ERROR DRT-1231] Pin column\[1\].queue\[0\].u_queue/entry\[0\].contents\[86\]$_DFF_P_/SE does not have access point
   [WARNING FLW-0998] The route stopped (DRT-1231): every signal wire is destroyed and the design is routed again.

No new cell stands next to that flop (checked on the database before and after the edits). The second route
in the same session fell to 2,772 markers in five rounds and then kept exactly that number, each round taking
under a second, through round 64 (34 min in all). The routing check of a partial run on that database
(``--only routing``, its own ``--out``) read it afresh and found one fault::

   FAIL  routing      5 of 6 items passed, 696 s
        fail rules/Short/M6: 1 in .../routing/violations.txt: inst:u_lane1 and lane_res_data[786] at 408.222 104.016 um

So the 2,772 markers lay against wires of the first attempt. The router keeps its own copy of the design
between calls, and destroying wires in the database doesn't remove them there. ``route_repair.tcl`` loads the
routed database in a session of its own and runs ``detailed_route`` once more. It keeps every clean wire:
the first two rounds walk the whole die (about 9 min each) and still show the M6 short at the lane's pin on
its east edge, and the third round (on the guides' tiles) clears it::

   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0195] Start 3rd guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.

The session took 18 min of routing on 10 threads.

Whole run
---------

``signoff run signoff/syenite_fp.toml -j 10 --record`` on ``eco/6_final.odb`` and ``eco/6_final.gds``,
build/signoff/syenite_fp/report.json, ended in SIGNOFF FAIL before the pending rows were renewed. Its only
failures were the four rows that no longer fail (the functional hold at TT, the port buffers and the record
row), and each other miss stood under a pending row with an older figure. Passed: lock, size, placement,
structure, design, equiv, grid, bench, parasitics, corners, crossings, macros, coverage, gatesim, power,
exceptions, sdc, rtl, lvs, routing, mutants, drc (565 of the die's 2,822 windows, no judged marker), levels
and goals. Misses, each now in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Item
     - Before the ECO stage
     - After it
   * - setup, ``func`` and ``mbist``, SS
     - -59.9 ps, 31 endpoints
     - -33.2 ps, 41 endpoints, input port ``ray_data[20]`` into column 0's skid register
   * - hold, ``func``, SS / TT / FF
     - -25.6 / -37.2 / -50.7 ps (900 endpoints at FF)
     - -1.7 ps (1 endpoint) / met / -5.3 ps (5 endpoints)
   * - hold, scan modes, SS
     - -281.8 ps, core acknowledge into the APB synchronizer
     - -236.8 ps, 20 endpoints, ``rst_n`` into ``u_core_flag_sync``'s first stage
   * - port skew, ``clk`` at SS
     - 75.7 ps
     - 73.4 ps (limit 44.65 ps), 134 of 550 port registers
   * - clock slew at TT
     - 60.65 ps, 2 pins
     - 61.6 ps, the same 2 pins
   * - slew
     - 55 pins at SS, 1.29 ns at ``u_pclk_mux/_4_``
     - 4 pins at SS, 1.36 ns at ``u_pclk_mux/_4_``
   * - port buffers
     - ``scan_clk``
     - met
   * - crossings, ``func`` and ``mbist``
     - clk to pclk into a scan input of ``u_apb/prdata``
     - the same, ``u_apb/prdata[20]``
   * - IR drop (``tool:`` rows)
     - 2.578% VDD, 2.735% VSS
     - unchanged

Power is 544.65 mW (macros 514.1 mW, clock 28.3 mW); wire 620,925 um; 0 router violations; LVS passes.

The pclk mux's output gate ``u_pclk_mux/_4_`` stands at (410.4, 80.7) um, in the middle of the die, while
the inverter and AND gate that drive its A2 and B pins stand at the west edge: about 410 um of wire each. The
mux cells are dont_touch from the tree step on, so neither repair touched those nets. The scan-mode hold on
``rst_n`` is a port path, which the ECO's scan capture step (register to register on ``scan_clk``) does not
cover.

Own checks on this top
----------------------

Run with ``make own-flat-timing own-skew own-scan-shift own-slvt-share own-clock-buffer-density
own-utilization own-ir-sum own-ir-spread`` on the whole run's layout and parasitics:

- Flat timing: func and mbist setup -59.3 ps at SS, on a path from a top queue's head register (clock at
  1,253 ps) through two of the top's hold cells into lane 4's tile-path register (clock at 1,103 ps); hold
  -78.3 ps at FF; scan_shift and scan_capture hold -152.9 and -171.9 ps at FF; setup of the scan modes met.
- Skew across levels: 153.8 ps at SS and 105.9 ps at FF (limit 100), against 350.5 and 297.0 ps on the first
  routed top. The lane alone: 52.2 and 46.8 ps.
- Scan flush: 38 chains, 34,225 flops, none broken. The first attempt failed to build, because the bench's
  clock gate models covered drives 1 to 4 and the top's tree copies its gates as ICGx5; the models now cover
  every drive of the kit.
- SLVT share of the top: 10.17% of cells. Clock-buffer density of the top: 7.55 times the mean at
  (10.5, 155.3) um, the balance delay cells at the west end of the spine.
- IR with the lanes' power spread over their straps: VDD 1.607% (limit 1.6%), VSS 1.527%. IR of both levels
  at 1.25 times: VDD 4.01%, VSS 4.20% (limit 3%).

Weaknesses found in a trial
---------------------------

A trial of a larger ECO on the same layout (not part of the layout above, and not committed) buffered the
two long inputs of ``u_pclk_mux/_4_`` (483 and 475 um, four BUFx4 each), raised the hold margin from 5 to
10 ps (1,110 delay cells) and timed the inputs in the scan capture step as the test modes do (127 delay
cells); 1,270 cells in all. It showed two faults of the stage:

- The ECO route stopped on the same SE pin as above, and the route repair session, reading the database
  afresh, stopped too, on DRT-1231 at ``column[2].queue[0].u_queue/entry[2].contents[91]$_DFF_P_/SE`` in its
  first round. A new session therefore does not cure a pin without an access point (the cause is in the next
  section).
- OpenSTA can neither unset an input delay that has a reference pin (the sign-off SDC helper refuses it) nor
  time the design after the clock of such a delay is deleted (a crash in the next timing update). A scan
  capture step that times ports must keep its clock.

Cause of the stops on SE
------------------------

A new session that runs ``detailed_route`` on the routed base database of this layout, with no ECO edit,
stops at 30% of its first round on the same pin (4 threads)::

   [ERROR DRT-1231] Pin column\[1\].queue\[0\].u_queue/entry\[0\].contents\[86\]$_DFF_P_/SE does not have access point

SE of SDFHx1 is an M2 bar from 0.211 to 1.229 um over the cell with an M1 leg at each end. For this flop's
class of placements the router keeps its access points on the bar from 0.225 to 1.197 um and on the west leg
only. The base wire of its net, ``net7993``, ends bare on the bar at x = 211.470 um, 11 nm from the bar's
west end. That x is gcell 371, a border of the first round's tiles of 7 gcells. On a routed database the first
round builds every tile, and a tile takes each pin that a via or a bare wire end of the same net touches inside
it or on its border, so the tile west of the border takes SE with none of its access points. The router cuts
its own wires on the borders of its boxes, which all follow the gcell grid (tiles of 7 gcells, then guides and
tiles around markers), and such an end stays where a wire ran along a pin. The ECO's placement plays no part:
the flops and the cells beside them stand as before.

Read against the access points stored in the databases, the routed base has 16 bare ends or vias on a gcell
border over their own pin with no access point on one side (12 SI, 3 SE and one D pin of SDFHx1), and the
committed ECO result has 10. On standard-cell pins every bare end or via on a border lacks access points on
one side, and none inside a gcell does.
Destroying only the nets with an end on the first round's tile borders let the larger ECO's route pass its
first round, and it then stopped in its fourth round (guides tiles) on ``entry[1].contents[23]/SE``, one of
the 16.

Both sessions now destroy the wires of every net with a via or a bare wire end on a gcell border over one of
its own pins before they route (``flow/scripts/gcell_border_pins.tcl``). The larger ECO again, on 4 threads
(the lane's timing views had been rebuilt meanwhile, so its repairs differ a little from the trial's):

.. list-table::
   :header-rows: 1

   * - Session
     - Nets routed again
     - Rounds and violations
     - Result
   * - ECO, 1,207 cells new or resized
     - 32
     - 5,274, 144, 110, 1, 0
     - 0 violations after 45 min of routing
   * - route repair
     - 28
     - 102, 0
     - 0 violations after 39 min of routing

After the repair session no such end remains on a standard-cell pin, and SE of ``contents[86]``, ``contents[91]`` and
``contents[23]`` is reached at one of its access points.

The sixth top: APB tree and test-mode hold
------------------------------------------

The sixth top was built from its tree step with the flow of commit 282482f, whose tree step ends the APB
tree's delay chain with a BUFx12f driver. The chain's length was measured before that driver went in: seven
HB4xp67 cells looked enough while the last one's slew, driving the whole APB tree, held the registers back,
and with the driver in place the APB registers clocked at 586.0 ps against the core's 857.2 ps (placement
estimates, ``FLW-0979``). In the test modes ``scan_clk`` drives both trees, so paths from the APB side into
the core needed that difference as hold delay. The first ECO on this top, which also took the test modes'
lane-boundary corrections, read the test-mode hold before repair at -280.4 ps (SS) and -265.0 ps (FF) over
76 register endpoints in ``scan_capture``, and twelve rounds of delay cells left -93.3 ps on 38 endpoints
at FF (``scan_shift``: -15.9 ps on 15). That ECO was stopped during its route.

The tree step now puts the driver in first and adds delay cells ahead of it while it measures them
(``delay_apb_tree`` in ``flow/scripts/register_arrival.tcl``), and the ECO adds the cells that a top built
before that lacks. On the sixth top it added four HB4xp67 cells with sign-off's parasitics: APB registers at
888.2 ps against the core's 905.6 ps (``FLW-0994``, slow corner, latest arrival). The test modes' hold
repair then ended clean:

.. list-table::
   :header-rows: 1

   * - Session
     - Worst hold before (FF, registers)
     - Rounds
     - Worst hold after, SS and FF
   * - ``scan_capture``, first ECO (no APB cells)
     - -265.0 ps, 76 endpoints
     - 12, 25 paths without setup slack for a cell at the end
     - -93.3 ps at FF, 38 endpoints
   * - ``scan_capture``, with the APB cells
     - -142.9 ps, 76 endpoints
     - 10
     - +12.2 ps and +5.2 ps
   * - ``scan_shift``, with the APB cells
     - +6.8 ps (ports +1.6 ps)
     - 3
     - +22.5 ps and +6.8 ps

Each test-mode session now also times the lane pins with that mode's corrections from the boundary check,
and places a delay cell only where functional setup covers its guard and 15 ps more: on the fifth top an
HB4xp67 at column 0's main gate enable, guarded by 90 ps against 92.8 ps of slack, cost 101.5 ps once routed
and left setup at -8.7 ps.

Release 1.0: the top from a clean checkout
------------------------------------------

``make signoff`` rebuilt both levels from a clean clone of commit 0ad8be4 on a fresh machine. The lane came out
as before, figure for figure. The top's tree step ran with the APB driver in place for the first time::

   [INFO FLW-0979] APB tree delayed by 12 cells at its root: registers at 905.4 ps against the core's 898.2 ps.
   [INFO FLW-0994] APB tree: 0 more delay cells, registers at 945.6 ps against the core's 961.4 ps.

so the ECO added no APB cells, and its test-mode sessions started from -178.9 ps of hold at FF in
``scan_capture`` (76 register endpoints) instead of the sixth top's -265.0 ps before its four added cells. The
ECO changed 405 cells and its route ended with no violation. The whole run met setup (+2.2 ps at SS) and hold
in every mode and corner (+1.4 ps, test modes at FF), so the reset-tree setup miss of the sixth top is gone.

It missed slew on 11 pins at SS, all on the ``test_mode`` net::

   fail slew/func/SS: 11 pins over; worst wire8847/A 0.5752 ns (at most 0.32), wire8844/A 0.4985 ns

The ECO's ``repair_design`` found 9 slew faults and put 11 buffers into 9 nets (``RSZ-0038``). On
``test_mode``, which runs from its port on the west edge to every lane, both clock muxes and the reset
bypasses, it built chains of BUFx8 cells about 190 um apart (``wire8845`` at x = 9.2 um drives ``wire8844`` at
x = 201.3 um, which drives ``wire8843`` at x = 400.5 um). Those segments met the slew limit on placement
estimates and read 0.50 to 0.58 ns once routed. The repair of a new net rests on estimates until it is
extracted, so the next step is a second pass on the ECO's routed result with its own extraction; it has not
been run to its end (below).

The scan pins' corrections (*Lane boundary, view against flat*) were tried on this top's routed database at
4 threads. The functional session left one port path at -96.7 ps at FF after its six rounds, the
``scan_capture`` session closed it, and the ECO's view met hold at +5.0 ps in every mode. Its incremental route
stopped in its third round on an internal error of the router::

   [WARNING FLW-0998] The route stopped (vector<bool>::_M_fill_insert): every signal wire is destroyed and the design is routed again.

and the session then began to route the whole top again. It was stopped by hand, so neither the corrections'
effect on flat hold nor the second pass has a routed result yet.

``make signoff`` itself stopped after the top's whole run failed: its recipe ran its three lines in turn, so a
failing level ended it before the own checks. Those were run by hand with the recipe's next two lines in the
same build, and the recipe now keeps going and fails at its end. Its second line also named
``top-grid-before``, whose prerequisite ``top-eco`` would have built the top's ECO again in a new make; the grid
runs now go with the whole runs.

Slew on extracted wires (after release 1.0)
-------------------------------------------

The second pass was first tried as the ECO session itself run again on release 1.0's routed ECO result, with
sign-off's extraction of it (``signoff run --only parasitics``, 8 threads). It found nothing to do for slew:
``repair_design`` reported 0 slew faults, while the timer of the same session, with the same SPEF, listed the
11 pins of the whole run (``report_check_types -max_slew``, 0.575 ns at ``wire8847/A``). ``repair_design``
estimates each net that it visits, so it never sees an extracted slew. The session then stopped twice: first
on ``EST-0104`` (inconsistent parasitics state) at ``repair_design``, because the fillers were removed after
the parasitics were read and nothing was inserted in between (the ECO now removes them first, as the scan
sessions already did), then with a segmentation fault in ``repair_timing`` (``odb::dbInst::swapMaster`` into
``grt::GlobalRouter::addDirtyNet``). The ECO session is therefore not run twice.

``top_eco_slew.tcl`` takes the extracted slew instead. The same extraction, timed with the SDC's new 320 ps
limit on every pin, read up to 2.4 ns at 22 lane inputs, which the lanes' views leave without a limit: lane
``scan_in`` pins and ``mbist_mode`` driven from the west edge across two or three lanes. Each net with an input
over 288 ps (90% of the limit) gets ceil(sqrt(s / 230 ps)) - 1 buffers.

.. list-table::
   :header-rows: 1

   * - Run on release 1.0's ECO result (8 threads)
     - Nets, buffers
     - ECO route
     - Sign-off, slew at SS (new SDC)
     - Slack
   * - buffers on the straight line from driver to loads (commit 1354585)
     - 29 nets (this version skipped nets whose names hold escaped brackets), 46 buffers
     - 0 violations
     - 27 pins over: 21 signal pins (``u_lane3/scan_in[2]`` 0.861 ns, ``scan_out[12]`` 0.686 ns), 6 leaf
       buffers of channel 0's tree (0.438 ns)
     - met in every mode
   * - then buffers at even steps along the routed wire, output ports as loads (commit b4fc4fd)
     - 33 nets, 33 buffers, all placed along their wires (300 to 342 um)
     - 0 violations
     - 6 pins over, all leaf buffers of channel 0's tree (0.438 ns), which the tree step's repeaters address
     - met in every mode (60 of 60 items)

On the straight line the legalizer moved a buffer that fell on a lane to the nearest free row, often beside
the driver or the load, so the routed segments stayed 300 um long. Along the routed wire each buffer stands on
the path that the router found round the lanes.

Build 1.1: the top on the lane with the new tree
------------------------------------------------

``make signoff`` on a clean clone of commit d3b8451 (lane flow stages to route taken from an earlier build of
the same lane files, whose ECO result the run rebuilt bit for bit; the ECO's slew script brought to commit
b4fc4fd before the top's ECO reached it). Tree step: target 850.1 ps at SS (lane view latency 252.4 ps), three
long branches took repeaters, the APB tree at 840.6 ps against the core's 846.3 ps, setup met after the tree
(wns 0.0). Global route: setup repair ended at +0.5 ps, and the step reported -58.9 ps (TNS -3,973 ps) after its
hold repair and last route update, against -35.4 ps on release 1.0. Detailed route: 0 violations in 36 min.

At the ECO's input, sign-off's extraction read -53.1 ps of setup (release 1.0: -3.5 ps), 172 paths below 0 in
the first 200, 112 of them into clock-gate enables::

   u_reset_tree/column_reset[1]$_DFF_P_/CLK            896.2 ps (late, channel 2's group)
   column[1].queue[0].u_queue/entry[2].u_gate/_0_/Y    OR2x6, 17 loads, 37.9 fF
   .../entry[2].u_gate/u_icg_231/ENA                   0.2795 ns slew, 93.2 ps of wire, arrival 1586.6 ps
   .../entry[2].u_gate/u_icg_231/CLK                   1600.6 ps (early), setup 63.5 ps
   slack                                               -53.1 ps

The ECO's functional session changed 232 cells, among them 22 slew buffers, 66 resized cells and 180 hold
cells in two rounds; the ``scan_capture`` session placed 144 delay cells in eight rounds and ``scan_shift``
none. The ECO's view then read -45.4 ps of setup at SS and met hold by at least 5.0 ps in every mode. Its route ended with 0
violations. The slew pass then found 24 nets over 288 ps (the worst 519.6 ps at a ``scan_out`` port, which
the SDC's new limit now covers) and put one buffer on each along its wire; that route also ended with 0
violations.

The whole run passed electrical (slew and capacitance on every pin), port skew (25.3 ps at SS), DRC (258
rules), LVS and routing, and missed setup (-73.1 ps, 125 endpoints), hold at FF (-2.2 ps in the test modes,
-0.5 ps in ``func`` and ``mbist``) and clock slew at TT on one register (66.3 ps, ``u_accept_pipe/stage[0][1]``,
93 um from the balance buffers at the tree step's repeater, which stood by the farther of its two loads). The
own checks on the same databases passed skew (lane 52.6 ps, across levels 85.0 ps at SS and 85.5 ps at FF),
clock-buffer density (lane 2.70, top 2.81), utilization (51.99%), SLVT share, scan flush and domains, the
boundary table and IR (spread 1.309% and 0.908%, sum at 1.25 times 2.082% and 1.730%), and missed flat timing
(setup -72.6 ps; hold -6.5, -2.1 and -9.7 ps at ``ray_data`` ports).

Build 1.2: the reset tree's registers kept apart
------------------------------------------------

``make signoff`` on a clean clone of commit c4698fc, brought to commit 2ca12eb (the ECO's hold margins and the
SDC's ECO input hold, which only the ECO reads) before the top's flow began and to d63f26c (pending rows)
before the top's whole run; the lane's flow stages to route from build 1.1's lane of the same files, whose ECO
result the run rebuilt bit for bit. Tree step: target 868.6 ps at SS (lane view latency 252.4 ps), the APB
tree at 859.3 ps against the core's 862.0 ps, clock cells at 2.6 times their mean. Global route: setup repair
from -38.4 ps to +1.0 ps, and 0.0 ps (TNS 0) at the end of the step, hold +10.05 ps (build 1.1: -58.9 ps).

At the ECO's input, sign-off's extraction read -46.6 ps of setup (TNS -422.9 ps): the reset-tree paths were
gone, and the worst paths ran from ``column[1].u_merge/grant[2]`` (channel 2's register group, clocked at
893.5 ps late) into ``column[1].u_merge/out_data[54]`` (channel 3's group, behind the module's main gate copy,
759.7 ps early), +56.8 ps without the derates (record *Register groups by module*). Hold before the ECO read
-45.0 ps at FF in ``func``, with the inputs 10 ps early.

The ECO's functional session changed 359 cells (26 slew buffers, 13 cells of another threshold voltage, 322
hold cells in two rounds to 10 ps) and left its view at -8.9 ps of setup and +10.03 ps of hold; the
``scan_capture`` session placed 238 delay cells in six rounds (from -158.5 ps at FF) and ``scan_shift`` none,
both ending at 10 ps or more. Its route ended with 0 violations in 24 min. A timing session on the extraction
of that routed result read setup -42.0 ps at SS (7 endpoints) and hold +2.8 ps at FF in ``func`` and
``scan_capture`` and +9.7 ps in ``scan_shift``, so the second route and extraction again took about 7 ps of
hold. The slew pass found 20 nets over 288 ps and put one buffer on each (16 along their wires); that route also
ended with 0 violations.

The whole run (``make top-signoff``, 8 threads) passed electrical, clocks (clock slew 46.4 ps at TT, port skew
32.5 ps at SS), hold in every mode (+2.8 ps at FF), DRC, LVS, routing and power (531.5 mW), missed setup by
42.0 ps on 7 endpoints (pending rows) and IR (``tool:`` rows, 3.248% and 2.939%), and failed its record check,
since ``runs/signoff.csv`` held build 1.1's setup (-73.1 ps). The own checks on the same databases passed the
lane's skew (52.6 ps), clock-buffer density (lane 2.70, top 2.73), utilization (51.99%), SLVT share (10.84% at
the top), scan flush (38 chains, 34,227 flops), scan domains, the boundary table and the IR sum at 1.25 times
(2.788% and 1.829%), and missed flat timing (setup -38.1 ps; hold -10.5 ps at FF in every mode, a lane 1 MBIST
output into column 1's status pipe), skew across levels at SS (100.3 ps; 81.7 ps at FF) and the spread-load IR
run on VDD (1.874% at a clock leaf buffer in the channel between lanes 1 and 2; VSS 0.987%).

With ``runs/signoff.csv`` and the pending rows renewed from that run (commit 4fa3d8a), the whole run repeated on
the same database (``signoff run signoff/syenite_fp.toml -j 6 --out build/signoff/syenite_fp.rerun``) gave
SIGNOFF OPEN: 27 checks passed, and only the pending setup and IR rows failed.


Delay cells sized to the miss
-----------------------------

On build 1.2's placed top with register groups by module (routed and extracted before its ECO: setup +6.3 ps
at SS, TNS 0), the ECO's functional session put an HB4xp67 on 494 of the 531 delay cells that it and the
``scan_capture`` session placed, since each cell was the largest that the pin's setup slack covered, whatever
the path missed by. Its worst setup path after the repair (-35.3 ps at SS) ran from
``column[0].u_merge/grant[2]`` into ``column[0].u_merge/skid_data[107]``: an HB4xp67 on the branch from lane 0's
``res_data[107]`` took 138.5 ps at SS behind an AO21x2 whose output slewed at 85 ps, against its 90 ps guard,
while that hold path then had +58.6 ps at FF, about 50 ps more than it needed. Over all delay cells of that
session, the median delay at FF and at SS was 10.8 and 26.5 ps for a BUFx2, 11.4 and 27.5 ps for HB1xp67, 17.6
and 41.5 ps for HB2xp67, 25.2 and 59.5 ps for HB3xp67 and 34.2 and 81.4 ps for HB4xp67 (at most 118 ps).

``flow/scripts/hold_branches.tcl`` now gives each path the smallest cell whose usual delay at FF covers its
miss below the margin (or, where the setup slack covers none, the largest it covers, and the next round times
the rest), in the functional and the test-mode sessions, and the functional session then steps down any delay
cell whose output misses setup while hold through it keeps 5 ps. On the same top and the same corrections:

.. list-table::
   :header-rows: 1

   * - ECO session
     - Delay cells (functional)
     - Setup at SS, view after placement
     - Hold at FF, view after placement
   * - largest cell that the slack covers
     - 303 + 18 (two rounds)
     - -35.3 ps (7 endpoints)
     - +10.0 ps
   * - sized to the miss
     - 303 + 19 + 1 (three rounds)
     - -14.2 ps (3 endpoints)
     - +10.0 ps
   * - sized to the miss, boundary corrections from the joined parasitics
     - 140 (one round)
     - +6.3 ps (TNS 0)
     - +10.0 ps

The third row's corrections come from flat timing with the parasitics joined across the lane pins (record
*Lane boundary, view against flat*, section *Parasitics across the lane pins*). The setup relief step found
nothing to step down in that run, and in the second it kept three cells, whose smaller cell left hold under
5 ps. The ``scan_capture`` session placed 218, 222 and 223 delay cells in six rounds, and ``scan_shift`` none.

Build 1.3: the top with channel straps, stage by stage
------------------------------------------------------

Not one ``make signoff``, but its steps in a clean clone: commit 7289d6d (channel straps) with the lane's flow
and whole run from build 1.2 (identical lane files) and the top's synthesis from the run of the last section
(identical inputs, 8 threads). ``make -o top-synth -o lane-abstract top-eco`` ran the top's floorplan,
placement, tree, global and detailed route, final report, the extraction and the boundary check at the ECO's
input (8 threads). Its functional ECO session, with the delay cells at each hold path's pin nearest the
endpoint whose slack covered them, left its view at -14.1 ps of setup at SS (one endpoint,
``column[0].u_merge/grant[2]`` into ``skid_data[11]``: an HB3xp67 at the D pin, behind an AO21x2 whose output
slewed at 98 ps, took 134 ps at SS against its 75 ps guard, on a segment that the grant path shares). Its
route was stopped, and the ECO's sessions ran again with commit 8c80cfb's choice (the input pin with the most
setup slack on the hold path) and the cells' nets estimated after each round; the rest of the recipe (route,
extraction, slew pass, route, final report and GDS) then ran by hand with the Makefile's commands.

- Tree step: target 862.4 ps at SS (lane view latency 252.4 ps); 47 clock gates, 675 copies.
- Global route: setup -48.0 ps repaired to -0.02 ps, hold +10.02 ps.
- At the ECO's input (sign-off's extraction): setup -7.85 ps, hold -26.55 ps (inputs 10 ps early, boundary
  corrections from the joined parasitics).
- Functional session: 306 and 14 delay cells in two rounds; view +8.9 ps setup at SS, +10.0 ps hold at FF.
  ``scan_capture``: 251 delay cells in six rounds, from -165.6 ps at FF; ``scan_shift``: none.
- The ECO route ended without violations (611 changed cells); flat timing of the routed result, with the
  joined parasitics, read setup +1.5 ps at SS and hold -1.8 ps at FF in ``func`` (``scan_in[18]`` into lane
  4's first scan flop; the ECO's view had it at 10 ps or more). The slew pass put 25 buffers on nets over
  288 ps (19 along their wires).

The run without DRC and LVS on the final database (``--out build/signoff/syenite_fp.preview``, 8 threads)
read setup +10.1 ps at SS in ``func`` and ``mbist``, hold +3.0 ps at FF in ``scan_shift`` and ``scan_capture``
(+4.8 ps in ``func``), clock slew 42.0 ps at TT, power 532.0 mW and IR 3.248% and 2.940% (``tool:`` rows), and
missed port skew: 49.4 ps at SS (50.0 ps at TT, 49.2 ps at FF) against 44.65 ps, 32 of 550 port registers over,
the earliest ``column[3].u_merge/out_data[105]`` at 801.3 ps against the mean 850.7 ps. Its clock path runs from
the trunk's east tap through ``east_ports_root``, 13 tree delay cells, two leaf buffers and the module's main
gate copy ``u_icg_635`` (16 registers); the tree step's estimate had put every register within 40 ps of its
862.4 ps target. The pending setup rows were removed, port skew rows added, and ``runs/signoff.csv`` renewed
from that run (commit cd1c54d) before the whole run.

Own checks on the same files (``make -k -j3 own-checks``, lane of build 1.2): flat timing passes in ``func``
(setup +1.5 ps, hold +4.3 ps), ``mbist`` and ``scan_capture`` (hold +1.8 ps), and misses hold in ``scan_shift``
by 4.4 ps at FF on five ``apb_prdata`` output ports, whose output delay counts from the mean arrival of all
registers in flat timing. Skew across levels misses: 100.2 ps at SS and 107.5 ps at FF, with the same
``column[3].u_merge`` registers earliest. The spread-load IR run passes (VDD 0.921%, VSS 0.893%), as do the IR
sum at 1.25 times (1.597%, 1.711%), clock-buffer density (2.80), SLVT share (10.80%), the scan flush of 38
chains (34,227 flops) and the scan domains (6 chains).

The whole run on the same database at commit cd1c54d (``signoff run signoff/syenite_fp.toml -j 8``, 60 min,
DRC 50 min of it) gave SIGNOFF OPEN: 27 checks passed, among them slack (60 of 60 items), DRC, LVS, routing
and record, and only the pending rows failed (port skew in ``clocks``, the IR ``tool:`` rows).
