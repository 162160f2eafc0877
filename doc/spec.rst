Syenite-FP specification
========================

Syenite-FP is the polychromatic forward projector of a dual-energy CT reconstruction accelerator. For each ray
it interpolates two basis materials through a 16 x 16 x 16 voxel tile, adds the result to the line integrals
that arrive with the ray, and evaluates the expected photon count and its two Jacobian terms over 32 energy
samples. The block holds eight identical projector lanes (``fp_lane``), each a hardened partition with eight
256x64 voxel banks and one 256x128 attenuation table, and a top (``syenite_fp``) with the shared logic. It is
built in ASAP7 at 1.12 GHz (893 ps).

The ports, registers, bit maps and ordering rules are in the interface note. This document gives the
arithmetic, the pipeline, the clocks and resets, the floorplan and power plan, and the budgets behind them.

Number formats
--------------

UQm.n is an unsigned fixed-point number with m integer and n fraction bits. SQm.n is two's complement with m
integer bits including the sign.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Width
   * - Voxel (basis coefficient)
     - UQ4.12
     - 16
   * - u, v, in-plane coordinates
     - UQ4.12
     - 16
   * - du, dv
     - SQ1.12
     - 14
   * - Step length
     - UQ1.9
     - 10
   * - Bilinear weight
     - UQ1.16
     - 17
   * - Sample (interpolated voxel)
     - UQ4.16
     - 20
   * - Sample accumulator
     - UQ16.16
     - 32
   * - Incoming line integral
     - UQ8.12
     - 20
   * - Line integral after the tile
     - UQ10.12
     - 22
   * - mu1, mu2, spectrum weight w
     - UQ0.16
     - 16
   * - Attenuation t
     - UQ4.12 after saturation
     - 16
   * - exp(-t)
     - UQ0.16
     - 16
   * - Count, Jacobian terms
     - UQ8.24
     - 32

Datapath
--------

Every step below is exact integer arithmetic. Shifts are logical and truncate. The reference model
(``fp_model_pkg``) follows this section bit for bit and the testbench compares every result field with it.

Stepping
~~~~~~~~

For plane index i = 0 to ``planes`` - 1 the stepper forms, with 20-bit signed arithmetic,
``u_i = u0 + i * du`` and ``v_i = v0 + i * dv``. Each is clamped to [0, 0xEFFF], which is [0, 15 - 2^-12];
a ray with any clamped coordinate on any plane gets status 1. The plane coordinate is ``p = first + i``.

From the clamped coordinate, ``iu = u[15:12]`` (0 to 14) and ``a = u[11:4]``; likewise ``iv`` and ``b``
from v. The four neighbours are (iu, iv), (iu + 1, iv), (iu, iv + 1) and (iu + 1, iv + 1) in the plane, with
weights

- ``w00 = (256 - a) * (256 - b)``
- ``w10 = a * (256 - b)``
- ``w01 = (256 - a) * b``
- ``w11 = a * b``

which add up to 65536 exactly. Each neighbour is mapped back to (x, y, z) through the axis, and to a bank,
word and word select through the interleave of the interface note. The four neighbours of a plane always fall
in four different banks of each material, so each plane reads all eight banks once.

Interpolation
~~~~~~~~~~~~~

For each material m the sample of a plane is
``s_m = (v00 * w00 + v10 * w10 + v01 * w01 + v11 * w11) >> 12``, where the sum is below 2^32. The sample
accumulator adds the samples of all planes of the ray, ``A_m = sum of s_m`` (at most 2^24).

The line integral after the tile is ``L_m = line_m + ((A_m * step) >> 13)``. A rejected ray has
``A_m = 0``.

Exponential sum
~~~~~~~~~~~~~~~

For each energy sample k = 0 to 31 the table gives ``mu1_k``, ``mu2_k`` and ``w_k`` from word
``{spectrum, k[4:1]}``, half ``k[0]``. Then

#. ``t = (mu1_k * L_1 + mu2_k * L_2) >> 16``. If ``t >= 65536`` (16.0), ``e_k = 0`` and the next steps are
   skipped.
#. ``y = (t * 47274) >> 11``, where 47274 is log2(e) in UQ1.15. ``n = y[20:16]``, ``fh = y[15:8]``,
   ``fl = y[7:0]``.
