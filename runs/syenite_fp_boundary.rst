Lane boundary, view against flat
================================

The top's flow and its ECO time each lane by the lane's Liberty view of one corner, which ``make
lane-abstract`` writes from the routed lane with the lane's own tree latency inside its checks and
clock-to-output arcs. The own flat check times both netlists with both extractions. Where the two disagree
at a lane pin, the ECO repairs hold there against the wrong figure. They are compared path by path by
``make own-boundary`` (``scripts/boundary_paths.tcl`` and ``scripts/boundary_table.tcl``).

Run
---

The inputs were the fourth routed top before its ECO stage (the flow's ``6_final.v`` and sign-off's SS and FF
parasitics of that database), the lane at its closure outline after its ECO (sign-off's netlist and
parasitics) and the lane's slow and fast views written from that lane. The run covered the modes ``func`` and
``scan_shift``, two sessions at a time, in 23 min. A flat session took 7 to 10 min and up to 6.2 GB, a view
session about 3.5 min and 1.7 GB.

A path is matched across the two timings by the lane pin that it crosses and the top register that it starts
or ends at. Hold at FF gave 9,013 such paths in the view and 8,761 flat, 8,739 in both. Setup at SS gave 9,779
and 7,394, 7,335 in both. The scan chain pins are left out, because their paths start at the top's scan ports,
whose delays count from the mean clock arrival of the registers that the session sees, so the two timings
start them at different times. One such path read 800 ps apart.

Figures
-------

Worst slack in ps of each pin group over the eight lanes in ``func``, and the view less the flat slack over the
matched paths. The difference of the group's worst slacks can lie outside that range, because the two worst
paths need not be the same path.

.. list-table::
   :header-rows: 1

   * - Group
     - Hold view
     - Hold flat
     - Range
     - Setup view
     - Setup flat
     - Range
   * - ``mbist_fail`` (out)
     - 17.5
     - -51.1
     - 52.9 to 121.0
     - 78.9
     - 190.8
     - -188.1 to -72.8
   * - ``res_valid`` (out)
     - 19.7
     - -35.8
     - 34.3 to 87.2
     - 64.6
     - 91.0
     - -135.8 to -26.0
   * - ``res_data`` (out)
     - 13.5
     - -30.2
     - 18.4 to 118.9
     - 180.3
     - 221.1
     - -146.9 to -3.1
   * - ``ray_error`` (out)
     - 40.2
     - -13.2
     - 36.8 to 58.4
     - 343.1
     - 375.1
     - -82.4 to -32.0
   * - ``ray_ready``, ``tile_ready``, ``tile_error``, ``mbist_done`` (out)
     - 49.3 to 120.3
     - 3.5 to 75.3
     - 37.0 to 86.1
     - 84.8 to 344.9
     - 129.3 to 421.2
     - -118.7 to -31.0
   * - ``ray_data`` (in)
     - 50.6
     - 55.3
     - -8.7 to 29.7
     - 118.6
     - 88.7
     - -7.3 to 70.0
   * - ``tile_data`` (in)
     - 46.8
     - 53.3
     - -9.0 to 21.9
     - 132.3
     - 101.8
     - 4.9 to 73.0
   * - ``tile_addr`` (in)
     - 54.6
     - 59.8
     - -7.8 to 12.8
     - 126.0
     - 95.8
     - -49.3 to 58.6
   * - ``ray_valid``, ``tile_valid`` (in)
     - 64.0, 66.2
     - 81.6, 79.2
     - -25.6 to 17.0
     - 45.8, 43.9
     - 13.6, 7.2
     - -31.2 to 53.9
   * - ``res_ready``, ``rst_n``, ``mbist_start`` (in)
     - 47.8 to 124.1
     - 45.7 to 97.3
     - -1.3 to 90.8
     - 82.6 to 234.3
     - 56.0 to 274.5
     - -97.6 to 40.1

