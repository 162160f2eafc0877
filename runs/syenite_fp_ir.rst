syenite_fp IR drop
==================

The second routed top dropped 2.99% (VDD) and 3.42% (VSS) with 2 um M8 and M9 straps of each net on a 10 um
pitch. Both layers carry only supply, so the third top takes 2 um straps 1.125 um apart (the deck asks 1 um beside
wide metal, rules M8.S.8 and M9.S.8), on a 6.25 um pitch that divides the 50 um bump pitch: 64% of each
layer against 40%. ``make top-bumps`` writes the new feed points (480 on VDD, 708 on VSS,
since a VSS pad covers three straps of its net and a VDD pad two).

The drop fell less than the metal grew::

   fail drop/VDD: 2.578 % (at most 1.6), 18 mV at u_lane7 (720.462, 251.067)
   fail drop/VSS: 2.7346 % (at most 1.6), 19.1 mV at u_lane4 (108.066, 250.683)

Both places are lane centres. The command's analysis gives each lane its 64.27 mW as one instance, and its
current file (``ir/VDD.current.csv``) shows how that is drawn: on every M6 strap of ``u_lane0`` a segment
ending at x = 108.066 um, the lane's centre, carries 2.0 to 3.7 mA, so the whole lane's 92 mA flows along its
straps into one column and up through the few M7 straps there. A lane draws that current over its whole
area, so this is a fault of the command for a hardened block, and the item stands in ``signoff/pending``
with a reason that starts with ``tool:``.