#. ``c = 65536 - ((fl * 45426) >> 16)``, where 45426 is ln 2 in UQ0.16.
#. ``m = (T[fh] * c) >> 16``, where ``T[i] = round(65536 * 2^(-i/256))``, rounded half up, for i = 0 to 255
   (``T[0] = 65536``).
#. ``e_k = min(m >> n, 65535)``.

The products and sums are

- ``p_k = (w_k * e_k) >> 8``
- ``count = sum of p_k``
- ``jacobian1 = sum of (p_k * mu1_k) >> 16``
- ``jacobian2 = sum of (p_k * mu2_k) >> 16``

Each sum stays below 2^29, so the 32-bit fields never wrap.

Error bound of the exponential. For every 16-bit t, ``|e_k - 65536 exp(-t / 4096)| <= 2``, in units of
2^-16. An exhaustive sweep of all 65,536 inputs gives a worst case of 1.72 at t = 12 (the model's self-test
prints and checks it). Above t = 16 the exact value is below 2^-7 units, so saturation to 0 stays inside the
bound.

Lane pipeline
-------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Work
   * - Ray input
     - Input register and a two-entry queue. ``ray_ready`` comes from a register
   * - Tile write path
     - Bank writes, and the table pair rule with one holding register for the low half
   * - Ray stepper
     - One plane a cycle: coordinates, clamp, bank addresses, word selects and weights
   * - Voxel banks
     - Eight ``fakeram_256x64``, each behind a bank wrapper with the 4:1 word mux at the macro's outputs
   * - Interpolator
     - Eight voxel-by-weight products over two stages, two four-term sums, two 32-bit sample accumulators,
       final scale by the step length and add of the incoming line integrals
   * - Exponential-sum unit
     - ``EXP_LANES`` energy samples a cycle, each with two stages a multiplier, and three 32-bit accumulators
   * - Attenuation table
     - One ``fakeram_256x128`` behind a table wrapper. One read serves two samples
   * - Result buffer
     - Two entries of 113 bits
   * - Memory BIST
     - March C- over all nine macros at ``clk``, owning the macro ports when ``mbist_mode`` is 1

The stepper takes ``planes`` cycles a ray (one for a rejected ray) and the exponential unit 32 /
``EXP_LANES`` cycles. Both halves work at once on different rays, with no bubble between rays, so at
saturation a lane returns one result per max(``planes``, 32 / ``EXP_LANES``) cycles, which is 32 with
``EXP_LANES`` = 1.

Latency budget
~~~~~~~~~~~~~~

A ray may take 80 cycles (64 with ``EXP_LANES`` = 2) from the top's input register to its result register
without contention. The top takes 7 of them for every column: its input register is the first spine stage,
a ray for column c passes c more spine stages and one queue cycle, and its result passes one grant cycle and
4 - c merge stages, the last of which is the output register. That leaves 73 for the lane, which needs 70
with ``EXP_LANES`` = 1. With ``EXP_LANES`` = 2 the exponential unit issues its samples in 16 cycles instead of
32, so the lane needs 54 of the 57 left.

The table counts cycles from the edge that loads the lane's ray input register to the edge that sets
``res_valid``, one for each register stage that the ray passes after the input register.

.. list-table::
   :header-rows: 1

   * - Lane step, 16-plane ray
     - Cycles
   * - Stepping, one plane a cycle, with the queue bypassed when empty
     - 16
   * - Bank address register
     - 1
   * - Macro read, address taken at the macro's clock edge
     - 1
   * - Access and word mux into the voxel register
     - 1
   * - Partial products, eight-term sum, accumulate
     - 3
   * - Final scale, two stages, the second of which is the handoff register to the exponential unit
     - 2
   * - Exponential unit: 32 issue cycles, then 12 stages and the accumulate
     - 45
   * - Result buffer
     - 1
   * - Total, input register to ``res_valid``
     - 70

Clocks, resets and modes
------------------------

``clk`` (893 ps) and ``pclk`` (10 ns) are asynchronous. Each clock root has a mux behind a wrapper that
selects ``scan_clk`` when ``test_mode`` is 1. In scan capture both roots run from ``scan_clk`` together. The
only crossings are in the top: APB accesses to core registers and MBIST start use a four-phase request and
acknowledge handshake with two-flop synchronizers, and the read data and status come back held stable under
the acknowledge.

