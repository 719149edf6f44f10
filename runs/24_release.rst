Run 24: release 1.3
===================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
d1849be with an empty build folder, the machine to itself. It built both
grades of release 1.2 from synthesis to GDS side by side and wrote and loaded
their hand-off views, applied ECO 1's patches to a copy of the sources, built
both ECO layouts from the release databases and their views, ran the whole
sign-off command on ``gyor_ipu``, ``gyor_ipu_1200``, ``gyor_ipu_eco1`` and
``gyor_ipu_1200_eco1`` in turn under the release bars, under which nothing
may stand open, ran each level's own checks, path records and routed picture
beside the next level's sign-off, and then the slot checks. The whole
command took 2 h 55 min 25 s and ended with exit status 0.

What it rebuilt
---------------

- The start databases: both grades' routed DEFs came out byte for byte
  equal to run 20's, which release 1.2 signed off and run 21 rebuilt.
- The ECO layouts: both ECO DEFs and final netlists came out byte for byte
  equal to run 23's, whose sign-off runs wrote the ECO levels' rows of
  ``runs/signoff.csv``. Each ECO stage listed the same swept cells as
  ``eco/eco1/frozen.toml`` and ``eco/eco1/frozen_1200.toml``, as the build
  compares.
- The GDS files of all four levels equal those of runs 20 and 23 in every
  record but the dates in the library and structure headers.
- The hand-off views: the LEF, Liberty, SPEF, SDC, netlist and clocks files
  of all four levels equal those of runs 20 and 23 byte for byte. The base
  levels' notes (``README.txt``) now list the inputs with one check in the
  fixed order (``setup to clk only`` before ``setup to hclk only``).
- The four routed pictures in ``runs/`` came out byte for byte equal to the
  committed ones, and the clone's working tree was clean at the end.

Each record check therefore compared its level against rows written from the
same layouts: run 20's for the base levels, run 23's for the ECO levels.

Stage times
-----------

.. list-table:: Release 1.2's layouts, both grades side by side
   :header-rows: 1

   * - Stage
     - 1.1 GHz
     - 1.2 GHz
   * - synthesis
     - 58 s
     - 57 s
   * - floorplan with the frozen pins, power grid, scan flops
     - 2 s
     - 2 s
   * - global placement and first stitch
     - 25 s
     - 26 s
   * - repair and detailed placement
     - 22 s
     - 26 s
   * - clock tree with the memory gates and the loop leaf, stitch by leaf, repair
     - 3 min 27 s
     - 2 min 22 s
   * - global route and repair
     - 28 s
     - 29 s
   * - detailed route, antennas and fill
     - 19 s
     - 22 s
   * - ECO on extracted wires, with the ``scan_en`` hold repair
     - 19 s
     - 21 s
   * - final netlist and GDS
     - 10 s
     - 10 s
   * - hand-off views and their load
     - 6 min 3 s
     - 6 min 6 s

.. list-table:: ECO 1's layouts, both grades side by side
   :header-rows: 1

   * - Stage
     - 1.1 GHz
     - 1.2 GHz
   * - patched copy of the sources and its synthesis
     - 45 s
     - 45 s
   * - equivalence rounds for the changed end points
     - 58 s (3 rounds)
     - 37 s (2 rounds)
   * - patch, sweep, placement of the new cells, repair, routing, antennas, fill
     - 28 s
     - 1 min 11 s
   * - the flow's repair round on extracted wires
     - 15 s
     - 14 s
   * - final netlist and GDS
     - 12 s
     - 10 s
   * - hand-off views and their load
     - 6 min 57 s
     - 6 min 58 s

The base layouts and views took 12 min 34 s, and the ECO layouts and views
9 min 56 s after them.

.. list-table:: Sign-off and own checks
   :header-rows: 1

   * - Level
     - sign-off run, release bars
     - started after the run before
   * - ``gyor_ipu``
     - 22 min 10 s
     - at once, after the views
   * - ``gyor_ipu_1200``
     - 24 min 47 s
     - 12 s later
   * - ``gyor_ipu_eco1``
     - 27 min 16 s
     - 12 min 23 s later
   * - ``gyor_ipu_1200_eco1``
     - 25 min 48 s
     - 15 min 19 s later

