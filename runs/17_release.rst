Run 17: release 1.1
===================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
707deee with an empty build folder. It rebuilt every stage from synthesis to
GDS, wrote and loaded the hand-off views, ran the whole sign-off run with the
release bars, under which nothing may stand open, then the project's own
checks, the path records and the routed picture. The routed DEF came out
byte for byte equal to run 16's, whose sign-off run wrote
``runs/signoff.csv``, and the record check compared the new run against it.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 1 min 2 s
   * - floorplan with the frozen pins, power grid, scan flops
     - 3 s
   * - global placement and first stitch
     - 30 s
   * - repair and detailed placement
     - 36 s
   * - clock tree with the memory gates, stitch by leaf, repair
     - 2 min 10 s
   * - global route and repair
     - 34 s
   * - detailed route, antennas and fill
     - 25 s
   * - ECO on extracted wires, with the ``scan_en`` hold repair
     - 24 s
   * - final netlist and GDS
     - 15 s
   * - hand-off views and their load
     - 8 min 6 s
   * - sign-off run, release bars
     - 22 min 1 s
   * - own checks
     - 22 min 10 s
   * - path records and routed picture
     - 9 min 50 s

Verdict lines
-------------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 455 s
   PASS  power        4 of 4 items passed, 1153 s
   PASS  clocks       16 of 16 items passed, 1172 s
   PASS  ir           2 of 2 items passed, 1320 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=54.414 period_ns=0.909 setup_slack_ns=0.021206 hold_slack_ns=0.01465 ...
   SIGNOFF PASS gyor_ipu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks, then the path records:

.. code-block:: text

   PASS  memory_clocks              13 s  memory_clocks: PASS rtl: 12 of 12 runs pass with no memory clock edge outside an access, 161326 edges in all
   PASS  memory_clocks_bad_input    11 s  memory_clocks: FAIL patched: 0 of 12 runs pass with no memory clock edge outside an access
   PASS  floorplan_final            17 s  check_floorplan: PASS 10 checks on build/flow/final/gyor_ipu.def
   PASS  scan_shift                674 s  scan_shift: PASS 200 bits through each of 8 chains (...), and all 8 memory clock pins clocked on every clk edge
   PASS  handoff_untimed_bad_input 154 s  LOAD FAILED: 22741 endpoints are untimed in mode shift, ...
   PASS  clock_ss                   77 s  clock_report: PASS WC clk insertion 300.8 ps (limit 350) skew 73.7 ps (limit 80, 107.3 with derates)
   PASS  clock_ff                   76 s  clock_report: PASS BC clk insertion 211.3 ps (limit 350) skew 54.1 ps (limit 80, 76.9 with derates)
   checks: 14 passed, 0 failed
   path_report: PASS func WC, 5 setup paths, loop slack 110.8 ps

The whole command took 68 min 11 s.

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 10)
     - Release 1.1 (run 17)
   * - the block's own power on the workload, TT
     - 48.40 mW
     - 33.41 mW
   * - in the memories, and in the logic
     - 24.69, 23.71 mW
     - 10.67, 22.74 mW
   * - power as the sign-off run reports it (goal at most 63.0 mW)
     - 69.40 mW
     - 54.41 mW
   * - setup at SS, hold at FF
     - +41.1, +12.7 ps
     - +21.2, +14.7 ps
   * - pointer loop, worst endpoint at SS
     - +165.8 ps
     - +110.8 ps
   * - clock insertion and skew over every sink, SS
     - 272.3, 71.5 ps
     - 300.8, 73.7 ps
   * - static IR drop
     - 0.91%
     - 1.04%
   * - bench cycles and tests per cycle
     - 10,916, 43.95
     - 10,916, 43.95
   * - synthesized and placed cells
     - 49,791, 55,569
     - 49,314, 55,921
   * - SLVT share
     - 9.1%
     - 10.9%
   * - mutants caught, all and control
     - 29 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - untimed endpoints of the hand-off shift SDC in a plain timer
     - 21,297
     - 0

What was not checked
--------------------

The run does not look inside the memories, whose GDS cells are empty and
whose views are typical only, so every power and timing figure through them
is an estimate. The DRC deck ran on 62 of the die's 308 windows.