The view is optimistic for hold on every lane output, by 43 to 69 ps on the groups' worst paths. The worst
flat hold paths at the boundary are all of this kind: ``u_lane4/mbist_fail[0]`` into
``column[0].u_status_pipe/stage[0][15]`` reads 17.5 ps in the view and -51.1 ps flat, and
``u_lane1/res_valid`` into ``column[1].u_merge/grant[0]`` 34.4 and -35.8 ps. The ECO sees these as met and
leaves them. The view's clock-to-output arc of ``mbist_fail[0]`` at FF is 251.8 ps, and flat that path leaves
the pin about 68 ps earlier, which is the spread between the view's own early and late clock-tree arcs
(141.6 and 210.0 ps). The arc looks built on the lane's late tree, and the top's early derate then has
nothing earlier to work from. On the data, valid and reset inputs the view is 1 to 18 ps pessimistic for hold
on the groups' worst paths, and ``mbist_start`` is 70 ps optimistic. For setup the view is 27 to 40 ps
optimistic on every input group but ``mbist_start`` (``u_lane3/tile_valid`` 43.9 ps in the view, 7.2 ps
flat). The causes on the input side were not traced.

``scan_shift`` gives the same hold figures, since the same trees carry ``scan_clk``, and the same setup
differences at its 10 ns period.

Correction for the ECO
----------------------

Each view session also writes a Tcl file of ``set_assigned_check`` (inputs) and ``set_assigned_delay -cell``
(outputs) commands for its corner's scene, one a lane pin and transition, and times the view again with it.
For setup the correction is the difference of the pin's worst slacks. For hold it is the largest difference
of the pin's matched paths, so that no path through the pin stays optimistic. ``make top-eco`` now runs the
check on the routed top before the ECO, and ``flow/scripts/top_eco.tcl`` and
``flow/scripts/top_eco_setup_slack.tcl`` source the ``func`` files.

In the corrected view every group's worst setup slack equals the flat one to 0.1 ps, and every group's worst
hold slack equals it or lies below it (``res_valid`` -52.2 against -35.8 ps, ``tile_ready`` 66.6 against
75.3 ps). Of the 8,739 matched hold paths 10 stay optimistic by over 1 ps, at most 7.3 ps, all on
``res_data`` pins of lanes 3 and 5, and 2 of them read under the ECO's 5 ps margin. Of the 7,335 setup paths
713 stay optimistic by up to 48.9 ps, none with less than 5 ps of corrected slack.

The same files were read in an openroad session with both corners loaded as the ECO loads them (the top's
database, the lanes' views, sign-off's parasitics and the ``func`` constraints). The corrections act on their
own scene only:

.. list-table::
   :header-rows: 1

   * - Path
     - View
     - Corrected
     - Flat
   * - ``u_lane4/mbist_fail[0]``, hold at FF
     - 17.54
     - -51.08
     - -51.1
   * - ``u_lane1/res_valid``, hold at FF
     - 34.44
     - -52.23
     - -35.8
   * - ``u_lane5/ray_data[45]``, hold at FF
     - 88.43
     - 95.72
     - 95.8
   * - ``u_lane3/tile_valid``, setup at SS
     - 43.91
     - 7.21
     - 7.2
   * - ``u_lane0/res_valid``, setup at SS
     - 64.60
     - 90.99
     - 91.0

The worst hold slack of that session at FF went from -18.74 to -52.23 ps. A delay cell put in front of
``column[0].u_status_pipe/stage[0][15]`` kept the assigned arc and moved that path to -19.74 ps.

The fifth top, before and after its ECO stage
---------------------------------------------

``make top-eco`` ran the check on the fifth routed top before its ECO (``build/eco_boundary``, lane views of
the rebuilt lane before its leaf move) and sourced the corrections in its functional sessions, which took the
session's worst hold at FF from -42.7 ps to +5.1 ps. ``make own-boundary`` then ran on the whole runs of both
levels after the ECO stage. Worst hold at FF in ps, view and flat, for the lane outputs:

.. list-table::
   :header-rows: 1

   * - Group
     - Before the ECO, view
     - Before, flat
     - After the ECO, view
     - After, flat
   * - ``mbist_done``
     - 19.3
     - -19.3
     - 50.7
     - 12.1
   * - ``mbist_fail``
     - 16.9
     - -42.7
     - 62.9
     - -7.4
   * - ``res_valid``
     - 83.7
     - 21.8
     - 84.0
     - 22.0
   * - ``res_data``
     - 58.8
     - 23.2
     - 59.3
     - 23.6
   * - ``ray_error``
     - 51.6
     - 17.2
     - 51.2
     - 17.0

