fp_lane clock tree
==================

First tree
----------

The stock tree on the placed lane (RTL of commit b3cdf51) left setup clean after repair but stopped hold repair
short::

   [INFO RSZ-0046] Found 1544 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 21 hold buffers.

After 2,070 iterations the worst endpoint still read -43.5 ps at FF. It was a shift path from
``u_bank4/voxel[0]`` to the scan input of ``u_stepper/plane_address[26]``. The free tree reached the first flop
at 197.6 ps and the stepper's gated branch reached the second at 273.4 ps. Repair would not add a second
buffer there, since the launching flop also starts the lane's worst setup paths into the interpolator. The
tree builder had also given the nine macros a tree of their own, joined to the registers' tree at the root
through two delay buffers.

Two causes were at work. The chains were stitched along one serpentine over the whole lane, so they stepped
between the free tree and the ten gated branches hundreds of times, and every such step is a shift path whose
hold depends on the skew between branches. And the plan wants the macros on the register tree.

Experiments on the tree
-----------------------

The tree was rebuilt alone on the same placed database, with the fast libraries and no repair, and the
spread of clock arrival over the lane's scan flops at FF was read.

.. list-table::
   :header-rows: 1

   * - Set-up
     - Arrival at FF (ps)
     - Note
   * - macros off during the tree, then each on the nearest leaf net
     - 170.6 to 297.6
     - the north banks lie 45 to 50 um from any leaf of the free tree, and their wire and pin load slowed
       one leaf net to 112 ps
   * - same, clock wires estimated on M5
     - 170.6 to 297.6
     - report_clock_skew fell from 179.0 to 146.6 ps
   * - a buffer at each macro's clock pin before the tree
     - 171.2 to 423.4
     - the builder put a chain of nine delay buffers ahead of the BIST clock gate
   * - same, with ``-delay_buffer_derate 0``
     - not read
     - report_clock_skew 341.7 ps
   * - macros off during the tree, then a buffer at each macro's pin, driven from the nearest free leaf
     - 196.3 to 297.7 (1st to 99th percentile 212.9 to 275.9)
     - kept

``-balance_levels`` changed nothing in any of these.

Changes
-------

- ``scan_stitch.tcl`` keeps the flops of each clock branch together along the serpentine and orders the
  branches by their centres, so that each chain changes branch only a few times. The lane has 10 branches.
- ``lane_pre_cts.tcl`` takes the macros' clock pins off before the tree and estimates clock wires on M5.
  ``lane_post_cts.tcl`` puts a BUFx12f at each macro's clock pin, driven from the nearest leaf of the free
  register tree, before the constraints are read again and timing is repaired.

Clock cells by the clk pin
--------------------------

The project's density check read the signed-off lane at 4.41 times the mean in the window at (25.5, 75.3) um,
29 clock cells and 12.13 um2 against a mean of 2.749 um2. The window sits in the west strip beside the clk pin
and holds the stepper's subtree (17 of its 26 buffers, a four-level H-tree over 152 flops in 33 x 17 um), the
interpolator's leaves that serve its registers in the strip, the tile path's subtree and leaves of the free
tree. The gates themselves stand by their registers already (the stepper's at (28.6, 85.3) um, its registers'
centre at (25.5, 88.0) um; the interpolator's at (67.3, 72.4) um against (65.1, 74.2) um), so copying a gate
per cluster would not move the subtrees. The registers of four trees share the strip, and each tree puts its
own leaves among them.

On the placed lane at the new outline (187.164 x 140.4 um) the tree was rebuilt three ways and the check read on
the database after the tree.

.. list-table::
   :header-rows: 1

   * - Set-up
     - Clock cells
     - Worst window
     - Times the mean
   * - stock tree, as signed off
     - 287, 122.2 um2
     - 12.25 um2, 29 cells at (20.5, 75.3) um
     - 4.27
   * - clusters of up to 30 sinks within 40 um
     - 211, 89.0 um2
     - 9.27 um2, 22 cells at (20.5, 80.3) um
     - 4.44
   * - stock tree, then ``spread_clock_cells 2.6 15``
     - 287, 122.2 um2
     - 7.44 um2, 17 cells at (5.5, 70.3) um
     - 2.59

Larger clusters take buffers out everywhere, so the mean falls with the worst window. ``spread_clock_cells.tcl``
moves clock buffers out of any window over 2.6 times the mean, largest first, to the nearest place within
15 um where no window then exceeds it. On the placed lane it moved 26 buffers, and legalization moved cells by
at most 0.9 um. ``lane_post_cts.tcl`` runs it after the macros' clock buffers go in and before timing repair.

Branch balance on the routed lane (two attempts, not kept)
----------------------------------------------------------

The lane's skew, the mean of early and late clock arrival at its registers, read 84.4 ps at SS against 80 ps
on the rebuilt lane of commit 282482f (``make own-skew``). Its registers' latest arrival at SS, with
sign-off's parasitics of that lane, grouped by the buffer or gate that clocks them (a script outside the
flow, on ``eco/6_final.odb``):

- the exponential lane's gated branch, 993 registers under about 45 leaves: 270.2 to 276.7 ps;
- the free tree: 277.1 ps (east leaves) to 337.9 ps (leaves in the west strip by the clk pin);
- the stepper's gated branch, about 150 registers under 16 leaves: 326.9 to 362.9 ps, rising with the
  leaf's index rather than its distance.

Two ways of delaying the early branches in the lane's ECO, on the same database and parasitics, with the
branches chosen top-down (the highest branch whose registers all lie more than 78 ps before the latest one
and can move by the difference):

