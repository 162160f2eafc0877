Integration notes
=================

Syenite-FP is delivered as one hardened top, ``syenite_fp``, that contains eight copies of the hardened lane
``fp_lane``. The chip places four such projectors. These notes list what the chip team needs to place,
connect, time and test the block. Port meanings and register behaviour are in the interface note.

Views
-----

``make views`` writes the hand-off views of both levels, a folder for each level under ``build/views/``, and
``make signoff`` runs it once both levels have been through their ECO stages and their whole sign-off runs.
The chip uses the top's views. The lane's views are needed only to rebuild or time the top.

.. list-table::
   :header-rows: 1

   * - View
     - Top, in ``build/views/syenite_fp/``
     - Lane, in ``build/views/fp_lane/``
     - Written by
   * - GDS
     - ``syenite_fp.gds``
     - ``fp_lane.gds``
     - ``make top-eco`` and ``make lane-eco`` with the final database, copied by ``make views``
   * - LEF
     - ``syenite_fp.lef``
     - ``fp_lane.lef``
     - ``make views`` for the top, ``make lane-abstract`` for the lane (copied by ``make views``)
   * - Liberty at the slow, typical and fast corners
     - ``syenite_fp_slow.lib``, ``syenite_fp_typical.lib``, ``syenite_fp_fast.lib``
     - ``fp_lane_slow.lib``, ``fp_lane_typical.lib``, ``fp_lane_fast.lib``
     - ``make views`` for the top, ``make lane-abstract`` for the lane (copied by ``make views``)
   * - Netlist
     - ``syenite_fp.v``
     - ``fp_lane.v``
     - The whole sign-off run (its ``layout/final.v``), copied by ``make views``
   * - SPEF at SS, TT and FF
     - ``syenite_fp_SS.spef``, ``syenite_fp_TT.spef``, ``syenite_fp_FF.spef``
     - ``fp_lane_SS.spef``, ``fp_lane_TT.spef``, ``fp_lane_FF.spef``
     - The whole sign-off run (its ``parasitics/``), copied by ``make views``
   * - SDC of each sign-off mode
     - ``syenite_fp_func.sdc``, ``syenite_fp_scan_shift.sdc``, ``syenite_fp_scan_capture.sdc``,
       ``syenite_fp_mbist.sdc``
     - ``fp_lane_func.sdc`` and the same three others
     - ``make views``
   * - Pin order
     - ``doc/pin_order_syenite_fp.txt``
     - ``doc/pin_order_fp_lane.txt``
     - ``make pin-orders``, part of ``make views``

The GDS and the pin orders come from the final databases (``eco/6_final.odb`` of each level). Everything else
is taken from, or written on, sign-off's copy of the same database, so that instance and net names agree with
sign-off's parasitics. Its netlist is the same file as the flow's ``6_final.v``. ``LANE_FINAL_ODB`` and
``TOP_FINAL_ODB`` point the target at other databases, and ``LANE_SIGNOFF`` and ``TOP_SIGNOFF`` at the
sign-off runs on them.

- The SPEF files are sign-off's extraction, which the timing checks read. ASAP7 has one set of extraction rules,
  so the three corners hold the same parasitics. Their hierarchy divider is ``|``, because some of the clock
  tree's net names hold a slash.
- Each SDC is the level's constraints as sign-off reads them in that mode (``SIGNOFF_MODE``), resolved on the
  routed layout with the slow corner loaded. Port delays count from the register nearest the tree's mean
  arrival, which the file names as ``-reference_pin``. Times are in ps and loads in fF, as in the libraries.
- The Liberty views are timing models, each written in an OpenROAD session with one corner loaded, since with
  several loaded every view gets the slow clock-to-output. They use the flow's constraints (the functional
  clocks, with ``scan_en`` and ``mbist_mode`` free) without a driving cell on the clock ports, because
  ``write_timing_model`` would add the driver's delay into every arc. The clock source latency is 0, so the
  chip adds its own, and the block's own insertion delay is part of every arc. The top's views are written
  on sign-off's parasitics. The lane's are the views that the top was built and signed off with, written
  on the flow's extraction of the same lane.

With the fourth routed top before its ECO stage, the top's views give ``res_data`` 932 to 959 ps after
``clk`` at the slow corner and 603 to 617 ps at the fast corner (smallest load), and ask that ``ray_data`` be
held 633 to 713 ps and 453 to 503 ps after ``clk``. Both follow from the top's clock tree of about 820 ps.
The same netlist, SPEF and func SDC of the lane, read in OpenSTA, give the lane's setup slack at SS as
sign-off does, -0.035 ps.

Placement and pins
------------------