Every flop except the synchronizers is reset synchronously or not at all, since no ASAP7 scan flop has an
asynchronous reset. ``rst_n`` and ``presetn`` each pass a two-flop synchronizer in their own domain. The core
reset is then registered once a column along the spine and once more at each lane's pin, so a lane leaves
reset at most 3 cycles after the top. The clock gate wrapper ORs the registered reset into its enable, so
every gated flop sees clock edges while reset is asserted.

When ``test_mode`` is 1 both resets bypass their synchronizers and act at the next ``scan_clk`` edge, so that
the tester, which drives them in step with ``scan_clk``, controls every reset directly. The core-in-reset
flag on the ``pclk`` side keeps its synchronizer in every mode.

The minimum reset lengths of the interface note are derived from these paths. ``rst_n`` must be seen by
the ``pclk`` side (two ``pclk`` synchronizer stages, up to 30 ns), and a request that was waiting when the flag
set must complete and drop (two more ``pclk`` cycles), before the core side leaves reset. That is 8 ``pclk``
cycles in the worst phase, 80 ns or 90 ``clk`` cycles, rounded up to 96. The core side also ignores a request
that has not been low since its reset, so a core reset while ``pclk`` is stopped between transfers is safe.
If ``pclk`` stops during an access, before ``apb_pready``, the access can hang until ``presetn``, which is why
the interface note lets ``pclk`` stop only between transfers. ``presetn`` needs its own two synchronizer
stages plus two cycles to clear the access state, 4 ``pclk`` cycles. Both exceed the 3-cycle depth of the lane
reset tree and the clock gates' latch cycle.

Clock gates are ASAP7 ICG cells behind a wrapper, with the test enable on ``scan_en``. The stepper and
interpolator, each exponential lane, the tile write holding register and the BIST controller are gated.

Timing
------

Every register stage has the 893 ps period less 27 ps of setup uncertainty and 5% derate on cells and nets
at SS, 0.63 V, 100 C. With about 50 ps of clock-to-output, 25 ps of setup and 20 ps of scan mux on each LVT
flop, that leaves about 730 ps of logic a stage. Setup and hold are signed off in every mode at both SS and
FF, hold with 8 ps of uncertainty. LVT is
the first Vt, so flops and clock buffers are LVT. SLVT is kept to critical paths and to at most 35% of the
cells.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - Bank read: 218 ps access, 10% derate on the typical-only macro view, 50 um of wire, word mux, setup
     - about 400 ps, registered right after the word mux
   * - Sample and count accumulators: 32-bit parallel-prefix add and select
     - one cycle, no pipelining possible
   * - Products of 16 bits or more
     - split over two register stages
   * - Top spine
     - one register a column, so no path crosses more than about 200 um
   * - Lane ports
     - 60% of the period outside the lane for inputs and outputs, 40% inside
   * - Top ports
     - rays 360 ps, tiles 400 ps, results 450 ps, APB 4.5 ns, and every port but the clocks, ``test_mode``
       and ``mbist_mode`` 4.0 ns against ``scan_clk`` in the test modes. ``ray_ready``
       and ``tile_ready`` take their channel's input budget as output delay

Ports are driven by ``BUFx4_ASAP7_75t_L`` and load 5 fF. Crossings between ``clk`` and ``pclk`` and the
asynchronous resets are bounded by one ``clk`` period (893 ps) with clock latency ignored, and have no hold
check.

Scan capture clocks both domains from ``scan_clk`` at once, so the ``pclk`` to ``clk`` synchronizer inputs
become a same-clock path between two unbalanced trees. A capture mode is timed for that reason, and hold on
those paths is repaired there.

In both test modes (``test_mode`` 1) ``scan_en`` is an input timed against ``scan_clk`` with 4.0 ns outside,
as the other test-mode inputs are, so its change from shift to capture and back is checked at every SE pin
against the next edge. ``scan_capture`` leaves it free everywhere. ``scan_shift`` holds the scan flops' SE
pins at 1 and leaves the clock gates' SE pins on ``scan_en``, because OpenSTA passes no clock edge through an
ICG whose SE is held at 1, which would leave every register behind a gate untimed in shift. Outside the test
modes ``scan_en`` is held at 0.

Clock skew is at most 80 ps over a lane's registers and 100 ps across the two levels, measured flat.

Clock distribution
~~~~~~~~~~~~~~~~~~

The top's ``clk`` tree is a fixed structure, built by script before the tree builder runs.