Each level's own checks, path records and picture run as one job of make's
two, so that they sit beside the next sign-off run. That job's own make
shares the two slots, and while it ran the own checks and the path records
at once, the next sign-off run waited for a slot. This cost 27 min 42 s of
the whole command. The own checks of the last level, with its path records
and picture beside them, ran alone after its sign-off run and took
24 min 58 s.

Verdict lines
-------------

.. code-block:: text

   gyor_ipu
   N/A   frozen       the configuration freezes nothing
   PASS  slack        36 of 36 items passed, 473 s
   PASS  power        4 of 4 items passed, 1135 s
   PASS  clocks       16 of 16 items passed, 1326 s
   PASS  ir           2 of 2 items passed, 1327 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=54.331 period_ns=0.909 setup_slack_ns=0.031906 hold_slack_ns=0.013544 ...
   SIGNOFF PASS gyor_ipu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   gyor_ipu_1200
   PASS  slack        36 of 36 items passed, 477 s
   PASS  power        4 of 4 items passed, 1343 s
   PASS  clocks       16 of 16 items passed, 1380 s
   PASS  ir           2 of 2 items passed, 1486 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=57.812 period_ns=0.833 setup_slack_ns=0.030505 hold_slack_ns=0.014122 ...
   SIGNOFF PASS gyor_ipu_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   gyor_ipu_eco1
   PASS  slack        36 of 36 items passed, 505 s
   PASS  frozen       7 of 7 items passed, 538 s
           note: placement: frozen.except allows 408 changes
   PASS  clocks       16 of 16 items passed, 1427 s
   PASS  power        4 of 4 items passed, 1432 s
   PASS  ir           2 of 2 items passed, 1635 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=49285 ... power_mw=54.336 period_ns=0.909 setup_slack_ns=0.031905 hold_slack_ns=0.013544 ...
   SIGNOFF PASS gyor_ipu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

   gyor_ipu_1200_eco1
   PASS  slack        36 of 36 items passed, 506 s
   PASS  frozen       7 of 7 items passed, 522 s
           note: placement: frozen.except allows 436 changes
   PASS  power        4 of 4 items passed, 1335 s
   PASS  clocks       16 of 16 items passed, 1498 s
   PASS  ir           2 of 2 items passed, 1546 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=50011 ... power_mw=57.823 period_ns=0.833 setup_slack_ns=0.030505 hold_slack_ns=0.01412 ...
   SIGNOFF PASS gyor_ipu_1200_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO levels pass one check more than the base levels, since their
configurations freeze the release database. Run 23 gave 29 for them, since
with ``--record`` the record check wrote the rows and compared nothing.

Frozen figures
--------------

.. list-table:: The frozen figures of the ECO levels (sign-off), run 24 and run 23
   :header-rows: 1

   * - Figure
     - 1.1 GHz
     - 1.2 GHz
     - Goal
   * - ports, pins, pin order, outline, clock tree, placement
     - 0 changes each
     - 0 changes each
     - frozen
   * - cells_added
     - 545
     - 562
     - at most 647 and 637
   * - cells_removed
     - 408
     - 436
     - at most 824 and 823
   * - cells_resized
     - 0
     - 0
     -
   * - cells_moved
     - 0
     - 0
     - 0
   * - nets_rerouted
     - 1,815
     - 2,203
     -

The placement check let through only the swept cells that the except lists
name, and no except name went unused.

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

   gyor_ipu_eco1
   PASS  pointer_loop   path_report: PASS func WC, 5 setup paths, loop slack 161.1 ps, launch 265.3 ps, capture 226.1 ps, 0 hold buffers in the loop
   PASS  clock_ss       clock_report: PASS WC clk insertion 300.8 ps (limit 350) skew 70.7 ps (limit 80, 105.5 with derates) over 15704 sinks
   PASS  clock_ff       clock_report: PASS BC clk insertion 207.0 ps (limit 350) skew 52.3 ps (limit 80, 74.8 with derates) over 15704 sinks
   PASS  vt_mix_final   vt_mix: PASS SLVT 8.4% (limit 25.0%) of 56820 cells
   checks: 14 passed, 0 failed

   gyor_ipu_1200_eco1
   PASS  pointer_loop   path_report: PASS func WC, 5 setup paths, loop slack 157.3 ps, launch 262.6 ps, capture 223.2 ps, 0 hold buffers in the loop
   PASS  clock_ss       clock_report: PASS WC clk insertion 298.6 ps (limit 350) skew 58.3 ps (limit 80, 95.2 with derates) over 15704 sinks
   PASS  clock_ff       clock_report: PASS BC clk insertion 201.8 ps (limit 350) skew 37.2 ps (limit 80, 61.6 with derates) over 15704 sinks
   PASS  vt_mix_final   vt_mix: PASS SLVT 10.3% (limit 25.0%) of 57467 cells
   checks: 14 passed, 0 failed

   PASS  slot_equal             compare_lef: PASS macro gyor_ipu, size 211.68 BY 132.3, 353 pins with 2 supply pins (39 shapes) equal ...
   PASS  slot_equal_eco1        compare_lef: PASS macro gyor_ipu, size 211.68 BY 132.3, 353 pins with 2 supply pins (39 shapes) equal ...
   PASS  slot_equal_1200_eco1   compare_lef: PASS macro gyor_ipu, size 211.68 BY 132.3, 353 pins with 2 supply pins (39 shapes) equal ...
   PASS  slot_equal_bad_input   compare_lef: FAIL 1 differences between the two slots
   checks: 4 passed, 0 failed

