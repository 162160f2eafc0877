fp_lane routing and ECO
=======================

Routing
-------

The lane of commit a9e9104 routed on M2 to M6 with no overflow at global route and no violation after
detailed route (65 minutes on 6 threads, 16.8 GB). The flow's final report read -12.15 ps of setup and
-15.19 ps of TNS. Its whole sign-off run (``make lane-signoff``) passed 26 checks and failed four items::

   fail setup/func/SS: -0.012149 ns, u_bank0/voxel[2]$_DFFE_PP_/QN to u_interp/partial_low[0][23]$_DFF_P_/D; 2 of 7467 endpoints miss
   fail hold/func/FF: -0.003558 ns, u_exp/table_addr[2]$_SDFF_PP0_/QN to u_table/u_ram/addr_in[2]; 2 of 7467 endpoints miss
   fail slew/func/FF: 14 pins over; worst u_table/_373_/A1 0.3239 ns (at most 0.32)
   fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_in[1], scan_in[3], scan_out[0], scan_out[2], scan_out[3]

The scan ports are stitched after the flow has buffered the ports, which explains the last item.

First ECO
---------

``lane_eco.tcl`` reads sign-off's SS and FF parasitics into the flow's two corners, repairs slew, setup and
hold, locks every unchanged cell around legalization and routes again only the nets of the 213 new or
resized cells (0 violations). The first version also put a buffer on each of the five scan ports. Its
sign-off run failed in new ways:

- setup fell to -55.8 ps on 123 endpoints, from ``res_ready`` through an HB4xp67 hold cell that repair had
  chosen, because the session had no dont-use list
- 10 nets had no or partial parasitics, among them the new scan port nets and nets of cells whose pins repair
  had swapped while their old wires stayed
- power and IR stopped, since the SPEF named ``scan_out\[2\]_buffer`` and the layout did not

Second ECO
----------

The ECO now keeps the flow's dont-use list, swaps no pins, puts no port buffers, and times the functional
mode with its selects held as sign-off does (``SIGNOFF_MODE`` = func). It changed 204 cells and routed clean.
Its sign-off run fixed the hold and slew items and the parasitics, and left two items:

- setup at -26.8 ps on 94 endpoints, from ``ray_valid`` into ``u_ray_queue/input_data``, through three hold
  buffers that the ECO's hold repair put on the input's path
- the five unbuffered scan ports

.. list-table::
   :header-rows: 1

   * - Database
     - Setup SS (ps)
     - Hold FF (ps)
     - Slew pins over
     - Unbuffered ports
   * - routed lane
     - -12.1 (2 endpoints)
     - -3.6 (2 endpoints)
     - 14
     - 5
   * - first ECO
     - -55.8 (123 endpoints)
     - not failing
     - 0
     - 0, but 10 nets without parasitics
   * - second ECO (signed off)
     - -26.8 (94 endpoints)
     - not failing
     - 0
     - 5

The ECO's hold repair sees input hold paths that sign-off passes, so the next round repairs hold only at the
endpoints that sign-off names. The scan ports get their buffers in the flow, after stitching and before
routing.

Supply straps in the bank channels
----------------------------------

The lane rebuilt with the flow of commit fca00c7 and the ECO of commit b7df39f failed static IR alone in its
whole run: VDD 0.808% at ``clkload38`` (107.352, 31.32) um and VSS 0.833% at ``u_interp/place11016``
(107.406, 31.05) um, against 0.8%. Both sit in the 10 um pin channel between banks 2 (ending at
x = 100.288 um) and 3 (starting at x = 110.304 um). The grid's M5 pairs stop 2 um short of each macro, so
the channel's rows from x = 102.288 to 108.304 um reached one pair only, at 103.44 um, and its east end lay
4.6 um from it.

The lane's grid (``lane_pdn.tcl``) now adds M5 pairs in each channel between two banks until no point of its
rows lies more than 2.0 um from a pair (the grid leaves 2.5 um between pairs elsewhere): three pairs in each
bank row, at x = 51.180, 79.404 and 106.572 um (``FLW-0944``). The lane was rebuilt from its floorplan with
the same flow otherwise (6 threads) and routed to 0 violations, and its ECO stage (commit d51bd28) repaired
setup and hold and routed to 0 violations.

.. list-table::
   :header-rows: 1

   * - Lane
     - VDD
     - VSS
     - Run
   * - rebuilt lane of commit 282482f, no channel pairs
     - 0.808% in the channel
     - 0.833% in the channel
     - whole run of that commit
   * - lane with the channel pairs, hot-spot fix in place
     - 0.672% at ``clkbuf_2_1__f_clk_regs`` (36.126, 68.04) um
     - 0.434% at the same buffer
     - whole run, ``signoff run signoff/fp_lane.toml -j 4 --record``
   * - the same database with the grid as before the hot-spot fix
     - 0.712% at ``u_exp/g_lane[0].u_exp_lane/weighted_low[15]`` (167.049, 84.24) um
     - 0.697% at a leaf of the exponential lane's tree (166.914, 84.51) um
     - ``make lane-grid-before``

The worst drop now sits by the free tree's second-level buffer in the west strip, and the exponential lanes
stay under the limit with or without the hot-spot fix on this lane.