The view still reads every lane output 34 to 74 ps better than flat. After the ECO, flat hold at the lane
boundary misses only on ``mbist_fail`` (-7.4 ps, ``u_lane1/mbist_fail[6]`` into column 1's status pipe). The
lane's views changed between the two runs, since the lane's ECO moved six clock leaves after the top's ECO
had read the corrections, so the after-column is not the corrected view that the ECO repaired against. The
table is ``build/own/boundary/func.table`` (``BOUNDARY PASS``, 16 groups).

Scan chain pins
---------------

The sixth top met hold at the lanes' ``scan_in`` pins on the views and missed it flat by 23.3 ps at FF, because
the check had left out the scan pins. The top joins them straight to its scan ports, whose input delays count
from the mean clock arrival of the registers that a session times, and the two timings reach different means.
The check now takes the scan pins too, with a top port standing for the top-side register, so that the
correction carries the difference of the port references as well. Setup from ``scan_in`` and to ``scan_out``
is a false path outside shift in both timings, and the table lists such a check as ``unconstrained`` apart
from one that only one timing holds, which still fails.

On the routed top of release 1.0 before its ECO (the check of the commit after 0ad8be4, run by hand on the databases of that run), worst slack
in ps at the scan pins, hold at FF:

.. list-table::
   :header-rows: 1

   * - Mode and group
     - View
     - Flat
     - Corrected view
     - Paths
   * - ``func``, ``scan_in``
     - 21.7
     - -30.2
     - -30.2
     - 32
   * - ``func``, ``scan_out``
     - 184.3
     - 107.4
     - 107.4
     - 32
   * - ``scan_shift``, ``scan_in``
     - 10.8
     - -15.1
     - -15.1
     - 32
   * - ``scan_capture``, ``scan_in``
     - 16.9
     - -33.3
     - -33.3
     - 32

The view reads up to 711 ps more hold slack than flat at ``scan_in[1]`` and ``scan_in[2]`` of some lanes
(``u_lane3/scan_in[1]``: 763.1 ps in the view, 51.8 ps flat in ``func``), so those pins' corrections are large,
while each pin has one path and its corrected slack equals the flat one. All three tables pass with 18 groups.
The ECO's functional session with these corrections left one port path at -96.7 ps at FF after its six hold
rounds, and the ``scan_capture`` session's delay cells brought every mode's hold in its view to +5.0 ps.

Parasitics across the lane pins
-------------------------------

Every flat figure above, and the corrections written from them, came from flat timing that had no wire on any
net across a lane pin. The flat sessions read the lane's extraction once for each lane (``read_spef -path``)
and then the top's, so such a net is two networks that meet at the lane's hierarchical pin. OpenSTA did not
join them: ``report_parasitic_annotation`` on build 1.2's routed top at FF, ``func``, read 2,160 partially
annotated drivers, 1,024 of them lane output buffers (``u_laneN/outputN/Y``) and 736 drivers in the queues
that feed the lanes, and such a driver was timed with its pin loads only. Lane 1's ``mbist_fail[0]`` buffer,
for example, drove 0.6 fF in flat timing, where the lane's part of the net holds 9.8 fF behind 821 ohm and the
top's part 17.8 fF. Flat hold at the lane outputs was therefore pessimistic, and the corrections made the
ECO's view so too: they put delay cells on lane outputs that the routed wire already delayed. The lane's clock
pin was affected as well (``u_laneN_clock/Y``), so flat timing clocked each lane early by the wire from its pin.

``scripts/spef_stitch.py`` now writes every such net once more as one network, named as the top's net, with
the lane's part under the lane's path and the two pins joined in one internal node, and the flat sessions read
it last. On that top it joined 2,184 nets over 2,768 lane pins (the remaining 31 top connections to lane pins
have no net inside the lane), and the report then reads 0 partially annotated drivers; a flat session now
fails on any. ``make spef-stitch-cases`` (in ``make test``) times a small block both ways: read apart, both
boundary drivers are partially annotated and the output buffer drives 0.58 fF; joined, none is, and it drives
26.58 fF (6 fF of the block's net with its coupling grounded, 20 fF of the top's and the load pin).

The own checks were run again with the joined networks on build 1.2's final databases (``make own-skew`` and
``make own-flat-timing FLAT_MODES=func``): flat timing in ``func`` read hold +2.8 ps at FF and setup -42.0 ps
at SS (TNS -197.9 ps), the whole run's own worst figures, against -10.5 ps and -38.1 ps before; skew across
levels read 98.9 ps at SS and 71.9 ps at FF, against 100.3 ps and 81.7 ps. With the lanes' clock pin wires in,
the latest registers at SS are now a lane's (``u_lane6/u_exp/ray_line2[20]`` at 893.3 ps) and the earliest the
top's (``column[0].queue[1]`` at 794.4 ps); before, the top's were latest.