The other own checks of each level passed too: the scan shift of 200 bits
through each of the 8 chains with every memory clock pin clocked on every
shift edge, the memory clocks (161,326 edges on release 1.2's RTL, 166,264 on
the patched copy's) and shell reads (27,331 and 28,139 reads), the reset's
unknowns on the RTL and the netlist, the final floorplan, and the must-fail
cases of the memory clocks, shell reads, pointer loop and hand-off.

ECO 1 against release 1.2
-------------------------

.. list-table:: Each ECO level against its grade's release 1.2 level, both from run 24
   :header-rows: 1

   * - Figure
     - 1.1 GHz, 1.2
     - 1.1 GHz, ECO 1
     - 1.2 GHz, 1.2
     - 1.2 GHz, ECO 1
   * - setup at SS, hold at FF, sign-off
     - +31.9, +13.5 ps
     - +31.9, +13.5 ps
     - +30.5, +14.1 ps
     - +30.5, +14.1 ps
   * - pointer loop at SS, hold buffers on loop paths
     - +161.3 ps, 0
     - +161.1 ps, 0
     - +157.5 ps, 0
     - +157.3 ps, 0
   * - clock insertion and skew over every sink, SS
     - 300.4, 70.3 ps
     - 300.8, 70.7 ps
     - 298.0, 58.1 ps
     - 298.6, 58.3 ps
   * - clock insertion and skew over every sink, FF
     - 207.0, 52.2 ps
     - 207.0, 52.3 ps
     - 201.3, 37.1 ps
     - 201.8, 37.2 ps
   * - power as sign-off reports it
     - 54.33 mW
     - 54.34 mW
     - 57.81 mW
     - 57.82 mW
   * - SLVT share of placed cells
     - 8.3%
     - 8.4%
     - 10.2%
     - 10.3%
   * - cells at synthesis, placed
     - 49,221, 56,683
     - 49,285, 56,820
     - 50,572, 57,341
     - 50,011, 57,467
   * - cell area, wire length
     - 10,392 um2, 450,110 um
     - 10,405 um2, 456,720 um
     - 10,410 um2, 452,740 um
     - 10,420 um2, 463,870 um
   * - throughput, bench
     - 43.95 tests per cycle, 10,916 cycles
     - the same
     - the same
     - the same

Every figure above equals run 20's or run 23's for the same level.

Findings
--------

- The equivalence rounds of the ECO stage took other paths than in run 23.
  At 1.1 GHz the second round again copied five end points, but other ones
  (480 cells copied and 406 swept, against 163 and 54 in run 23), since the
  checker's counterexamples, and with them the points it names, differ from
  run to run. The third round ended at the same seven end points, and the
  copy depends only on that set, so the layout came out the same. At
  1.2 GHz the search ended in its second round, in this run and in run 23.
- The sign-off runs waited 27 min 42 s in all for a slot of make, as given
  above under stage times. The results do not depend on it, and the
  Makefile of the release commit is left as it is.

CI
--

Not run beside this run, so that the sign-off runs had the machine. CI on
d1849be, the release commit, passed when it landed in 563 s
(``CI=true``, empty HOME, clean checkout).

Not run: a node top's own reading of the views, and flat timing across a
hierarchy, which does not apply to a flat block.