- The clock ports enter the south edge at the mouth of the middle channel, beside the APB pins. Both clock muxes
  stand just inside them, where their inputs meet, and each drives one root buffer beside it. Neither is
  moved or repaired after that.
- A trunk of repeaters, one every 70 um or less, rises from the ``clk`` root up the middle channel to the spine
  and runs along the middle of the spine to both ends. Each channel (the west edge, the three channels between
  lane columns and the east edge) has a trunk buffer and a tap buffer beside it, whose net is the channel's
  tap.
- Each tap feeds, through a repeater every 60 um, a buffer beside each lane ``clk`` pin in its channel, and the
  root buffer of each register group nearest to it. The registers on port paths form two groups of their own,
  beside their pins: column 0's input stage and the ``ray_ready`` and ``tile_ready`` sources on the west, the
  last merge stage on the east. Every other ``clk`` sink of the top joins the group of the channel nearest the
  mean of its module's sinks, so that paths inside a module share the clock down to the group's root; a module
  that spreads over more than 170 um (the pipelines that cross columns, and the reset tree) has each sink join
  the group of its nearest channel. Build 1.2 still grouped every sink by its own location, and its setup
  misses ran between two groups inside the merge stages; build 1.3, grouped by module, meets setup at sign-off
  (+10.1 ps at SS), and its port skew misses (49.4 ps, a listed miss).
- Each clock gate is copied for every cluster of up to 24 of its registers within 15 um, beside them. The tree
  builder builds a local tree under each group root, with the gate copies among its sinks, and nothing above.
- The top's own cells fill about a tenth of its rows, and are placed at a density of 0.20 so that its clock
  cells, which follow the registers, stay within three times their mean area in any 20 x 20 um window. Clock
  buffers and gate copies are then moved out of any window still over 2.6 times the mean.
- The top's registers are then balanced to the lanes' registers, not the other way round. The target is the
  latest lane's pin arrival plus the lane's own tree (the mean latency of its view), and each group is delayed
  at its root, and per branch below it, until its registers reach the target. Lanes that are early get delay
  at their pins.
- The ``pclk`` tree is delayed at its root to the same mean arrival, because ``scan_clk`` drives both trees in
  the test modes.
- The balance above rests on placement estimates and on whole delay buffers; routed, build 1.3's groups spread
  wider (column 3's merge stage 45 ps before the median of the top's registers at SS, column 0's up to 57 ps
  after it). The ECO's first session therefore trims the tree on sign-off's extraction of the routed top
  before any repair: a delay buffer inside a chain goes out above a branch with a register more than 30 ps
  late of the median, and one goes in on a net of one load above a branch with a register more than 30 ps
  early, where the move leaves every register of the branch within 30 ps and costs no setup slack below 10 ps.

The latency budget at SS, from the ``clk`` port, is set by the farthest lanes. The mux and root take about
55 ps, the rise to the spine about 125 ps, the half trunk to the farthest tap about 270 ps (repeated wire at
about 0.66 ps/um), the tap and branch to a lane pin about 85 ps, and the lane's own tree about 255 ps, so the
registers of both levels arrive about 820 ps after the port. Placed at 0.20, the top's registers spread further
from their taps and the latest group sets the target at about 860 ps. That is 0.96 of the period, against 1.37
with the lanes padded to the top's first tree. The latency costs 5% of itself on each side of every port and
crossing path through OCV, which the port budgets and hold repair absorb.

A register group may spread no more than 5% of the period (44.65 ps) about its mean at any corner, which is
the port register limit, and every register of both levels must lie within the 100 ps skew limit across
levels.

Size
----

The plan estimated 26,000 cells a lane and 12,000 at the top. The routed databases hold two to two and a
half times that. The lane has 51,372 cells (198% of the estimate) and the top 30,533 (254%), not counting
taps, fill, macros and lanes. Both are built with ``EXP_LANES`` = 1 (``fp_pkg``), the smallest accepted setting, so the lane below
has one ``fp_exp_lane``. A lane with ``EXP_LANES`` = 2 would carry a second one and wider accumulators.

Arithmetic takes the lane's cells. The interpolator's eight voxel-by-weight products with their partial
product registers and the final scale hold 44% of them, and the exponential lane with its two-stage
multipliers and exponent table another 28%. The eight bank wrappers, the ray queue, the result buffer, the
tile write path, the stepper, the table wrapper and the BIST controller together hold about a sixth. At the
top, the eight lane queues hold 35% of the cells (4,128 flops of descriptor storage), the merge and spine
stages another 34%, and the clock tree, hold cells and repair buffers that the flow adds 23%.