The top is a rectangle with the lanes in two rows of four and a spine between them. Ray and tile ports sit on
the west edge at the spine, results on the east edge at the spine, APB and the three clocks on the south edge
at the mouth of the middle channel, and scan and mode pins on the west edge. The chip's clock source should
reach ``clk`` there, since the block's tree starts at that pin. The ray setup engine abuts the west edge, which is
why the ray input budget is only 360 ps.

Routing inside the top uses M1 to M7. M8 and M9 carry power from the package bumps, which lie on a 50 um grid
with VDD and VSS alternating as a checkerboard. The chip's bump plan must keep that pattern over the block.

Pin order
---------

``scripts/pin_order.tcl`` lists the signal pins of a level from its database: direction, edge, layer and the
offset of the pin's centre along the edge, edge by edge in the order west, south, east, north. Offsets count
from the south end of the west and east edges and from the west end of the south and north edges. Supply
pins are straps over the core and stand in the LEF only. The script stops on a pin without a shape, with
several shapes or off the die's edge, and ``make pin-order-case`` shows it stopping on a lane whose
``ray_valid`` has lost its shape.

The figures below are from ``doc/pin_order_syenite_fp.txt``, written from the fourth routed top before its
ECO stage (``build/flow/results/asap7/syenite_fp/base/6_final.odb``, 808.656 x 334.8 um), and from
``doc/pin_order_fp_lane.txt``, written from the lane after its ECO stage
(``build/flow/results/asap7/fp_lane/eco/6_final.odb``, 187.164 x 140.4 um). No ECO script moves a pin, and
the lane's pin order before its ECO stage is the same. Every pin is 0.024 um wide and reaches 0.084 um into
the die, and neighbouring pins on an edge are at least 0.096 um apart. In the top the spine runs from 152.4 to
182.4 um and the middle channel from 398.328 to 410.328 um.

.. list-table:: The top's pins
   :header-rows: 1

   * - Interface
     - Pins
     - Edge and layer
     - Offset (um)
   * - Rays: ``ray_valid``, ``ray_data[127:0]``, ``ray_ready``
     - 130
     - West, M4
     - 156.876 to 177.132
   * - Tiles: ``tile_valid``, ``tile_addr[15:0]``, ``tile_data[63:0]``, ``tile_ready``
     - 82
     - West, M4
     - 157.836 to 181.356
   * - Resets: ``presetn``, ``rst_n``
     - 2
     - West, M4
     - 156.780 and 163.884
   * - Results: ``res_valid``, ``res_data[127:0]``
     - 129
     - East, M4
     - 155.244 to 174.156
   * - APB: ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``,
       ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - 81
     - South, M5
     - 399.372 to 409.260
   * - Clocks: ``scan_clk``, ``pclk``, ``clk``
     - 3
     - South, M5
     - 403.884, 403.980 and 404.076
   * - Scan: ``scan_in[37:0]``, ``scan_out[37:0]``
     - 76
     - West, M4
     - 112.428 to 151.308
   * - Modes: ``test_mode``, ``scan_en``, ``mbist_mode``
     - 3
     - West, M4
     - 147.276, 147.948 and 148.044

Rays and tiles are interleaved on the spine, and scan and mode pins lie beside the lower row of lanes. The APB
pins and the clocks fill the mouth of the middle channel.

.. list-table:: The lane's pins
   :header-rows: 1

   * - Interface
     - Pins
     - Edge and layer
     - Offset (um)
   * - Rays: ``ray_valid``, ``ray_data[127:0]``, ``ray_ready``, ``ray_error``
     - 131
     - West, M4
     - 70.476 to 90.156
   * - Tiles: ``tile_valid``, ``tile_addr[11:0]``, ``tile_data[63:0]``, ``tile_ready``, ``tile_error``
     - 79
     - West, M4
     - 58.476 to 87.660
   * - Clock: ``clk``
     - 1
     - West, M4
     - 84.684
   * - Reset, modes and scan inputs: ``rst_n``, ``test_mode``, ``scan_en``, ``mbist_mode``, ``mbist_start``,
       ``scan_in[3:0]``
     - 9
     - West, M4
     - 47.340 to 48.108
   * - Results: ``res_valid``, ``res_data[112:0]``, ``res_ready``
     - 115
     - East, M4
     - 89.004 to 115.692
   * - MBIST status and scan outputs: ``mbist_done``, ``mbist_fail[8:0]``, ``scan_out[3:0]``
     - 14
     - East, M4
     - 88.044 to 89.388

