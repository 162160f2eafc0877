fp_lane at its closure outline
==============================

The lane was rebuilt at 187.164 x 140.4 um (26,278 um2 of die, goal 26,280 um2), with the clock cells spread
after the tree (record *fp_lane clock tree*, section Clock cells by the clk pin), from the RTL and flow of
this session's first commit, at 6 threads.

Build
-----

The tree's repair ended at -35.0 ps, the global route's at -62.9 ps (the interpolator's partial-product
paths, whose launch from the free tree sat 60 ps after their capture behind the interpolator's gate). The
first of these was read again with the spread limited to leaf buffers: -32.4 ps, so the smaller outline,
not the spread, took the slack (the old outline read -8.1 ps after its tree). The ECO with sign-off's
parasitics took setup from -29.09 ps to 0.00 ps and hold to +6.13 ps with 36 cells new or resized and 26
threshold swaps.

The ECO's route then stopped on a pin without an access point, and its in-session reroute of the whole lane
ended after 64 iterations with 124 markers::

   [WARNING FLW-0998] The route stopped (DRT-1231): every signal wire is destroyed and the design is routed again.
   [INFO DRT-0199]   Number of violations = 124.

This is the same fault that the top's ECO met: the router's second call in one session still holds its
first attempt's wires. The lane's recipe now runs ``route_repair.tcl`` in a session of its own after the
ECO, as the top's does. On this lane it started at 87 violations and ended with 0 after two iterations.

Whole sign-off run
------------------

``signoff run signoff/fp_lane.toml -j 4 --record`` took 29 min. 26 checks pass, DRC, LVS, routing,
equivalence, gatesim, mutants (after the new tests) and coverage among them, and two fail:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack, setup at SS in ``func`` and ``mbist``
     - -0.035 ps on 1 of 7,467 endpoints (``u_bank4/voxel[3]`` into ``u_interp/partial_low[4][20]``)
     - the ECO repaired to 5 ps in its own view, which sign-off's reading of the rerouted lane misses by
       0.035 ps
   * - ir, VDD
     - 1.250% (limit 0.8%), 8.75 mV at ``clkbuf_leaf_45_clk_regs`` (107.35, 31.32) um; VSS passes
     - the spread moved that BUFx24 leaf into bank 3's pin channel, to the end of a row segment that
       meets only the M5 strap at x = 103.6 um (the one at 109.0 um lies past the row's end at the
       macro's halo); 12 of 132,974 nodes exceed 0.8%

The own checks on the same database: clock-buffer density 2.62 times the mean at (30.5, 75.3) um (was 4.41),
utilization 52.05% (target 52% within one point).

The spread now keeps 5 um clear of macros in the lane, and the lane ECO repairs setup to a 10 ps margin.

Rebuild from the tree
---------------------

The lane was built again from its tree step with both changes, at 6 threads (``make lane-abstract``). The
tree step ended at 2.59 times the mean clock-cell area, the ECO repaired setup to +8.7 ps in its own view
with 2 endpoints inside the 10 ps margin, and the route repair session ended with 0 violations. Its whole run
(``signoff run signoff/fp_lane.toml -j 4 --record``, stopped once the ECO was changed) passed setup at every
corner, so both setup rows came out of ``signoff/pending``, and read IR VDD 1.289% at the same leaf,
``clkbuf_leaf_45_clk_regs`` at (107.352, 31.32) um. The leaf lies in the 10 um channel between banks 2 and 3,
2.1 um from bank 3, with 17 loads. The tree builder puts it there, since the spread never moved it: the
earlier diagnosis that the spread had moved it was wrong.

The lane ECO now moves each clock buffer that stands in a channel of at most 12 um between two banks just
past the banks' nearer end inside the core, as a BUFx16f, before its repair (``lane_eco.tcl``); a bank's own
clock buffer stays by its pin. On this lane that moves six leaves by 3 to 14 um: ``clkbuf_leaf_45``, 46, 48
and 49 above banks 0 to 3, and the two ``clkbuf_leaf_26`` below banks 4 to 7. The lane's views are now written
from sign-off's extraction of the final lane, since the flow's own SPEF, with / as divider, left two clock
nets of the tile path unread (140 warnings in the views' sessions).

With the leaves moved, the lane's whole run (``signoff run signoff/fp_lane.toml -j 5 --record``, 27 min) passes
26 checks, setup at +6.42 ps and hold at +4.46 ps among them, and fails IR alone: VDD 0.808% at ``clkload38``
(107.352, 31.32) um and VSS 0.833% at ``u_interp/place11016`` (107.406, 31.05) um, in the same channel. The
leaf had drawn 1.289% there; what is left is the channel's own logic at row ends that one M5 strap feeds, so
the next fix is a strap over the channel in the lane's grid. The own checks on that database: utilization
52.08%, clock-buffer density 2.64 times the mean at (25.5, 75.3) um, SLVT share 17.02%, skew 84.4 ps at SS
(limit 80 ps, ``u_stepper/plane_address[30]`` latest, the exponential lane's ``attenuation[12]`` earliest) and
72.5 ps at FF, and the scan flush of its 4 chains of 841 flops.
