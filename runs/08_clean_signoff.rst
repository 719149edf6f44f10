Run 08: make signoff from a clean checkout
==========================================

``make signoff`` ran in a fresh clone of commit 73232c7, with an empty build
folder: synthesis, floorplan, placement, clock tree, routing, ECO, GDS and
hand-off views, then the whole sign-off run and the project's own checks. The
layout stages took about 8 minutes and the sign-off run 29 minutes.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 656 s
   PASS  drc          3 of 3 items passed, 1466 s
   PASS  ir           2 of 2 items passed, 1594 s
   PASS  clocks       16 of 16 items passed, 1747 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gyor_ipu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 08
   * - setup slack, SS
     - +33.8 ps
     - +43.2 ps
   * - hold slack, FF
     - +11.5 ps
     - +11.8 ps
   * - clock latency and skew, SS
     - 240 ps, 32 ps
     - 238 ps, 32 ps
   * - IR drop, worst rail
     - 0.74%
     - 0.74%
   * - power on the workload, TT
     - 69.6 mW
     - 69.6 mW
   * - placed cells, utilization
     - 61,253, 57.7%
     - 61,269, 57.7%
   * - router and DRC markers
     - 0, 0
     - 0, 0

The two layouts differ only by the global router's capacity adjustment
(25% in run 06, 15% here, run 07), which moved the setup slack by 9 ps. The
recorded figures in ``runs/signoff.csv`` are run 06's and lie within the
record check's 2%.

The own checks then passed, 7 of 7:

.. code-block:: text

   PASS  floorplan_final   check_floorplan: PASS 8 checks on build/flow/final/gyor_ipu.def
   PASS  vt_mix_final      vt_mix: PASS SLVT 8.8% (limit 25.0%) of 61269 cells
   PASS  reset_x_netlist   xcheck: PASS netlist: 0 unknown of 1285 output samples after reset
   PASS  scan_shift        scan_shift: PASS 200 bits through each of 8 chains
   PASS  clock_ss          clock_report: PASS WC clk insertion 272 ps (limit 350) skew 34 ps (limit 80)
   PASS  clock_ff          clock_report: PASS BC clk insertion 189 ps (limit 350) skew 27 ps (limit 80)

Not applicable, with the command's reasons: frozen (no ECO start is
frozen), antenna (ASAP7 has no antenna rules), rebuilt (no committed view),
levels (one flat level) and faults (no project-specific fault is listed).
The DRC deck ran on 62 of the die's 308 windows, as the command draws them,
and LVS traced metal to the cells' pins with no device extraction, since the
kit has no LVS deck. Both SRAM macros are black boxes with no layout, so DRC
and LVS do not look inside them.