.. list-table::
   :header-rows: 1

   * - Change
     - Registers before
     - Registers after
     - Why
   * - a clock buffer ahead of each such branch (BUFx4f, then BUFx12f placed at the branch's pin with clock
       wires estimated on M5)
     - 270.2 to 362.9 ps
     - 313.5 to 414.1 ps (BUFx4f), 303.1 to 383.5 ps (BUFx12f)
     - the buffer changes the net above the branch, whose extracted wires give way to estimates, and that
       moves the whole tree
   * - the branch's root buffer or clock gate one size weaker (BUFx24 to BUFx16f), which changes no net
     - 270.2 to 362.9 ps
     - every branch tried came earlier, by 0.3 to 5 ps (``clkbuf_1_1__f_clk``: 270.2 to 265.5 ps), and no
       change stood
     - the lighter input load speeds the net above more than the weaker drive slows the branch

Neither change went into the flow, and the skew stays open in the README's table with its figure. Leads
not yet tried: balance the branches at the tree step with clock wires estimated as they are routed, or
speed up the stepper's late leaves, whose arrivals rise with their index.

Branch buffers off their loads (tree step)
------------------------------------------

The lane of commit 0ad8be4 was rebuilt to placement (4 threads) and the tree step was run alone on that
placement, read by the lane's skew check on estimated wires (``SKEW_ESTIMATE=1``). The stock tree step read
102.8 ps, with the same pattern as the routed lane: the exponential lane's branch at 309.6 to 329.0 ps, the free tree at 307.6 to
403.4 ps and the stepper's branch at 369.0 to 410.4 ps. Without the clock cell spread the same tree read
69.2 ps, so the spread added 33.6 ps. It moved 24 cells to the nearest free place, two of them buffers above
the leaves::

   clkbuf_0_u_stepper\/step_clk   fanout 16   (30.8, 82.9) -> (30.8, 67.8) um
   clkbuf_2_1__f_clk_regs         fanout 18   (35.3, 83.2) -> (35.3, 68.0) um

Both went 15 um south of leaves that lie between 70 and 101 um. Every stepper leaf came 20 to 72 ps later,
the most on the leaves farthest north (``clkbuf_4_9_0``, 338.9 to 410.4 ps), which is the rise with the leaf
index seen on the routed lane. The 14 free leaves below the second buffer came 36 to 45 ps later, and one of
them, moved 16 um itself, 94 ps. The remaining 69 ps came
from buffers that the builder leaves at the branch points of its H-tree: ``clkbuf_2_3__f_clk_regs`` stood
47.5 um from the weighted median of its twelve leaves at the east edge, whose registers were the latest of
the tree. Neither a larger buffer distance (30 um: 103.3 ps, 40 um: 69.2 ps, both without the spread),
``-balance_levels`` (no change) nor a tree built with the platform's clock resistance (93.8 ps) helped.

``lane_post_cts.tcl`` now puts each buffer that drives other clock cells at the weighted median of its driver
and loads, weighted by pin capacitance, before the macros' clock buffers go in. ``spread_clock_cells`` takes
an order: with ``stretch`` it ranks every candidate place of every cell in the window by the added wire to
each pin times that pin's load, so a branch buffer moves only when no cheaper move is left. The top keeps the
nearest-place order, which gave the same 24 moves and the same placement as before on the lane.

.. list-table::
   :header-rows: 1

   * - Tree step
     - Skew (ps)
     - Registers (ps)
     - Clock cells, worst window
     - After repair, setup / hold (ps)
   * - stock
     - 102.8
     - 307.6 to 410.4
     - 287, 2.59 times the mean
     - -32.4 / +10.0
   * - stretch order alone
     - 79.9
     - 309.5 to 389.4
     - 287, 2.70
     - not run
   * - branch buffers on their loads, nearest-place spread
     - 80.7
     - 280.3 to 361.0
     - 287, 2.69
     - not run
   * - both, kept
     - 57.4
     - 282.7 to 340.2
     - 287, 2.70
     - -38.5 / +10.1

With both, the exponential lane's branch reads 282.7 to 303.6 ps, the free tree 289.3 to 340.2 ps and the
stepper's branch 301.2 to 333.5 ps. The worst clock pin slew at SS fell from 46.1 to 35.6 ps. Setup after the
tree step's repair read 6.1 ps worse than with the stock tree, at ``u_interp/partial_low[0][23]``, and hold
repair added 723 buffers against 724.

The same two trees read 70.8 and 48.6 ps with clock wires estimated on M5, as the flow estimates them, and
75.5 and 47.4 ps with the parasitics of a global route (clock on M4 to M6). The signed-off lane, built by the
same scripts, read 90.0 ps routed.

The lane was then built with the new tree from a clean build folder to its ECO stage (``make lane-signoff``,
6 threads, the flow's own thread count). With sign-off's extraction of the final lane, the skew check reads
52.6 ps at SS (235.4 to 288.0 ps) and 41.8 ps at FF, against 90.0 and 77.5 ps on the lane of release 1.0.
The ECO stage ended at +4.8 ps setup and +7.2 ps hold in its view, as on the old tree. The lane's whole run
(``signoff run signoff/fp_lane.toml -j 4``) gives SIGNOFF PASS with 28 checks passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane of release 1.0
     - Lane with the new tree
   * - Setup, SS
     - +1.39 ps
     - +1.03 ps
   * - Hold, FF
     - +4.58 ps
     - +4.34 ps
   * - IR drop, VDD and VSS
     - 0.672%, 0.434%
     - 0.357%, 0.476%
   * - Power in the virus window
     - 64.67 mW
     - 64.55 mW
   * - Utilization, routed
     - 52.08%
     - 51.99%
   * - Clock slew at TT
     - 43.4 ps
     - 43.7 ps
   * - Lane skew, SS and FF
     - 90.0 ps, 77.5 ps
     - 52.6 ps, 41.8 ps

The top has not been rebuilt with this lane.