``scripts/ir_spread.tcl`` (``make own-ir-spread``) stands in for it. It reads the same layout, bumps and
power report, copies each lane's M6 straps into the top's net, and hangs the lane's power on small sinks
along the nearest strap, one for each 5.4 um tile of the lane's own power map
(``scripts/lane_power_map.tcl``, from the lane's sign-off layout and power report; the map holds 49.77 mW and
is scaled to 64.27 mW, since the macros' floor power is not in the instance report). Layer resistances are the
platform's per-um values of a minimum-width wire turned into values a square, with M8 and M9 from the kit's
extraction rules (0.336 and 0.356 ohm a square, where the command uses 0.401). The first version set the
per-um values with ``set_layer_rc`` and read 61.5%, because the analysis then charged a 2 um strap as a
minimum-width wire.

.. list-table::
   :header-rows: 1

   * - Third routed top, before its ECO stage
     - VDD
     - VSS
   * - sign-off (``--only power,ir``)
     - 2.578% at u_lane7's centre
     - 2.735% at u_lane4's centre
   * - ``make own-ir-spread``
     - 1.605% at the clock delay cells at (13.9, 155.0) um
     - 1.526% at a queue's clock buffer at (207.7, 204.9) um
   * - same, lanes at four times their power (the check's failing case)
     - 2.755% on a lane strap
     - not run

With the load spread, the worst VDD drop is at the west end of the spine, where the tree's root, its delay
chains and the lanes' pad buffers stand together (28.2 mW of clock power in the whole top), not at a lane.
That figure misses the top's share by 0.005%. Spreading the delay chains, or a denser M5 and M6 grid at the
west end of the spine, are the next steps; neither has been tried.

The same command again on release 1.0
-------------------------------------

``signoff run signoff/syenite_fp.toml --only power,ir -j 4`` on release 1.0's signed-off top (the database of
its whole run, signoff 1.6d, run of 2026-12-25) gave the same figures as the whole run: VDD 3.2544% at u_lane1
(304.746, 80.667) um and VSS 2.9444% at u_lane4 (105.582, 250.683) um, against 1.6%, with the power check at
533.94 mW. The command still takes each lane's power at the middle of its M6 straps, so both items stay
``tool:`` rows and the spread-load run stands in.

The current file of that run shows the injection unchanged (excerpt of ``ir/VDD.current.csv``, u_lane0's M6
segments next to its centre at x = 105.582 um; 52 such segments carry over 1 mA each)::

   M6,100.4000,13.1670,M6,105.5820,13.1670,1.898e-03
   M6,100.4000,18.5670,M6,105.5820,18.5670,1.833e-03
   M6,100.4000,23.9670,M6,105.5820,23.9670,1.777e-03
   M6,100.4000,29.3670,M6,105.5820,29.3670,1.768e-03

Build 1.2
---------

The top's whole run of build 1.2 (signoff 1.6d) gave VDD 3.2476% at u_lane1 (304.746, 80.667) um and VSS
2.939% at u_lane4 (105.582, 250.683) um, and its run of the grid before the hot-spot fix (``make
top-grid-before``) 3.2546% and 2.9399%. The current file still injects each lane's power at the middle of its
M6 straps (excerpt of ``ir/VDD.current.csv``, u_lane0's M6 segments that end at its centre, x = 105.582 um)::

   M6,100.4000,13.1670,M6,105.5820,13.1670,1.895e-03
   M6,100.4000,18.5670,M6,105.5820,18.5670,1.830e-03
   M6,100.4000,23.9670,M6,105.5820,23.9670,1.774e-03
   M6,100.4000,29.3670,M6,105.5820,29.3670,1.765e-03

so both items stay ``tool:`` rows. The spread-load run that stands in read VDD 1.874% (1.878% before the fix)
at ``clkbuf_leaf_60_channel_2_root_clk`` (401.274, 121.5) um, a leaf buffer of channel 2's register tree in the
12 um channel between lanes 1 and 2, over its 1.6% limit, and VSS 0.987% (0.986%). Build 1.1's worst VDD point
was at tree delay cells at the mouth of channel 1 (1.309%). The new point is a BUFx24 at (400.464, 121.230) um
that drives a clock gate of ``column[2].queue[0]`` placed down the channel at (403.704, 54.0) um, two tree
delay cells by the spine and a CKINVDCx20 load cell of the tree builder beside itself; the same 13 x 40 um of
that channel (x = 398 to 411 um, y = 100 to 140 um) also holds the trunk's riser, three more leaf buffers of
channel 2 with their load cells, 14 tree delay cells and lane 2's pad buffer, 1,978 cells in all. Keeping the
top's logic out of the channel below the spine, or a denser grid there, has not been tried.

Channel straps
--------------

The hot spot of build 1.2 lies at the west end of the rails in the channel between lanes 1 and 2, not under
a weak strap pitch. The core grid's M5 pairs stand every 5.4 um from x = 0.78 um, and a pair is cut where it
runs into a lane's 2 um halo. The channel's rails run from x = 400.356 to 408.294 um; the pitch put a VDD strap
at 400.380 um, which the halo cut, and the next at 405.780 um, so the leaf buffer at 401.274 um drew its
current 4.5 um along an 18 nm M1 rail (VSS kept its strap at 400.572 um). Channel 1 and the core's west strip
left rail ends 5.0 and 5.8 um from a pair too, under less load; channel 3 and the east strip none over 2.7 um. ``flow/scripts/top_pdn.tcl`` now adds M5 pairs to each strip
of rows beside a lane (the three channels and the core's west and east strips) until no rail point lies more
than 2.7 um, half the pitch, from a pair that stands 0.5 um or more inside the halos: five pairs, whose VDD
straps the grid put at x = 2.28 and 8.58 um (west strip), 202.62 and 207.96 um (channel 1) and 402.00 um
(channel 2).

The fix was judged on build 1.2's routed top (sign-off's copy of its final database and its power report),
with the supply wires removed and the grid built again by the grid script, before and after the change, and
the spread-load run on each (``make own-ir-spread`` with ``SPREAD_DB`` set to the rebuilt database). The
signal wires were left as routed, which this run does not read:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - rebuilt without the channel straps
     - 1.874% at ``clkbuf_leaf_60_channel_2_root_clk`` (401.274, 121.5) um
     - 0.987% at ``u_lane4_clock_delay9135`` (9.396, 267.03) um
   * - rebuilt with them
     - 0.746% at a lane strap sink (63.4, 104.967) um
     - 0.737% at ``clkbuf_2_1_0_west_ports_root_clk`` (36.288, 170.91) um

The first row equals build 1.2's own run, so the rebuilt grid stands for the routed one. The change goes in
at the floorplan, so a layout with it comes from a new run of the top's flow.