The tables count the cells of each unit by hierarchy, including the cells that scan insertion and repair
left in the level's own module under the unit's name. Cells that the flow adds after synthesis are listed
apart. The tables come from the final databases of both levels' whole runs in build 1.7, each after its ECO
stage.

.. Size tables: generated by scripts/size_table.py (make size-table).

These tables are generated by ``scripts/size_table.py`` (``make size-table``) from the final
databases with sha256 ``fp_lane`` 3492002875aa and ``syenite_fp`` b15eb783ce80.

.. list-table:: fp_lane
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Flops
     - Area (um2)
     - Share
   * - ``fp_interpolator``
     - 1
     - 22,466
     - 1,024
     - 2,764.7
     - 44.0%
   * - within it, ``fp_interp_scale``
     - 1
     - 4,523
     - 420
     - 595.4
     -
   * - within it, ``fp_clock_gate``
     - 1
     - 2
     - 0
     - 0.4
     -
   * - ``fp_exp_unit``
     - 1
     - 17,137
     - 1,229
     - 2,206.7
     - 33.6%
   * - within it, ``fp_exp_lane``
     - 1
     - 14,567
     - 929
     - 1,856.8
     -
   * - within it, ``fp_exp_accumulator``
     - 3
     - 1,948
     - 96
     - 242.1
     -
   * - within it, ``fp_clock_gate``
     - 4
     - 8
     - 0
     - 1.7
     -
   * - ``fp_bank``
     - 8
     - 2,868
     - 160
     - 295.1
     - 5.6%
   * - ``fp_ray_queue``
     - 1
     - 2,070
     - 382
     - 282.7
     - 4.1%
   * - ``fp_stepper``
     - 1
     - 1,091
     - 152
     - 146.6
     - 2.1%
   * - ``fp_result_buffer``
     - 1
     - 981
     - 228
     - 150.4
     - 1.9%
   * - ``fp_tile_path``
     - 1
     - 896
     - 152
     - 112.2
     - 1.8%
   * - ``fp_table``
     - 1
     - 698
     - 1
     - 57.6
     - 1.4%
   * - ``fp_mbist``
     - 1
     - 199
     - 29
     - 26.1
     - 0.4%
   * - Clock tree
     -
     - 490
     - 0
     - 152.5
     - 1.0%
   * - Hold cells
     -
     - 673
     - 0
     - 49.1
     - 1.3%
   * - Repair and port buffers
     -
     - 1,400
     - 0
     - 122.8
     - 2.7%
   * - Own logic
     -
     - 46
     - 7
     - 6.4
     - 0.1%
   * - Cells in all
     -
     - 51,015
     - 3,364
     - 6,372.8
     - 196% of 26,000 planned
   * - Taps and fill
     -
     - 81,498
     -
     - 10,669.7
     -
   * - Blocks (``fakeram_256x128``, ``fakeram_256x64``)
     - 9
     -
     -
     - 7,022.4
     -

.. list-table:: syenite_fp
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Flops
     - Area (um2)
     - Share
   * - ``fp_top_lane_queue``
     - 8
     - 10,623
     - 4,128
     - 2,233.3
     - 34.8%
   * - within it, ``fp_clock_gate``
     - 32
     - 546
     - 0
     - 170.1
     -
   * - ``fp_top_merge_stage``
     - 4
     - 5,623
     - 1,019
     - 776.0
     - 18.4%
   * - ``fp_top_spine_stage``
     - 4
     - 4,755
     - 1,668
     - 894.0
     - 15.6%
   * - ``fp_top_counters``
     - 1
     - 927
     - 168
     - 131.4
     - 3.0%
   * - ``fp_top_core_regs``
     - 1
     - 517
     - 46
     - 63.6
     - 1.7%
   * - ``fp_top_pipe``
     - 10
     - 502
     - 222
     - 103.1
     - 1.6%
   * - ``fp_top_apb``
     - 1
     - 277
     - 50
     - 39.1
     - 0.9%
   * - ``fp_reset_sync``
     - 5
     - 16
     - 10
     - 4.1
     - 0.1%
   * - ``fp_top_reset_tree``
     - 1
     - 8
     - 4
     - 1.8
     - 0.0%
   * - ``fp_clock_mux``
     - 2
     - 6
     - 0
     - 0.5
     - 0.0%
   * - Clock tree
     -
     - 1,135
     - 0
     - 343.0
     - 3.7%
   * - Hold cells
     -
     - 2,250
     - 0
     - 225.4
     - 7.4%
   * - Repair and port buffers
     -
     - 3,850
     - 0
     - 394.9
     - 12.6%
   * - Own logic
     -
     - 11
     - 0
     - 1.0
     - 0.0%
   * - Cells in all
     -
     - 30,500
     - 7,315
     - 5,211.1
     - 254% of 12,000 planned
   * - Taps and fill
     -
     - 193,425
     -
     - 43,760.3
     -
   * - Blocks (``fp_lane``)
     - 8
     -
     -
     - 210,222.6
     -

