fp_lane placement
=================

Size from the first synthesis
-----------------------------

The first synthesis of the lane with ``EXP_LANES`` = 1 gave 46,078 cells (5,590 um2, 3,380 flops, 17% SLVT).
With ``EXP_LANES`` = 2 it gave 60,268 cells, so ``EXP_LANES`` stays at 1, the value nearest the planned
26,000 cells. Both counts are well above that estimate.

The core was sized from these figures:

- scan swap adds 0.073 um2 a flop, which gives about 5,840 um2 of scan netlist
- tree, repair and hold buffers add 8 to 24%, and the middle, 16%, is taken, which gives 6,770 um2
- taps take about 130 um2 and the nine macros 7,022 um2
- at 52% this needs a core of 26,800 um2

The outline became 192.132 x 140.4 um (core 191.05 x 139.86 um, 26,720 um2) in place of the first cut of
176 x 128 um. The height is a multiple of 2.16 um, so both bank rows sit on M4 tracks and on the row grid.
After global placement the lane reads 49.2%, and 52% lies inside the 51.0 to 54.6% that the growth range
projects for the routed lane.

Setup after placement
---------------------

The stock flow repairs only design rules before the tree. The first placed lane ended with these figures in
``func`` and ``mbist`` alike::

   wns max -67.0
   tns max -2510.4
   Startpoint: u_bank0/voxel[0]$_DFFE_PP_
   Endpoint: u_interp/partial_high[0][19]$_DFF_P_

The worst paths were the voxel-by-weight partial products, placed as ABC mapped them, 27 to 28 cells deep.
Setup repair was added to the detailed placement step (``post_detail_place.tcl``). On the next RTL it found
109 failing endpoints, resized 280 cells (211 of them to SLVT), inserted 16 buffers and left 12% of the cells
SLVT.

.. list-table::
   :header-rows: 1

   * - Same netlist
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - Before the repair
     - -57.5
     - -2,744
     - 109
   * - After the repair, sign-off constraints of ``func`` and ``mbist``
     - -13.0
     - -40.3
     - 18

The groups left after the repair, at the slow corner:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Cells deep
   * - ``u_bank0/voxel``
     - ``u_interp/partial_low``
     - -13.0
     - 26
   * - ``u_bank5/voxel``, ``u_bank2/voxel``, ``u_bank7/voxel``
     - ``u_interp/partial_high``
     - -3.1
     - 26 to 28
   * - ``u_exp/g_lane[0].u_exp_lane/weight``
     - ``u_exp/g_lane[0].u_exp_lane/weighted_high``
     - -3.0
     - 25
   * - ``u_interp/weight``
     - ``u_interp/partial_high``, ``partial_low``
     - -2.1
     - 26 to 27
   * - ``u_exp/line1``
     - ``u_exp/g_lane[0].u_exp_lane/line1_low``
     - -1.8
     - 23

All are the first stage of a split product and lie within the -45 ps that placed timing allows. The tree
stage repaired setup to 0.0 ps.

What failed or went unchecked
-----------------------------

- The tree stage left 43.5 ps of hold on shift paths (``u_stepper/plane_address[26]/SI``), where repair
  stopped with RSZ-0064 after 21 hold buffers. Chains cross gated and free clock branches, and their order
  does not yet look at the tree.
- The final scale (``u_interp/u_scale``) was placed in the middle band rather than east of the banks. The
  middle band still holds 815 of the 3,364 clock sinks, under half, so no placement region was added.
- Nothing was routed, so congestion at the 10 um pin channels is untested.
