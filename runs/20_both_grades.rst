Run 20: both grades signed off, the layouts of release 1.2
==========================================================

Run 20 is the design that run 19 ended with: release 1.1's RTL with the two
port-path changes (the pair output's credit count and the ingest's
occupancy formed for both values of their late input), and the tree and ECO
rules of run 19 (memory taps by arrival, ``scan_en`` hold toward ``hclk``,
the pointer loop and its gated sources on one branch). ``make signoff
SIGNOFF_FLAGS=--record`` built both grades side by side, ran the whole
sign-off command on each in turn with ``--record``, which wrote both
levels' rows of ``runs/signoff.csv``, and then the own checks, the path
records and the slot check. The run was made twice. The first one's build
folder was lost while its own checks ran, and the second, 104 minutes in
all, wrote the same rows of ``runs/signoff.csv`` to the last digit, and
gave every figure below.

Both sign-off runs gave SIGNOFF PASS (28 checks each; frozen, antenna,
rebuilt, levels and faults not applicable, record written and not compared):

::

    SIGNOFF PASS gyor_ipu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gyor_ipu_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Run 20 against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 16)
     - 1.1 GHz
     - 1.2 GHz
   * - setup at SS, sign-off
     - +21.2 ps
     - +31.9 ps
     - +30.5 ps
   * - hold at FF, sign-off
     - +14.7 ps
     - +13.5 ps
     - +14.1 ps
   * - pointer loop at SS, hold buffers on loop paths
     - +110.8 ps, its worst path through one
     - +161.3 ps, 0
     - +157.5 ps, 0
   * - clock insertion and skew over every sink, SS
     - 300.8, 73.7 ps
     - 300.4, 70.3 ps
     - 298.0, 58.1 ps
   * - clock insertion and skew over every sink, FF
     - 211.3, 54.1 ps
     - 207.0, 52.2 ps
     - 201.3, 37.1 ps
   * - power, the block's own and as sign-off reports it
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
   * - starting utilization
     - 53.02%
     - 53.01%
     - 53.32%
   * - SLVT share of placed cells
     - 10.9%
     - 8.3%
     - 10.2%
   * - global-route overflow after repair
     - 15 tracks
     - 24 tracks on 21 gcell edges
     - 1 track
   * - mutants, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

Setup is no longer set by a port path at either grade: the worst path at 1.1 GHz runs from the sweep's group marker into a cell of the first row (+31.9 ps), and at
1.2 GHz through a cell's second stage into its ``hit`` register (+30.5 ps). At 1.2 GHz the two port paths that set
run 18's slack now hold by +63.7 ps (``pair_credit`` into the credit count,
+7.8 ps in run 18) and +39.5 ps (``imp_last`` into the occupancy, +14.4 ps). The
``scan_en`` paths to the ``hclk`` flops are now repaired in the ECO, and
held by 12.8 ps at 1.1 GHz, where one missed by 0.9 ps before it, and 107.4 ps at
1.2 GHz after it.

Own checks
----------

The own checks passed 14 of 14 at each grade, each grade with its own build
folders, side by side:

.. code-block:: text

   gyor_ipu
   PASS  scan_shift                776 s  scan_shift: PASS 200 bits through each of 8 chains (...)
   PASS  pointer_loop              195 s  path_report: PASS func WC, 5 setup paths, loop slack 161.3 ps, launch 265.2 ps, capture 226.0 ps, 0 hold buffers in the loop
   PASS  clock_ss                   99 s  clock_report: PASS WC clk insertion 300.4 ps (limit 350) skew 70.3 ps (limit 80, 105.2 with derates) over 15704 sinks
   PASS  clock_ff                   98 s  clock_report: PASS BC clk insertion 207.0 ps (limit 350) skew 52.2 ps (limit 80, 74.8 with derates) over 15704 sinks
   PASS  vt_mix_final                1 s  vt_mix: PASS SLVT 8.3% (limit 25.0%) of 56683 cells
   checks: 14 passed, 0 failed

   gyor_ipu_1200
   PASS  scan_shift                774 s  scan_shift: PASS 200 bits through each of 8 chains (...)
   PASS  pointer_loop              206 s  path_report: PASS func WC, 5 setup paths, loop slack 157.5 ps, launch 261.9 ps, capture 222.5 ps, 0 hold buffers in the loop
   PASS  clock_ss                  103 s  clock_report: PASS WC clk insertion 298.0 ps (limit 350) skew 58.1 ps (limit 80, 95.0 with derates) over 15704 sinks
   PASS  clock_ff                   95 s  clock_report: PASS BC clk insertion 201.3 ps (limit 350) skew 37.1 ps (limit 80, 61.5 with derates) over 15704 sinks
   PASS  vt_mix_final                1 s  vt_mix: PASS SLVT 10.2% (limit 25.0%) of 57341 cells
   checks: 14 passed, 0 failed

The other checks of each grade (memory clocks, shell reads, the reset's
unknowns on RTL and netlist, the final floorplan, and the must-fail cases of
the memory clocks, shell reads, pointer loop and hand-off) passed as in
run 17. The path records on the sign-off run's parasitics give the loop
+169.0 ps at 1.1 GHz and +163.0 ps at 1.2 GHz, 7.7 and 5.5 ps above the own
check, which reads the flow's extraction.

On estimated wires the tree stage read the insertion as 342.8 ps to the
latest flop and 369.6 ps late over every sink at 1.1 GHz (339.9 and
366.0 ps at 1.2 GHz), about 70 ps above the routed and extracted figures.

The slot check compared the two grades' LEF abstracts and passed, and its
must-fail case, a copy with ``pair_valid`` moved by 0.432 um, failed as it
must:

.. code-block:: text

   PASS  slot_equal                  0 s  compare_lef: PASS macro gyor_ipu, size 211.68 BY 132.3, 353 pins with 2 supply pins (39 shapes) equal in place, layer, direction and use; obstructions 8 and 8 rectangles, not compared
   PASS  slot_equal_bad_input        0 s  compare_lef: FAIL 1 differences between the two slots

The obstructions are counted but not compared shape by shape.

Found after the run
-------------------

The hand-off SDC of both grades still read the ``clk`` period from the
environment (``$::env(CLK_PERIOD_PS)``), as the sign-off SDC does, so the
files did not stand alone. The load had passed only because the flow's
session sets the variable. A node top reading the 1.2 GHz views without it
stopped at the clock, and with the 1.1 GHz value it would have timed them at
909 ps. The hand-off now writes the grade's period into the file, and the
load's timer sessions run with the variable unset. On run 20's old 1.2 GHz
views the netlist load then failed as it must:

.. code-block:: text

   LOAD FAILED: read_sdc .../gyor_ipu_func.sdc: Error: gyor_ipu_func.sdc, 7 can't read "::env(CLK_PERIOD_PS)": no such variable

The same change corrected the comment on the ``rst_n`` bound, so both
grades' layouts were built again (``make -j 2 views-1100 views-1200``, 15
minutes). Their routed DEFs equal run 20's byte for byte, the GDS files
differ only in their date fields, and the views loaded with the period
unset.

Not run: the hand-off views were written and loaded for both grades but not
read by a node top; the sign-off command's frozen and levels checks do not
apply to a flat block without an ECO.
