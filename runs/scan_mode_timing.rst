Scan-mode timing and hold at SS across the lane pins
====================================================

Build 1.6 was signed off with three gaps in what its timing covered.

- Both levels' constraints held ``scan_en`` at 1 in ``scan_shift`` by case analysis. The constant reaches the
  SE pin of every ICG, and OpenSTA then passes no clock edge through the gate, so no register behind a clock
  gate was timed in shift at either level. On the new lane's floorplan, with the old constraints in
  ``scan_shift``::

     Warning: There are 3993 unconstrained endpoints.

  A register behind the gate of the first exponential lane gave "No paths found" for hold at D and SI.
- ``scan_en`` was held constant in every sign-off mode, so its path from the port to every SE pin was never
  timed, although it falls and rises in every scan pattern.
- The flat check judged setup at SS and hold at FF only, and the boundary check compared the lanes' views with
  flat timing for hold only at FF. The ECO corrected the views for hold at FF alone, so hold at SS across the
  lane pins rested on the views.

Fix
---

- In ``scan_shift`` both SDCs hold the scan flops' SE pins at 1 and leave the ICGs' SE pins on ``scan_en``.
  In both test modes ``scan_en`` is an input timed against ``scan_clk`` with the port budget (4.0 ns outside at
  the top, 60% of the period at the lane). ``func`` and ``mbist`` still hold it at 0. The ``static`` crossing
  entry for ``scan_en`` is removed, since the crossing search takes it as synchronous in the test modes.
- Flat timing judges setup and hold in every session. The boundary check times, tables and corrects both
  checks at SS and at FF, so each of the ECO's sessions sets hold corrections at SS too.

Results
-------

On the lane's floorplan in ``scan_shift`` the new constraints leave no endpoint unconstrained, and the
register behind the first exponential lane's gate is timed at D and SI (hold +259.6 and +27.6 ps before the
tree). The crossing search on that netlist passed without the ``scan_en`` entry::

   note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it

The lane's whole run of build 1.7 gave SIGNOFF PASS (29 passed). Its layout is build 1.6's, and so are the
functional figures. What the new constraints add:

.. list-table::
   :header-rows: 1

   * - Lane figure
     - Build 1.6
     - Build 1.7
   * - Timed endpoints
     - 30,362
     - 33,746
   * - Exceptions
     - 1
     - 2
   * - Hold, every mode, FF and SS
     - +4.34 ps (FF)
     - +4.34 and +29.2 ps
   * - Setup, test modes, SS
     - not read
     - +3,355 ps, at ``u_exp/u_ray_gate/u_icg/SE`` from ``scan_en``
   * - Port skew
     - 25.4 ps
     - 30.3 ps

The record check failed on timed endpoints and exceptions until both rows of ``runs/signoff.csv`` were
renewed from sign-off's ``exceptions``, ``constrained`` and ``sdc`` checks on the routed lane before its ECO
stage (the ECO adds no register), and then passed in the whole run. The top's two rows were renewed the same
way before its whole run (timed endpoints 68,782 to 77,557, exceptions 9 to 10).

In the top's ECO stage the boundary check ran first (record *Lane boundary, view against flat*, *Both
corners, build 1.7*). Its test-mode hold repair then ran as in build 1.6, now with ``scan_en`` timed in both
test modes and the gated registers timed in ``scan_shift``. The log does not tell the paths that only the new
constraints time from the rest. The ``scan_capture`` session began with::

   [INFO FLW-0991] scan_capture hold before at slow, ports: worst -93.3 ps, 14 endpoints below 0 ps.
   [INFO FLW-0991] scan_capture hold before at slow, registers: worst -72.7 ps, 1 endpoints below 0 ps.
   [INFO FLW-0991] scan_capture hold before at fast, ports: worst -66.5 ps, 47 endpoints below 0 ps.
   [INFO FLW-0991] scan_capture hold before at fast, registers: worst -165.6 ps, 76 endpoints below 0 ps.

and repaired them to the ECO's 10 ps margin with 502 delay cells in seven rounds (an earlier top's session
placed 238 in six, record *syenite_fp ECO stage and whole run*). The ``scan_shift`` session that followed found
no endpoint under the margin::

   [INFO FLW-0991] scan_shift hold before at slow, registers: worst 14.2 ps, 0 endpoints below 0 ps.
   [INFO FLW-0991] scan_shift hold before at fast, registers: worst 10.0 ps, 0 endpoints below 0 ps.

The top's whole run of build 1.7 then gave SIGNOFF OPEN with only the IR ``tool:`` rows open (29 passed),
crossings included without the ``scan_en`` entry (13 items). Flat timing passed in all eight sessions::

   FLAT_TIMING PASS mode=func corner=slow setup_wns_ps=4.6 setup_tns_ps=0.0 hold_wns_ps=14.2 ...
   FLAT_TIMING PASS mode=scan_shift corner=slow setup_wns_ps=4833.6 setup_tns_ps=0.0 hold_wns_ps=7.2 ...
   FLAT_TIMING PASS mode=scan_shift corner=fast setup_wns_ps=5166.5 setup_tns_ps=0.0 hold_wns_ps=3.6 ...

.. list-table::
   :header-rows: 1

   * - Top figure
     - Build 1.6
     - Build 1.7
   * - Sign-off hold, SS, every mode
     - not given
     - +14.2 ps
   * - Sign-off hold, FF, test modes and ``func``
     - +3.6 and +9.9 ps
     - +3.6 and +9.9 ps
   * - Sign-off setup, test modes, SS
     - not read
     - +4,850 ps
   * - Flat hold, SS, test modes and ``func``
     - not judged
     - +7.2 and +14.2 ps
   * - Port skew, ``scan_clk``, FF
     - not read
     - 130.5 ps (limit 500), 7,315 port registers in ``scan_capture``
   * - Timed endpoints
     - 68,782
     - 77,557

The new failing case of flat timing, every lane's ``clk`` pin driven through an ``HB4xp67``, failed at SS as
planned (hold -73.0 ps, setup -160.7 ps)::

   FLAT_TIMING FAIL mode=func corner=slow setup_wns_ps=-160.7 setup_tns_ps=-46859.8 hold_wns_ps=-73.0 ...

The IR sum's failing case first failed to run, because it started before the top's whole run had written
its report (``FileNotFoundError`` on ``build/signoff/syenite_fp/report.json``); run again after the whole run,
it failed its bad inputs as planned. Not run on build 1.7: the hand-off views, the power-virus activity and
its case and the pin order case.