On build 1.2's placed top with register groups by module (the last row of the run table), routed and
extracted before its ECO, the check was run again with the joined networks, ``func``, ``scan_shift`` and
``scan_capture`` at both corners (``make own-boundary``, four sessions at a time, 18 min):

- flat hold at FF over the 8,872 paths matched in both runs moved by -36.4 to +143.8 ps (median +2.5 ps). The
  outputs gained, up to +143.8 ps on scan outputs with long top wires and +109.8 ps on ``res_data``; paths into
  the lanes lost up to 36.4 ps (``u_lane2/ray_valid``), since each lane's registers are now clocked later by
  the wire from its clock pin.
- the worst hold at FF of the corrected view, which the ECO repairs against, went from -46.2 to -5.6 ps.
- the ECO's functional session then placed 140 delay cells in one round, against 303 and 19 more before, and
  its setup stayed at +6.3 ps at SS, against -33.2 ps before (with the cells also sized to each path's miss,
  ``flow/scripts/hold_branches.tcl``). Its view after placement read setup +6.3 ps and hold +10.0 ps at FF.

Not run
-------

``mbist`` was not compared.
The figures rest on the typical-only fakeram views and are estimates.

Both corners, build 1.7
-----------------------

Until build 1.6 the check timed hold only at FF and setup only at SS, so the ECO corrected the views for hold
at FF alone and nothing compared hold at SS across the lane pins. From build 1.7 each session times and
corrects both checks at its corner, and a table is written for each mode and corner. ``make top-eco`` ran it
on build 1.7's routed top before the ECO (``build/eco_boundary``), six sessions at a time; every table of
``func``, ``scan_shift`` and ``scan_capture`` at both corners passed, with the corrected view never
optimistic for hold (residual -21.5 to 0.0 ps at SS, -27.2 to 0.0 ps at FF).

Worst hold slack in ps of each lane output group and of the main input groups in ``func``, view and flat,
before the ECO:

.. list-table::
   :header-rows: 1

   * - Group
     - SS view
     - SS flat
     - FF view
     - FF flat
   * - ``res_data`` (out)
     - 53.6
     - 39.9
     - -17.5
     - -26.6
   * - ``res_valid`` (out)
     - 99.0
     - 81.9
     - 33.4
     - 22.9
   * - ``mbist_fail`` (out)
     - 68.2
     - 53.7
     - 23.0
     - 15.3
   * - ``ray_data`` (in)
     - 140.5
     - 120.0
     - 58.0
     - 46.8
   * - ``tile_data`` (in)
     - 149.6
     - 131.1
     - 58.5
     - 48.1
   * - ``scan_in`` (in)
     - 30.7
     - 35.9
     - 17.0
     - 18.3

The lane views of this build are optimistic for hold at SS on every group but ``scan_in``, by up to 30.4 ps on
the groups' worst paths (``mbist_start``), against up to 16.4 ps at FF, so SS is where the views' error is
largest. Hold at
SS has wide margins at the lane pins (the worst flat path 35.9 ps, at ``u_lane0/scan_in[0]``), so the views'
error there hid no miss on this layout. In the test modes ``scan_en`` is a lane pin group too. Its view is 214
ps pessimistic for hold in ``scan_shift``, since the view's arc covers every SE pin of the lane and flat
timing in shift reaches only the clock gates' SE pins, and within 3.2 ps in ``scan_capture``.