.. End of the generated size tables.

Floorplan
---------

A lane is a rectangle sized so that cells, taps and macros fill 52% of the core on the routed database.
The macros take 7,022 um2 (eight 16.72 x 42 um banks and one 16.72 x 84 um table). The first cut was sized
from the first synthesis (5,590 um2 of cells with ``EXP_LANES`` = 1, about 5,840 um2 after the scan swap, 16%
more for the clock tree, repair and hold buffers), which gave 192.132 x 140.4 um. The signed-off lane on
that outline held 13,534 um2 of cells, taps and macros, 50.65% of its core. At 52% that is a core of
26,027 um2, and with the core margin of one row and ten sites at each edge the die may take 26,280 um2.
The lane is therefore 187.164 x 140.4 um (26,278 um2, core 186.084 x 139.86 um). The height is a multiple
of 2.16 um, so both bank rows sit on M4 tracks and on the row grid.

The routed lane must read 52% within one point either way. Between builds of the same netlist and outline the
cell area moves with the clock tree (122 um2 in the signed-off lane), the hold cells (about 80 um2) and setup
repair, each of which can change by its own size, about 260 um2 in all or one point of the core.
Data flows west to east.

- Rays, tile writes and ``clk`` enter the west edge near mid-height. Results, ``mbist_done``,
  ``mbist_fail`` and ``scan_out`` leave the east edge above the table.
- The eight banks stand in two rows of four along the north and south edges. In each row two pairs face
  each other across a 10 um pin channel (west macro mirrored ``MY``, east macro ``R0``), so the address
  drivers and word muxes sit between them.
- Input registers, ray queue and stepper sit in a west strip over the full height. The interpolator sits in
  the middle band between the bank rows, so each 16-bit read bus is under 50 um long. The final scale goes
  east of the banks, which keeps the middle band under half of the lane's clock sinks.
- The table stands at the east edge, south-aligned, ``R0``, with its pins facing the exponential lanes to
  its west. This is the hot spot. It lies east of the banks, so extra grid metal there takes no tracks from
  the read buses.

The top places the eight lanes in two rows of four, all ``R0``, with 12 um channels between them and at the
die edges and a 30 um spine between the rows. Lane i sits in column i mod 4 and row i div 4, with its
lower-left corner at x = 12 + 199.164 (i mod 4) um and y = 12 um (south row) or 182.4 um (north row). The die
is 808.656 x 334.8 um. Rays and tiles
enter the top's west edge at the spine, results leave its east edge at the spine, and APB enters the south
edge at the mouth of the middle channel. Scan and mode pins go on the west edge. Each vertical channel
carries one lane's inputs and its western neighbour's outputs, about 370 wires, against about 600 free
vertical tracks on M3, M5 and M7. Each column's registers are spread over its whole stretch of spine.

Power
-----

Bump sites lie on one 50 um grid, and VDD and VSS alternate on it as a checkerboard, so each rail's bumps
are 70.7 um apart on the diagonal. Sign-off enters each bump as its pad footprint on M9, not as a point,
because a single point reads about twice the drop. The top has M9 and M7 vertical straps and M8 horizontal
straps, and joins each lane's M6 straps from M7. A lane has M1 and M2 rails, M5 vertical straps that also
cross its macros' M4 supply pins, and M6 horizontal straps, which are its supply pins. Lanes route signals
on M1 to M6 and the top on M1 to M7.

