Run 10: release 1.0
===================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
cf560a0 with an empty build folder. It rebuilt every stage from synthesis to
GDS, wrote and loaded the hand-off views, ran the whole sign-off run with the
release bars, under which nothing may stand open, then the project's own
checks, the path records and the routed picture. The routed DEF came out byte
for byte equal to run 09's, and so did the hand-off notes.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 53 s
   * - floorplan, power grid, scan flops
     - 4 s
   * - global placement and first stitch
     - 21 s
   * - repair and detailed placement
     - 22 s
   * - clock tree, stitch by leaf, repair
     - 3 min 23 s
   * - global route and repair
     - 33 s
   * - detailed route, antennas and fill
     - 21 s
   * - ECO on extracted wires
     - 14 s
   * - final netlist and GDS
     - 13 s
   * - hand-off views and their load
     - 7 min 9 s
   * - sign-off run, release bars
     - 23 min 12 s
   * - own checks
     - 22 min 12 s
   * - path records
     - 11 min 3 s, with the cell origins

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 68 s
   PASS  size         2 of 2 items passed, 84 s
   PASS  design       14 of 14 items passed, 84 s
   PASS  grid         7 of 7 items passed, 93 s
   PASS  structure    7 of 7 items passed, 105 s
   PASS  bench        16 of 16 items passed, 140 s
   PASS  macros       11 of 11 items passed, 162 s
   PASS  coverage     3 of 3 items passed, 191 s
   PASS  crossings    7 of 7 items passed, 292 s
   PASS  equiv        6 of 6 items passed, 380 s
   PASS  electrical   13 of 13 items passed, 441 s
   PASS  parasitics   3 of 3 items passed, 443 s
   PASS  slack        36 of 36 items passed, 462 s
   PASS  corners      11 of 11 items passed, 463 s
   PASS  lvs          7 of 7 items passed, 572 s
   PASS  rtl          7 of 7 items passed, 849 s
   PASS  routing      6 of 6 items passed, 963 s
   PASS  gatesim      24 of 24 items passed, 1086 s
   PASS  drc          3 of 3 items passed, 1196 s
   PASS  mutants      2 of 2 items passed, 1196 s
   PASS  power        4 of 4 items passed, 1226 s
   PASS  constrained  19 of 19 items passed, 1286 s
   PASS  exceptions   3 of 3 items passed, 1286 s
   PASS  clocks       16 of 16 items passed, 1286 s
   PASS  sdc          21 of 21 items passed, 1287 s
   PASS  ir           2 of 2 items passed, 1390 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gyor_ipu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not applicable, with the command's reasons: frozen (no ECO start is frozen),
antenna (ASAP7 has no antenna rules), rebuilt (no committed view), levels (one
flat level) and faults (no project-specific fault is listed). The record check
compared the run's figures with ``runs/signoff.csv`` from run 09 and found
every one within 2%; the 16 figures printed are equal to run 09's. The DRC
deck ran on the windows that the command draws, and LVS traced metal to the
cells' pins with no device extraction, since the kit has no LVS deck. Both
memory macros are black boxes with no layout, so DRC and LVS do not look
inside them.

Own checks
----------

.. code-block:: text

   PASS  reset_x_rtl                 0 s  xcheck: PASS rtl: 0 unknown of 1285 output samples after reset, simu ...
   PASS  shell_reads                 9 s  shell_reads: PASS rtl: 12 of 12 runs pass with every shell read chec ...
   PASS  shell_reads_bad_input       5 s  shell_reads: FAIL patched: 1 of 12 runs pass with every shell read c ...
   PASS  floorplan_final            15 s  check_floorplan: PASS 9 checks on build/flow/final/gyor_ipu.def
   PASS  vt_mix_final                1 s  vt_mix: PASS SLVT 9.1% (limit 25.0%) of 55569 cells: SLVT 5039 (9.1% ...
   PASS  reset_x_netlist             1 s  xcheck: PASS netlist: 0 unknown of 1285 output samples after reset, ...
   PASS  scan_shift                731 s  scan_shift: PASS 200 bits through each of 8 chains (0: 2242 flops tr ...
   PASS  pointer_loop              179 s  path_report: PASS func WC, 5 setup paths, loop slack 155.9 ps
   PASS  pointer_loop_bad_input    177 s  path_report: FAIL 19 of 29 loop endpoints timed clk to clk
   PASS  clock_ss                  106 s  clock_report: PASS WC clk insertion 272.3 ps (limit 350) skew 71.5 p ...
   PASS  clock_ff                  108 s  clock_report: PASS BC clk insertion 188.1 ps (limit 350) skew 47.3 p ...
   0 open, listed in signoff/pending
   checks: 11 passed, 0 failed

Hand-off views
--------------

The load of ``make handoff`` read every view without the sign-off
installation: the LEF and GDS in KLayout (cell ``gyor_ipu``,
211.680 × 132.300 µm, 353 pins, obstructions on M1 to M8, VDD and VSS on M9,
every LEF pin equal to a GDS pin shape, only the memory cells empty), the
three Liberty files as text (setup and hold arcs on 185 inputs of ``clk`` and
38 of ``hclk``, clock-to-output arcs on 74 and 35 outputs, insertion carried),
the netlist with each SPEF and each mode's stand-alone SDC in OpenSTA, and each
Liberty as the cell of a wrapper. Not read: the memories' layout (empty
cells), any memory timing at SS or FF (typical view only), and in the shift
mode the 21,297 registers behind clock gates that ``scan_en`` holds open,
which plain OpenSTA leaves without a rising clock.

.. code-block:: text

   Mode   Corner  Setup   Hold   Ports setup  Ports hold
   func   WC      +33.3   +36.4  +84.8        +47.7
   func   BC      +249.6  +13.5  +249.6       +15.0
   func   TC      +194.9  +23.6  +194.9       +25.4
   Wrapper (Liberty of the block): WC +84.3 / +47.0, BC +249.5 / +14.7, TC +194.6 / +24.8

These rest on the memories' typical-only views and on the flow's extraction,
and are estimates.

Figures against run 09
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09
     - Run 10
   * - setup slack at SS, sign-off
     - +41.1 ps
     - +41.1 ps
   * - hold slack at FF, sign-off
     - +12.7 ps
     - +12.7 ps
   * - placed cells, cell area
     - 55,569, 10,260 µm²
     - 55,569, 10,260 µm²
   * - die area, goal at most 28,006 µm²
     - 28,005 µm²
     - 28,005 µm²
   * - clock insertion and skew over all sinks, SS
     - 272.3 ps, 71.5 ps
     - 272.3 ps, 71.5 ps
   * - IR drop, worst rail
     - 0.91%
     - 0.91%
   * - power on the workload, TT
     - 69.4 mW
     - 69.4 mW
   * - pointer loop slack at SS, sign-off parasitics
     - +198.3 ps to ``read_addr``, +165.8 ps worst endpoint
     - +198.3 ps to ``read_addr``, +165.8 ps worst endpoint
   * - router and DRC markers
     - 0, 0
     - 0, 0
