Runs
====

Figures up to global route are from the flow's own timing at the slow corner (SS, 0.63 V, 100 C) with
placement or global-route parasitics. Rows marked sign-off are from ``signoff run`` with its own extraction.
All rest on the typical-only fakeram views, so they are estimates. Hold is judged at the fast corner once the
tree is built, with the flow's 10 ps margin.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - fp_lane, first placement
     - detailed placement
     - -67.0
     - -2,510
     - not built
     - not routed
     - not routed
     - 192.132 x 140.4 um, 49.2% used
   * - fp_lane, next RTL, before setup repair
     - detailed placement
     - -57.5
     - -2,744
     - not built
     - not routed
     - not routed
     - 192.132 x 140.4 um, 49.2% used
   * - fp_lane, next RTL, setup repair after placement
     - detailed placement
     - -13.0
     - -40.3
     - not built
     - not routed
     - not routed
     - 192.132 x 140.4 um, 49.2% used
   * - fp_lane, clock tree
     - clock tree with repair
     - 0.0
     - 0.0
     - -43.5 (scan shift paths)
     - not routed
     - not routed
     - 192.132 x 140.4 um
   * - fp_lane, branch-wise chains, macros on the register tree (commit a9e9104)
     - clock tree with repair
     - -8.1
     - -8.2
     - 10.0 (met, 1,082 hold buffers)
     - not routed
     - not routed
     - 50.8% used
   * - same run
     - global route with repair
     - -28.3
     - -294.3
     - 10.0 (met)
     - 0
     - not routed
     - 50.9% used
   * - same run
     - detailed route, fill, GDS
     - -12.2
     - -15.2
     - met in the flow
     - 0
     - 0 (router), 0 (sign-off deck)
     - 51% used
   * - same run, sign-off (``make lane-signoff``)
     - whole run
     - -12.1 (2 endpoints)
     - -15.2
     - -3.6 at FF (2 endpoints)
     - 0
     - 0
     - 50.6% used, IR 0.631% VDD, 0.624% VSS
   * - same database, grid without the hot-spot fix (``make lane-grid-before``)
     - power and IR only
     - not run
     - not run
     - not run
     - not run
     - not run
     - IR 0.631% VDD, 0.696% VSS
   * - fp_lane, second ECO, sign-off (``make lane-signoff``)
     - whole run
     - -26.8 (94 endpoints)
     - -1,094
     - +4.1 at FF
     - 0
     - 0
     - 50.7% used, IR 0.631% VDD, 0.624% VSS
   * - syenite_fp, second placement
     - detailed placement
     - -477
     - -3,560
     - not built
     - not routed
     - not routed
     - 828.528 x 334.8 um
   * - syenite_fp, clock tree with the lanes on their own H-tree
     - clock tree with repair
     - -459 (reset synchronizer inputs)
     - not read
     - +6.8 (4,061 hold buffers)
     - not routed
     - not routed
     - 828.528 x 334.8 um
   * - same run, clock nets at the default rule
     - global route, no repair
     - -565
     - -32,637
     - -12.9
     - 1,808
     - 36,154 after the second detailed-route iteration, stopped
     - 828.528 x 334.8 um
   * - syenite_fp, clock tree, HB delay cells for hold, setup first (commit 8f1fcba)
     - clock tree with repair
     - -75.6
     - -2,681
     - -29.0 (1,007 HB4xp67)
     - not routed
     - not routed
     - 828.528 x 334.8 um
   * - same run, global route with repair
     - global route
     - -29.7
     - -1,547
     - -89.8
     - 0
     - not routed
     - 828.528 x 334.8 um
   * - same run, routed, sign-off
     - GDS, whole sign-off run
     - -31.8
     - -1,547
     - -74.4 (SS, func); -1,033 (scan modes)
     - 0
     - 0 (router and deck); LVS pass; IR 4.45% VDD, 5.50% VSS
     - 828.528 x 334.8 um
   * - fp_lane, ECO script of commit c1b458d on the routed lane of a9e9104 (signed off, commit bf1dc6c)
     - GDS, whole sign-off run, SIGNOFF PASS
     - +6.44
     - 0
     - +4.75
     - 0
     - 0; LVS pass; IR 0.631%
     - 192.132 x 140.4 um
   * - syenite_fp, new floorplan and grid, one-root tree with branch balance (commit 0f4ace7)
     - clock tree with repair
     - -181.7
     - -1,344
     - 3,906 hold buffers
     - not routed
     - not routed
     - 828.528 x 334.8 um
   * - same run, global route with repair
     - global route
     - -208.7
     - -1,490
     - 855 more hold buffers
     - 0
     - not routed
     - 828.528 x 334.8 um
   * - same run, routed, sign-off by partial runs (no ECO stage)
     - GDS; --only slack,clocks,electrical; --only power,ir; --only macros,routing,grid,placement
     - -151.8
     - -1,000
     - -11.0 (SS, func); -25.9 (FF, func); -190.6 (scan modes)
     - 0
     - 0 router violations; IR 2.99% VDD, 3.42% VSS; DRC and LVS not run
     - 828.528 x 334.8 um
   * - fp_lane, rebuilt from a clean cache with the committed flow (``make lane-abstract NUM_CORES=6``)
     - GDS, whole sign-off run, SIGNOFF PASS (29 passed)
     - +6.44
     - 0
     - +4.75
     - 0
     - 0; LVS pass; IR 0.631%
     - 192.132 x 140.4 um, the same figures as the signed-off lane
   * - syenite_fp, gates copied to the leaves, per-register balance, M8/M9 on a 6.25 um pitch (commit 04ce278)
     - clock tree with repair
     - -44.8
     - -1,142
     - 3,550 endpoints repaired
     - not routed
     - not routed
     - 828.528 x 334.8 um; 99.6% of the top's registers within 20 ps of the mean
   * - same run, global route with 30 congestion iterations and repair
     - global route
     - -22.5
     - -64.7
     - 0.0 (met)
     - 0 (5 with 10 iterations, which skipped repair: -92.0 ps, TNS -13.4 ns)
     - not routed
     - 828.528 x 334.8 um
   * - same run, detailed route (12 threads, 29 min), GDS, partial sign-off (no ECO stage)
     - GDS; --only slack,clocks,electrical; --only power,ir
     - -59.9
     - -915
     - -25.6 (SS, func); -50.7 (FF, func); -281.8 (scan modes)
     - 0
     - 0 router violations; IR 2.578% VDD, 2.735% VSS (1.605% and 1.526% with the lanes' load spread); DRC and LVS not run
     - 828.528 x 334.8 um
   * - same layout, ECO stage (10 threads; the ECO route stopped on DRT-1231 and its in-session reroute kept 2,772 markers) and route repair session, sign-off (whole run)
     - GDS; whole run, SIGNOFF FAIL on four stale pending rows, OPEN once they were renewed
     - -33.2
     - -535
     - -1.7 (SS, func); -5.3 (FF, func); -236.8 (scan modes, rst_n port path)
     - 0
     - 0 router violations, DRC (565 of 2,822 windows) and LVS pass; IR 2.578% VDD, 2.735% VSS (1.607% and 1.527% spread)
     - 828.528 x 334.8 um
   * - fp_lane at its closure outline, tree with the clock-cell spread, ECO and route repair (6 threads)
     - GDS, whole sign-off run, SIGNOFF FAIL (26 passed)
     - -0.035
     - -0.035
     - +4.78
     - 0
     - 0; LVS pass; IR VDD 1.250% at a clock leaf between banks 2 and 3
     - 187.164 x 140.4 um, 52.05% used
   * - syenite_fp, fourth layout: designed clk tree on the closure lane's views (8 threads), routed, no ECO stage
     - detailed route
     - -24.4 at global route
     - not read
     - met at the tree step
     - 0
     - 0 router violations; clock cells 6.30 times the mean
     - 808.656 x 334.8 um
   * - syenite_fp, tree-step trials on the fourth floorplan (placement density 0.60, 0.25, 0.20, and 0.25 with BUFx6f chains)
     - clock tree with repair
     - -107.8, -0.50, -0.44, 0.00
     - not read
     - stopped at -43.2; met; met; stopped
     - not routed
     - clock cells 5.78, 3.76, 2.69 and 2.73 times the mean
     - 808.656 x 334.8 um
   * - fp_lane, rebuilt from its tree with the spread's macro clearance and a 10 ps ECO margin (6 threads)
     - GDS, whole run stopped after its IR check
     - met
     - 0
     - met
     - 0
     - IR VDD 1.289% at the same leaf, which the tree builder placed in the bank channel
     - 187.164 x 140.4 um
   * - same lane, ECO moving six clock leaves out of the bank channels, views from sign-off's extraction
     - GDS, whole sign-off run, SIGNOFF FAIL on IR alone (26 passed, slack failing only on two stale pending rows)
     - +6.42
     - 0
     - +4.46
     - 0
     - 0; DRC and LVS pass; IR VDD 0.808%, VSS 0.833% in the channel between banks 2 and 3
     - 187.164 x 140.4 um, 52.08% used
   * - syenite_fp, fifth layout: placement density 0.20, legs' first buffers along their legs (8 threads)
     - clock tree with repair
     - -0.20
     - -0.20
     - met, 1,355 cells
     - not routed
     - clock cells 2.68 times the mean
     - 808.656 x 334.8 um
   * - same run, global route and repair
     - global route
     - -43.5 (copies of the merge gates' enables)
     - -2,663
     - met
     - 0
     - not routed
     - 808.656 x 334.8 um
   * - same run, detailed route (8 threads, about 34 min), GDS
     - GDS
     - not read
     - not read
     - not read
     - 0
     - 0 router violations
     - 808.656 x 334.8 um
   * - same layout, ECO stage with the lane-boundary corrections (8 threads; lane views of the rebuilt lane before its leaf move)
     - GDS
     - +10.0 in the ECO's view
     - 0
     - -42.7 to +5.1 (func, with corrections); scan modes met at both corners
     - 0
     - 0 router violations
     - 808.656 x 334.8 um
   * - same layout, route repair session with the supply pins of kept cells connected, whole sign-off run (10 threads, 55 min)
     - whole run, SIGNOFF FAIL (24 passed; slack, clocks, electrical, levels; IR open)
     - -8.7
     - -11.8
     - +1.6 (every mode and corner)
     - 0
     - 0 router violations, DRC (551 of 2,754 windows) and LVS pass; IR 3.253% VDD, 2.944% VSS (1.384% and 1.006% spread)
     - 808.656 x 334.8 um
   * - fp_lane, rebuilt from its floorplan with M5 pairs in the bank channels (commit d51bd28, 6 threads)
     - detailed route, fill, GDS
     - 0.0 after the ECO's repair
     - 0
     - +6.26 in the ECO's view
     - 0
     - 0 router violations (flow and ECO)
     - 187.164 x 140.4 um, 52.08% used
   * - same lane, whole sign-off run (``signoff run signoff/fp_lane.toml -j 4 --record``)
     - whole run, SIGNOFF PASS (28 passed)
     - +1.39
     - 0
     - +4.58
     - 0
     - 0; DRC and LVS pass; IR 0.672% VDD, 0.434% VSS
     - 187.164 x 140.4 um
   * - same lane, grid as before the hot-spot fix (``make lane-grid-before``)
     - power and IR only
     - not run
     - not run
     - not run
     - not run
     - not run
     - IR 0.712% VDD, 0.697% VSS
   * - syenite_fp, sixth top: tree step with the APB driver of commit 282482f, routed (8 threads)
     - GDS
     - +0.70 (flow's final report)
     - not read
     - -8.45 (flow's final report)
     - 0
     - 0 router violations
     - 808.656 x 334.8 um
   * - same layout, first ECO with the test modes' corrections (stopped in its route)
     - ECO placement
     - +6.5 in the ECO's view
     - 0
     - scan_capture -93.3 at FF on 38 endpoints after 12 rounds (APB registers 271 ps early)
     - 0
     - not routed
     - 808.656 x 334.8 um
   * - same layout, ECO of commit 3cd88d5 (four APB delay cells ahead of the driver), whole sign-off run (10 threads, 49 min)
     - whole run, SIGNOFF FAIL (26 passed; slack, electrical; IR open)
     - -10.5 (6 endpoints)
     - -25.7
     - +2.8 (every mode and corner)
     - 0
     - 0 router violations, DRC (deck, all rules) and LVS pass; clock slew 57.8 ps; IR 3.254% VDD, 2.945% VSS (1.380% and 1.003% spread)
     - 808.656 x 334.8 um
   * - release 1.0: ``make signoff`` on a clean clone of commit 0ad8be4, fp_lane flow (6 threads, detailed route 27 min)
     - GDS, then ECO stage
     - -27.3 (flow's final report), 0.0 after the ECO's repair
     - -209 (flow), 0
     - +7.2 in the ECO's view
     - 0
     - 0 router violations
     - 187.164 x 140.4 um, 52.08% used
   * - same run, lane whole run (``make lane-signoff``, 4 threads) and the release bars (``--release``)
     - whole run, SIGNOFF PASS (28 passed), the same at the release bars
     - +1.39
     - 0
     - +4.58
     - 0
     - 0; DRC and LVS pass; IR 0.672% VDD, 0.434% VSS (0.712% before the hot-spot fix)
     - 187.164 x 140.4 um
   * - same run, syenite_fp tree step (APB tree delayed by 12 cells, ``FLW-0979``) to GDS (8 threads, detailed route 30 min)
     - GDS
     - -3.48 (flow's final report)
     - -3.48
     - -54.4 in the ECO's view before repair
     - 0
     - 0 router violations
     - 808.656 x 334.8 um
   * - same run, top ECO stage (405 cells new or resized) and whole run (``make top-signoff``, 8 threads)
     - whole run, SIGNOFF FAIL (26 passed; slack only for two stale pending rows; electrical and IR open)
     - +2.2
     - 0
     - +1.4 (every mode and corner)
     - 0
     - 0 router violations, DRC (258 rules) and LVS pass; slew 0.575 ns on 11 pins of ``test_mode``; IR 3.254% VDD, 2.944% VSS
     - 808.656 x 334.8 um
   * - fp_lane with branch buffers on their loads (commit e0b0038), ``make lane-signoff`` (6 threads, whole run 4)
     - whole run, SIGNOFF PASS (28 passed)
     - +1.03
     - 0
     - +4.34
     - 0
     - 0; DRC and LVS pass; IR 0.357% VDD, 0.476% VSS; skew 52.6 ps at SS
     - 187.164 x 140.4 um, 51.99% used
   * - release top, ECO stage with the scan pins' boundary corrections (commit e0b0038, 4 threads)
     - ECO route, stopped by hand
     - +5.3 in the ECO's view
     - 0
     - +5.0 in the ECO's view, every mode
     - 0
     - the incremental route stopped in its third round on ``vector<bool>::_M_fill_insert`` (``FLW-0998``) and began the whole design again; stopped to free the machine for the release run's checks
     - 808.656 x 334.8 um
   * - release 1.0's placed top, tree step alone with the long-branch repeaters and the APB cell sizing (4 threads)
     - clock tree
     - -6.3
     - -49.8
     - not judged
     - not routed
     - not routed
     - 808.656 x 334.8 um
   * - release 1.0's routed ECO result, slew pass on the straight line (8 threads), route and sign-off checks
       (``--only parasitics,slack,electrical,clocks``, SDC with the 320 ps limit on every pin)
     - partial sign-off
     - met
     - 0
     - met
     - 0
     - 0 router violations; 27 pins over the slew limit (21 signal pins, 6 leaf buffers)
     - 808.656 x 334.8 um
   * - same, then the slew pass along the routed wires (8 threads)
     - partial sign-off
     - met
     - 0
     - met
     - 0
     - 0 router violations; 6 pins over the slew limit, all leaf buffers of the old tree
     - 808.656 x 334.8 um
   * - release 1.0's top, ``signoff run --only power,ir`` again
     - partial sign-off
     - not run
     - not run
     - not run
     - 0
     - IR 3.2544% VDD, 2.9444% VSS, unchanged
     - 808.656 x 334.8 um
   * - build 1.1 (``make signoff`` on a clean clone of d3b8451, lane flow stages to route from an earlier build of
       the same files), fp_lane whole run (4 threads)
     - whole run, SIGNOFF PASS (28 passed)
     - +1.03
     - 0
     - +4.34
     - 0
     - 0; DRC and LVS pass; IR 0.357% VDD, 0.476% VSS; skew 52.6 ps at SS
     - 187.164 x 140.4 um, 51.99% used
   * - build 1.1 top, global route (8 threads)
     - global route
     - -58.9
     - -3,973
     - met
     - 0
     - not routed
     - 808.656 x 334.8 um
   * - build 1.1 top, routed, at the ECO's input (sign-off's extraction)
     - detailed route
     - -53.1
     - -2,917
     - not judged
     - 0
     - 0 router violations
     - 808.656 x 334.8 um
   * - build 1.1 top, ECO stage (232 cells), slew pass (24 nets), whole run (``make top-signoff``, 8 threads)
     - whole run, SIGNOFF FAIL
     - -73.1
     - -2,116
     - -2.2 (test modes at FF)
     - 0
     - 0 router violations, DRC (258 rules) and LVS pass; slew met on every pin; clock slew 66.3 ps at TT on one register; IR 3.248% VDD, 2.939% VSS
     - 808.656 x 334.8 um
   * - build 1.1's placed top, tree step with the repeater at the middle of its loads (8 threads)
     - clock tree
     - 0.0
     - 0
     - not judged
     - not routed
     - not routed
     - 808.656 x 334.8 um
   * - same, with a copy of each clock-gate enable's driver beside each gate copy (trial, not kept)
     - global route
     - -64.8
     - -7,984
     - met
     - 0
     - not routed
     - 808.656 x 334.8 um
   * - top with the reset tree's four registers kept (c4698fc), on build 1.1's lane, global route (8 threads)
     - global route
     - 0.0 (-38.4 before repair)
     - 0 (-1,353 before repair)
     - met (+10.05)
     - 0
     - not routed
     - 808.656 x 334.8 um
   * - build 1.2's placed top, register groups by module, to the ECO's input (tree step and global route 8
       threads, detailed route 6)
     - detailed route
     - +6.3 (sign-off's extraction)
     - 0
     - not judged
     - 0
     - not judged
     - 808.656 x 334.8 um
   * - build 1.2 (``make signoff`` on a clean clone of c4698fc, lane flow stages to route from build 1.1),
       fp_lane whole run (4 threads)
     - whole run, SIGNOFF PASS (28 passed)
     - +1.03
     - 0
     - +4.34
     - 0
     - 0; DRC and LVS pass; IR 0.357% VDD, 0.476% VSS; skew 52.6 ps at SS
     - 187.164 x 140.4 um, 51.99% used
   * - build 1.2 top, routed, at the ECO's input (sign-off's extraction)
     - detailed route
     - -46.6
     - -423
     - -45.0 at FF, inputs 10 ps early
     - 0
     - 0 router violations
     - 808.656 x 334.8 um
   * - build 1.2 top, ECO stage (359 cells, 238 ``scan_capture`` delay cells), slew pass (20 nets), whole run
       (``make top-signoff``, 8 threads)
     - whole run, SIGNOFF FAIL (record)
     - -42.0
     - -171
     - +2.8 (FF)
     - 0
     - 0 router violations, DRC and LVS pass; clock slew 46.4 ps at TT; IR 3.248% VDD, 2.939% VSS
     - 808.656 x 334.8 um
   * - build 1.2 top, whole run repeated with the record and pending rows renewed (6 threads)
     - whole run, SIGNOFF OPEN (27 passed; slack and IR open)
     - -42.0
     - -171
     - +2.8 (FF)
     - 0
     - as above
     - 808.656 x 334.8 um
   * - same top (register groups by module), ECO stage (4 threads)
     - ECO view; route killed, out of memory
     - -33.2 (ECO's view)
     - not judged
     - +10.0 (ECO's view)
     - not judged
     - not routed
     - 808.656 x 334.8 um
   * - same top, ECO stage with delay cells sized to each path's miss (8 threads)
     - ECO view, placed; not routed
     - -14.2 (ECO's view)
     - not judged
     - +10.0 (ECO's view)
     - not judged
     - not routed
     - 808.656 x 334.8 um
   * - same top, boundary check with parasitics joined across the lane pins, then the ECO stage as above
     - ECO view, placed; not routed
     - +6.3 (ECO's view)
     - 0
     - +10.0 (ECO's view)
     - not judged
     - not routed
     - 808.656 x 334.8 um
   * - build 1.2 top, grid rebuilt without and with the channel M5 pairs, spread-load IR run on each
     - IR only (signal wires as routed)
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged; VDD 1.874% and 0.746%, VSS 0.987% and 0.737%
     - 808.656 x 334.8 um
   * - build 1.3 top (channel straps), floorplan to global route (``make -o top-synth -o lane-abstract top-eco``,
       8 threads)
     - global route
     - -0.02 (after repair; -48.0 before)
     - -0.02
     - +10.02
     - 0
     - not judged
     - 808.656 x 334.8 um
   * - same, detailed route, final report, extraction and boundary check at the ECO's input
     - routed (0 violations)
     - -7.85 (sign-off's extraction)
     - not read
     - -26.55 (FF, inputs 10 ps early)
     - 0
     - 0 router violations
     - 808.656 x 334.8 um
   * - same, ECO functional session with each delay cell at the pin nearest the endpoint; route stopped
     - ECO view, placed
     - -14.1 (ECO's view)
     - not judged
     - +10.0 (ECO's view)
     - not judged
     - not routed
     - 808.656 x 334.8 um
   * - same, ECO sessions again with the delay cells on the branch with the most setup slack (commit 8c80cfb),
       then route, extraction, slew pass (25 buffers), route, final report and GDS by hand
     - ECO routed (0 violations both times); flat timing of the first routed result +1.5 / -1.8 (FF)
     - +8.9 (ECO's view)
     - 0
     - +10.0 (ECO's view)
     - 0
     - 0 router violations
     - 808.656 x 334.8 um
   * - build 1.3 top, sign-off without DRC and LVS (``--out build/signoff/syenite_fp.preview``, 8 threads)
     - SIGNOFF FAIL: slack (pending setup rows with nothing under them), clocks (port skew 49.4 ps), record
       (setup); IR open
     - +10.1
     - 0
     - +3.0 (FF)
     - 0
     - routing clean; clock slew 42.0 ps at TT; IR 3.248% VDD, 2.940% VSS
     - 808.656 x 334.8 um
   * - build 1.3 top, whole run (8 threads, commit cd1c54d)
     - whole run, SIGNOFF OPEN (27 passed; clocks and IR open on pending rows)
     - +10.1
     - 0
     - +3.0 (FF)
     - 0
     - 0 router violations, DRC and LVS pass; port skew 49.4 ps; IR 3.248% VDD, 2.940% VSS
     - 808.656 x 334.8 um
   * - ``make signoff`` on a clean clone of commit d9567f5 (build 1.3's scripts), lane flow stages to route
       from build 1.2; top floorplan to route
     - routed; the same ``3_place.odb``, ``6_final.v`` and DEF as build 1.3's (compared by checksum)
     - -7.85 at the ECO's input, as build 1.3
     - not read
     - -26.55 (FF, inputs 10 ps early)
     - 0
     - 0 router violations
     - 808.656 x 334.8 um
   * - build 1.4 top: build 1.3's routed top through the ECO of commit fb977aa (clock trim, 19 moves), first
       version of the trim (leaf nets merged), stopped in its first route
     - ECO placed
     - -17.5 (reloaded view after the test-mode session)
     - not judged
     - -82.5 (reloaded functional view, FF, before the test-mode session)
     - not judged
     - not routed
     - 808.656 x 334.8 um
   * - same, trim on nets of one load, clock nets estimated on M5; sessions, route, extraction, slew pass (25
       buffers), route, final report and GDS with the Makefile's commands (8 threads)
     - ECO routed (0 violations both times)
     - +6.7 (reloaded view)
     - 0
     - +10.0 (reloaded view)
     - 0
     - 0 router violations
     - 808.656 x 334.8 um
   * - build 1.4 top, sign-off without DRC and LVS (``--out build/signoff/syenite_fp.preview``, 8 threads)
     - SIGNOFF FAIL: clocks (pending port skew rows with nothing under them); IR open
     - +5.6
     - 0
     - +3.6 (FF)
     - 0
     - routing clean; port skew 23.1 ps at SS, 29.7 ps at FF; clock slew 44.8 ps at TT; IR 3.247% VDD, 2.940% VSS
     - 808.656 x 334.8 um
   * - build 1.4 top, whole run (6 threads, commit fb977aa)
     - whole run, SIGNOFF OPEN (28 passed; IR open on its ``tool:`` rows)
     - +5.6
     - 0
     - +3.6 (FF)
     - 0
     - 0 router violations, DRC and LVS pass; own checks: flat skew 85.4 ps (SS), 86.7 ps (FF); flat setup
       -4.4 ps in ``func`` at five inputs
     - 808.656 x 334.8 um
   * - ``make signoff`` on a clean clone of commit d9567f5, to its end: lane whole run, top ECO (build 1.3's),
       top whole run, own checks and their failing cases
     - lane SIGNOFF PASS (28 passed); top SIGNOFF OPEN (27 passed; IR ``tool:`` rows and the then pending port
       skew rows open); make exit 2 (own checks: flat ``scan_shift`` hold -4.4 ps, flat skew 100.2 / 107.5 ps)
     - +10.1
     - 0
     - +3.0 (FF)
     - 0
     - 0 router violations, DRC and LVS pass; port skew 49.4 ps; every failing case of the own checks failed
     - 808.656 x 334.8 um
   * - build 1.5 top: build 1.3's routed top through the ECO of commit 379f44f (ray and tile inputs repaired
       10 ps after their budgets for setup), sign-off without DRC and LVS (8 threads)
     - sign-off without DRC and LVS: clocks, slack, electrical and record pass; IR open on its ``tool:`` rows
     - +10.7
     - 0
     - +3.6 (FF)
     - 0
     - routing clean; port skew 23.1 ps at SS, 29.7 ps at FF; clock slew 44.8 ps at TT; own checks begun on it:
       flat ``func`` setup +4.6 ps, hold +4.3 ps, flat ``scan_shift`` hold +3.6 ps; its whole run and the rest
       of its own checks were cut off when the machine was replaced
     - 808.656 x 334.8 um
   * - build 1.6: ``make signoff`` on a clean clone of commit 379f44f, empty build folder, both levels from
       synthesis (lane flow 6 threads, top 8); lane whole run
     - whole run, SIGNOFF PASS (28 passed); the same figures as build 1.2 to the last digit
     - +1.03
     - 0
     - +4.34
     - 0
     - 0; DRC and LVS pass; IR 0.357% VDD, 0.476% VSS (0.569% and 0.689% before the hot-spot fix); skew 52.6 ps
     - 187.164 x 140.4 um, 51.99% used
   * - same run, top floorplan to GDS, ECO stage (19 trim moves) and whole run (``make top-signoff``, 8 threads)
     - whole run, SIGNOFF OPEN (28 passed; IR open on its ``tool:`` rows only); record pass against build 1.5's
       figures
     - +10.7
     - 0
     - +3.6 (FF, scan modes; +9.9 in ``func``)
     - 0
     - 0 router violations, DRC and LVS pass; port skew 23.1 ps at SS, 29.7 ps at FF; clock slew 44.8 ps; clock
       latency 864.7 ps at SS; IR 3.247% VDD, 2.940% VSS (3.255% and 2.941% before the hot-spot fix); own
       checks on its files all pass: flat setup +4.6 ps, flat hold +3.6 ps, flat skew 85.4 / 86.7 ps, IR spread
       0.920% / 0.902%, IR sum 1.596% / 1.722%
     - 808.656 x 334.8 um
   * - build 1.7: commits 6945eef to 25e09e6 (``scan_en`` timed in the test modes, gated registers timed in
       ``scan_shift``, both checks at both corners in the flat and boundary checks), empty build folder, both
       levels from synthesis (lane flow 6 threads, top 8); lane whole run
     - whole run, SIGNOFF PASS (29 passed; record pass after its timed endpoints and exceptions were renewed)
     - +1.03
     - 0
     - +4.34 (FF; +29.2 at SS, every mode)
     - 0
     - 0; DRC and LVS pass; the same layout figures as build 1.6; setup in the test modes +3,355 ps at SS (a
       clock gate's SE from ``scan_en``); port skew 30.3 ps; 33,746 timed endpoints (30,362 under the old
       constraints)
     - 187.164 x 140.4 um, 51.99% used
   * - same run, top floorplan to GDS, ECO stage (boundary check at SS and FF in three modes, 502 test-mode
       delay cells) and whole run (``make top-signoff``, 8 threads)
     - whole run, SIGNOFF OPEN (29 passed; IR open on its ``tool:`` rows only); record pass
     - +10.7
     - 0
     - +3.6 (FF, test modes; +9.9 in ``func``; +14.2 at SS)
     - 0
     - 0 router violations, DRC and LVS pass; port skew 22.7 ps at SS, 29.7 ps at FF (``scan_clk`` 130.5 ps of
       500); test-mode setup +4,850 ps; IR 3.247% VDD, 2.940% VSS; own checks on its extraction all pass: flat
       setup +4.6 ps, flat hold +3.6 ps at FF and +7.2 ps at SS, flat skew 85.2 / 86.6 ps, IR spread 0.920% /
       0.902%, IR sum 1.596% / 1.722%, and every failing case fails
     - 808.656 x 334.8 um

The records are *fp_lane placement*, *fp_lane clock tree*, *fp_lane routing and ECO*, *syenite_fp
placement and clock tree*, *syenite_fp IR drop*, *syenite_fp ECO stage and whole run*, *syenite_fp scan
input crossing*, *Lane boundary, view against flat* and *Scan-mode timing and hold at SS across the lane pins*.