The limit is 3% of the supply per rail at 1.25 times the power-virus power. Static drop scales with current,
so at the workload's own power the whole path may drop 3% / 1.25 = 2.4%. The top gets 1.6% and each lane
0.8%, since the two drops add. Macros count at no less than 1.5 mW (256x64) and 2.5 mW (256x128), which is
14.5 mW a lane. The power check counts each macro at its view's own power at the workload's activity, to
which it adds these estimates. In the signed-off lane a bank counts 4.67 mW (3.01 mW of internal power on its
clock pin, which the view charges on every edge, 0.13 mW of leakage, a little switching power and the 1.5 mW
estimate) and the table 5.72 mW, so the lane's macros count 43.0 mW in all, of its 64.3 mW. IR drop is judged at that load, which is 28.5 mW a lane above the estimates
alone. The hot-spot fix halves the M5 and M6 strap pitch over the exponential lanes and adds a second set of
M7 pairs, half a pitch over, above the same place in each lane at the top. IR figures are kept before and
after it (``make lane-grid-before``, ``make top-grid-before`` and ``make own-ir-spread-before``). The grid's
M5 pairs stop 2 um short of each macro, so each channel between two banks gets added M5 pairs until no point
of its rows lies more than 2.0 um from one (the grid leaves 2.5 um between its pairs elsewhere). At the top the
M5 pairs are likewise cut at each lane's 2 um halo, so each strip of rows beside a lane (the three channels and
the core's west and east strips) gets added M5 pairs until no point of its rails lies more than 2.7 um, half
the pitch, from one (five pairs in the current floorplan).

Worst static drop at the workload's power, before and after the hot-spot fix, in build 1.2 (runs named in the
README):

.. list-table::
   :header-rows: 1

   * - Level
     - VDD before, after
     - VSS before, after
   * - lane, sign-off
     - 0.569%, 0.357%
     - 0.689%, 0.476%
   * - top, lanes' power spread over their straps
     - 1.878%, 1.874% (over 1.6%)
     - 0.986%, 0.987%
   * - top, sign-off's point load at each lane strap's middle
     - 3.255%, 3.248%
     - 2.940%, 2.939%
   * - both levels at 1.25 times (lane plus top spread)
     - 3.059%, 2.788%
     - 2.094%, 1.829%

The power virus is the workload run of the testbench. Every lane runs at full rate on random voxels, with
rays whose weights swing between extremes every plane, and the rays of all eight lanes start in step. With
``EXP_LANES`` = 1 the banks are read on 16 of every 32 cycles, so power is taken over a steady-state stepping
window, marked by FIGURE lines, when every macro is read every cycle and the exponential units are busy.

Test
----

Full scan uses mux-D scan flops (``SDFH``). Each chain stays in one clock domain, so no lockup latches are
needed. A lane has 4 chains for its flops and the top 6 for its own (five on ``clk`` and one of 54 on
``pclk``), so that no chain exceeds 1,500 flops (15 us a load at 100 MHz). Synthesis merges a few equal
registers, so the netlists hold 3,364 scan flops a lane (4 chains of 841) and 7,313 at the top (5 chains of
1,451 or 1,452) against 3,380 and 7,321 in the RTL.
Chains are stitched by placement order, which keeps shift wiring and shift power low. The top's clock
domains take its scan ports largest first, so chains 32 to 36 hold the ``clk`` flops and chain 37 the
``pclk`` flops. Outside the test modes the constraints time each scan port pair on its chain's clock, and
the flow stops after stitching if a chain holds flops of both roots or the ``pclk`` chain sits on another
port. Each lane's MBIST runs March C- on its nine macros at once (10 operations a word, 2,560 cycles) and
reports a fail bit a macro.
The elements are w0, then r0 w1 and r1 w0 counting up, then r0 w1 and r1 w0 counting down from word 255,
then r0. Only the down elements find a write that also lands in a lower word, as a faulty address decoder
can cause.

RTL freeze
----------

The RTL is frozen at the state of commit 112ac47, which the first full layout pass of both levels was built
from. The runs of that pass called for changes to the flow, the constraints and the sign-off configuration,
and for none to the RTL. From here on an RTL change needs a reason from a report, a review or a failing test,
and the change names it.

Changes since the freeze:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - c4698fc
     - ``fp_top_reset_tree``: each column's register in a process of its own, marked ``keep``
     - Build 1.1's top netlist held two of the module's four registers, because synthesis merged the registers
       that share an input. The one left for columns 1 and 2 stood 120 um south of the spine, and the top's
       whole run missed setup by 73.1 ps on its paths into column 1's clock-gate enables.
