Runs
====

Figures are from the flow's own timing at the slow corner (SS, 0.63 V, 100 C) with placement parasitics, and
rest on the typical-only fakeram views, so they are estimates. Hold is judged at the fast corner once the tree
is built. No run has been routed yet, so overflow and DRC counts are still open.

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

The record of the placement runs is in *fp_lane placement*.
