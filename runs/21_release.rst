Run 21: release 1.2
===================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
c269941 with an empty build folder. It built both grades from synthesis to
GDS side by side, wrote and loaded each grade's hand-off views, ran the
whole sign-off command on ``gyor_ipu`` and then on ``gyor_ipu_1200`` under
the release bars, under which nothing may stand open, then each grade's own
checks, path records and routed picture side by side, and the slot check.
Both routed DEFs came out byte for byte equal to run 20's, whose sign-off
runs wrote ``runs/signoff.csv``, and each record check compared its grade's
run against those rows. The whole command took 104 min 39 s.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - 1.1 GHz
     - 1.2 GHz
   * - synthesis
     - 1 min 0 s
     - 59 s
   * - floorplan with the frozen pins, power grid, scan flops
     - 2 s
     - 2 s
   * - global placement and first stitch
     - 20 s
     - 20 s
   * - repair and detailed placement
     - 25 s
     - 27 s
   * - clock tree with the memory gates and the loop leaf, stitch by leaf, repair
     - 3 min 59 s
     - 2 min 52 s
   * - global route and repair
     - 27 s
     - 29 s
   * - detailed route, antennas and fill
     - 20 s
     - 22 s
   * - ECO on extracted wires, with the ``scan_en`` hold repair
     - 25 s
     - 21 s
   * - final netlist and GDS
     - 10 s
     - 10 s
   * - hand-off views and their load
     - 7 min 4 s
     - 7 min 8 s
   * - sign-off run, release bars
     - 27 min 9 s
     - 25 min 2 s
   * - own checks, path records and routed picture (both grades side by side)
     - 37 min 45 s
     - 37 min 45 s

The two grades' layouts and views ran side by side, so the first part took
14 min 28 s in all. The sign-off runs ran one after the other.

Verdict lines
-------------

.. code-block:: text

   gyor_ipu
   PASS  slack        36 of 36 items passed, 547 s
   PASS  power        4 of 4 items passed, 1326 s
   PASS  ir           2 of 2 items passed, 1481 s
   PASS  clocks       16 of 16 items passed, 1641 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=54.331 period_ns=0.909 setup_slack_ns=0.031906 hold_slack_ns=0.013544 ...
   SIGNOFF PASS gyor_ipu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   gyor_ipu_1200
   PASS  slack        36 of 36 items passed, 459 s
   PASS  power        4 of 4 items passed, 1049 s
   PASS  ir           2 of 2 items passed, 1275 s
   PASS  clocks       16 of 16 items passed, 1500 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=57.812 period_ns=0.833 setup_slack_ns=0.030505 hold_slack_ns=0.014122 ...
   SIGNOFF PASS gyor_ipu_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks
----------

.. code-block:: text

   gyor_ipu
   PASS  pointer_loop   path_report: PASS func WC, 5 setup paths, loop slack 161.3 ps, launch 265.2 ps, capture 226.0 ps, 0 hold buffers in the loop
   PASS  clock_ss       clock_report: PASS WC clk insertion 300.4 ps (limit 350) skew 70.3 ps (limit 80, 105.2 with derates) over 15704 sinks
   PASS  clock_ff       clock_report: PASS BC clk insertion 207.0 ps (limit 350) skew 52.2 ps (limit 80, 74.8 with derates) over 15704 sinks
   PASS  vt_mix_final   vt_mix: PASS SLVT 8.3% (limit 25.0%) of 56683 cells
   checks: 14 passed, 0 failed

   gyor_ipu_1200
   PASS  pointer_loop   path_report: PASS func WC, 5 setup paths, loop slack 157.5 ps, launch 261.9 ps, capture 222.5 ps, 0 hold buffers in the loop
   PASS  clock_ss       clock_report: PASS WC clk insertion 298.0 ps (limit 350) skew 58.1 ps (limit 80, 95.0 with derates) over 15704 sinks
   PASS  clock_ff       clock_report: PASS BC clk insertion 201.3 ps (limit 350) skew 37.1 ps (limit 80, 61.5 with derates) over 15704 sinks
   PASS  vt_mix_final   vt_mix: PASS SLVT 10.2% (limit 25.0%) of 57341 cells
   checks: 14 passed, 0 failed

   PASS  slot_equal                  0 s  compare_lef: PASS macro gyor_ipu, size 211.68 BY 132.3, 353 pins with 2 supply pins (39 shapes) equal in place, layer, direction and use; obstructions 8 and 8 rectangles, not compared
   PASS  slot_equal_bad_input        0 s  compare_lef: FAIL 1 differences between the two slots
   checks: 2 passed, 0 failed

The other own checks of each grade passed as in run 20: the scan shift of
200 bits through each of the 8 chains with every memory clock pin clocked on
every shift edge, the memory clocks (161,326 edges) and shell reads (27,331
reads), the reset's unknowns on the RTL and the netlist, the final
floorplan, and the must-fail cases of the memory clocks, shell reads,
pointer loop and hand-off. The routed pictures came out byte for byte equal
to run 20's, and the clone's working tree was clean at the end.

Against release 1.1
-------------------

.. list-table:: Release 1.1 (runs 16 and 17) against release 1.2 (runs 20 and 21)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - 1.2, ``gyor_ipu``
     - 1.2, ``gyor_ipu_1200``
   * - ``clk`` period
     - 909 ps
     - 909 ps
     - 833 ps
   * - setup at SS, hold at FF (sign-off)
     - +21.2, +14.7 ps
     - +31.9, +13.5 ps
     - +30.5, +14.1 ps
   * - pointer loop at SS, hold buffers on loop paths
     - +110.8 ps, its worst path through one
     - +161.3 ps, 0
     - +157.5 ps, 0
   * - clock insertion and skew over every sink, SS
     - 300.8, 73.7 ps
     - 300.4, 70.3 ps
     - 298.0, 58.1 ps
   * - the block's own power, and as sign-off reports it
     - 33.41, 54.41 mW
     - 33.33, 54.33 mW
     - 36.81, 57.81 mW
   * - static IR drop
     - 1.04%
     - 1.19%
     - 1.50%
   * - cells at synthesis, placed
     - 49,314, 55,921
     - 49,221, 56,683
     - 50,572, 57,341
   * - SLVT share
     - 10.9%
     - 8.3%
     - 10.2%
   * - tests per cycle on the workload
     - 43.95
     - 43.95
     - 43.95
   * - mutants caught, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

CI
--

``CI=true HOME=<empty> bash .ci/run`` on a clean clone of c269941 passed in
25 min 50 s, beside this run's sign-off and at a lower priority. That is
above the 20 minutes that the README gives for a machine to itself. It was
not timed alone on this commit.

Not run: a node top's own reading of the views, and flat timing across a
hierarchy, which does not apply to a flat block.