The top sees the lane through ``fp_lane.lef``. In the top's database the ``fp_lane`` master has the same 349
pins, on the same edges and layers and at the same offsets, as the lane's own database. Every lane is placed
``R0``, at x = 12, 211.164, 410.328 and 609.492 um, with the lower row at y = 12 um and the upper row at
y = 182.4 um. A lane's ray and tile pins therefore face the channel on its west and its results the channel
on its east. In the top's coordinates the lane's ray pins lie at y = 82.476 to 102.156 um in the lower row and
252.876 to 272.556 um in the upper row, and its result pins at 101.004 to 127.692 um and 271.404 to
298.092 um.

Clocks and resets
-----------------

``clk`` (1.12 GHz) and ``pclk`` (100 MHz) are asynchronous, and ``scan_clk`` (100 MHz) replaces both when
``test_mode`` is 1. ``clk`` must run at least as fast as ``pclk``. Each clock is defined on its port. The block's
own tree aims to balance ``clk`` to within 100 ps across both levels (85.4 ps at SS and 86.7 ps at FF in build
1.6). Its insertion delay from the ``clk`` pin is 851 ps at SS and 573 ps at FF (mean arrival at the top's port
registers in the top's whole run of build 1.6; sign-off's clock latency there, over all the top's registers, is
865 ps at SS; 851 ps and 572 ps in build 1.3, 842 ps and 562 ps in build 1.2, 899 ps and 604 ps in release 1.0),
set by the path to the farthest lanes (the specification, Clock distribution), and is reported in the timing
views.

``rst_n`` and ``presetn`` are asynchronous inputs, synchronized inside. ``rst_n`` must stay low for at least
96 ``clk`` cycles with ``clk`` running, and ``presetn`` for at least 4 ``pclk`` cycles with ``pclk`` running.
When ``test_mode`` is 1 both bypass their synchronizers, so the tester must drive them in step with
``scan_clk``.
The mode inputs ``test_mode`` and ``mbist_mode`` are static and change only while both resets are asserted.
``scan_en`` is held at 0 in the functional and MBIST modes. In the test modes it changes between shift and
capture in every pattern and is timed with the test-mode budget in the table below.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside the block
     - Notes
   * - ``ray_*``
     - 360 ps
     - Input delay, and output delay of ``ray_ready``
   * - ``tile_*``
     - 400 ps
     - Input delay, and output delay of ``tile_ready``
   * - ``res_*``
     - 450 ps
     - Output delay. Downstream never stalls the link
   * - ``apb_*``
     - 4.5 ns
     - Against ``pclk``
   * - Every port except the clocks, ``test_mode`` and ``mbist_mode``, while ``test_mode`` is 1
     - 4.0 ns
     - Input and output delay against ``scan_clk``. This includes ``scan_en``, ``scan_in`` and ``scan_out``

Budgets count from the mean clock arrival at the block's registers, and every input has a hold budget of
0 ns from the same point. Ports are timed with a ``BUFx4_ASAP7_75t_L`` driver and a 5 fF load.

Test
----

Full scan uses mux-D flops in 38 chains. Chain i below 32 belongs to lane i/4, and chains 32 to 37 are the
top's own. No chain exceeds 1,500 flops, and no chain crosses a clock domain, so no lockup latches are
needed. In ``mbist`` mode each lane runs March C- on its nine macros when ``MBIST_CONTROL`` is written.
``MBIST_DONE`` reads 1 in every lane's bit within 2,600 ``clk`` cycles after the ``MBIST_CONTROL`` write
completes, and ``MBIST_FAIL0`` to ``MBIST_FAIL2`` then give the outcome. MBIST leaves every macro word at 0,
so tiles and tables must be loaded again afterwards.

Power
-----

The power-virus activity is the testbench's workload run over its steady-state stepping window. IR drop is
budgeted as 1.6% of the supply at the top and 0.8% in each lane at the workload's power, which gives 3% at
1.25 times that power.

``make activity`` writes that activity for the RTL as SAIF, ``build/activity/power_virus.saif`` with the
design under the instance ``syenite_fp_tb/dut``, and as a VCD of the same window,
``build/activity/window.vcd``. It runs the workload as sign-off runs it, takes the window from the run's
``virus_start_ns`` and ``virus_end_ns`` figures, and traces a second run that must print the same figures.
Toggles count from just after the window's first clock edge to the edge at its end, as in the power check. The
same target rewrites ``doc/power_virus_activity.txt``, which gives the window, the toggle rate of each unit,
the macro reads and each level's power from its last sign-off run.

The SAIF names RTL nets, so a gate-level tool matches it only at ports, macro pins and nets that keep their
RTL names. OpenROAD's ``read_saif`` annotates 1,756 pins of the routed lane from it. The power figures of the
sign-off runs come from their own activity of the final netlists.

Every bank is read at each of the window's 16 clock edges and each table at every second one. The
window's figures suit the routed netlist, whose registers toggle a clock tree's latency after their edge, so
the RTL trace counts one period earlier.
