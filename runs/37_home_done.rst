Run 37: the three levels laid out again with STATUS.HOME_DONE held
=================================================================

STATUS.HOME_DONE followed any HOME_COUNT write in idle after a timestep. The
home store loaded ``home_done`` in every cycle from a live compare of its
load count with the HOME_COUNT register, so a write of another value in
idle cleared the bit, and a write of the old value set it again. After a
timestep with HOME_COUNT = 7, writes of 7, 8, 6, 7, 0, 512 and 7 gave
HOME_DONE 1, 0, 0, 1, 0, 0, 1. The interface note keeps the bit until the
next START.

Fix (commit 1e25535): the register is set once the load is complete and
held until START or a compute reset. Within a timestep HOME_COUNT cannot
change (a config write outside idle ends with ERROR) and the load count
stops at HOME_COUNT, so the bit rises at the same edge as before. DONE,
IMPORT_DONE, PAIR_WAITED, the slots used and the three counters were read
in the RTL. Each is a register that is set or counted by its event and
cleared by START, and none is formed from a configuration register.

The bench run ``test=home_done_held``, behind ``test=two_steps``, runs case
``node_equal`` of the error vectors (14 home atoms), then writes HOME_COUNT
with 14, 15, 13, 14, 0, 512 and 14 in idle, then CUTOFF, NODE_ID,
BOX_CFG[12], ERRORS and CTRL, and after each write reads STATUS, ERRORS and
the counters. On the old RTL (a copy with the home store of commit 3737237)
it fails at the first changed value:

.. code-block:: text

   BENCH FAIL case node_equal: STATUS after HOME_COUNT = 15 in idle: expected 0x000a0070 (PHASE 0 DONE 1 IMPORT_DONE 1 HOME_DONE 1 PAIR_WAITED 0, 10 slots used), got 0x000a0030 (PHASE 0 DONE 1 IMPORT_DONE 1 HOME_DONE 0 PAIR_WAITED 0, 10 slots used)

With the fix it passes at both periods.

Layout
------

The change is one flop's next-state logic, and the flow takes 8 minutes a
level on this machine, so the three levels were laid out again from
synthesis in place of a metal-only ECO on release 1.6's databases.
``make -j 3 views-1100 views-1200 views-small`` ran from 05:25 to 05:33 on
the working checkout with the fix, and the synthesized netlist grew from
49,214 to 49,304 cells (50,175 to 50,150 at 1.2 GHz). The outline, pins and
spare plan are frozen, so only placement and the tree moved. Then
``make signoff SIGNOFF_FLAGS=--record`` on commit 0bfc8e9, from 06:05:27 to
07:18:05, found the layouts unchanged, ran the sign-off command on each
level in turn, wrote the record rows (commit 2772e19), and ran the own
checks and the slot checks.

.. code-block:: text

   SIGNOFF PASS gyor_ipu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gyor_ipu_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gyor_ipu_small: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   checks: 20 passed, 0 failed        (at each level)
   checks: 6 passed, 0 failed         (slots)

.. list-table:: Run 37 against run 35 (release 1.6)
   :header-rows: 1

   * - Figure
     - ``gyor_ipu``
     - ``gyor_ipu_1200``
     - ``gyor_ipu_small``
   * - setup at SS, hold at FF (sign-off)
     - +42.4, +14.8 to +25.2, +14.0 ps
     - +28.6, +14.5 to +39.8, +12.6 ps
     - +35.3, +13.6 to +38.8, +14.7 ps
   * - worst internal setup on sign-off's extraction, gap to the views' SPEF
     - +42.4 to +33.2 ps, 4.4 to 4.1 ps
     - +28.6 to +39.8 ps, 5.1 to 7.9 ps
     - +35.3 to +44.2 ps, 6.4 to 6.3 ps
   * - workload power (sign-off)
     - 54.75 to 54.85 mW
     - 57.69 to 58.22 mW
     - 54.69 to 54.57 mW
   * - static IR drop, worst rail
     - 1.01% to 0.91%
     - 1.12% to 1.22%
     - 0.90% to 0.78%
   * - ``clk`` insertion and skew at SS over every sink
     - 315.7, 75.8 to 306.8, 65.4 ps
     - 310.9, 70.2 to 298.2, 61.8 ps
     - 288.9, 58.0 to 300.9, 64.2 ps
   * - pointer loop at SS, hold buffers on loop paths
     - +145.8 to +144.9 ps, 0
     - +126.2 to +148.0 ps, 0
     - +155.9 to +148.6 ps, 0
   * - loop hold buffers removed by the ECO stage
     - 0 to 3
     - 7 to 0
     - 10 to 2
   * - farthest spare from a control register, from any register
     - 12.2, 36.7 to 12.3, 36.5 um
     - 12.5, 36.5 to 11.7, 35.9 um
     - 11.7, 35.7 to 12.2, 36.7 um
   * - global route, tracks over capacity after repair
     - 0 to 1
     - 0 to 6
     - 4 to 5
   * - mutants caught, all modules and control (sign-off)
     - 29 of 30, 17 of 20 to 28 of 30, 17 of 20
     - the same
     - the same

The 1.1 GHz grade lost 17.2 ps of setup. Its worst path is now an input
budget, ``imp_valid[1]`` to ``u_ingest.occupancy[0]`` (+25.2 ps at
sign-off, +26.9 ps in the records' timer run on the same parasitics), and
the worst internal path, from the visit planner's ``p3_part`` to
``p4_distance``, has +33.2 ps. We did not trace why the input path lost
margin against run 35, since every level meets its limits. The router ended with no violation at any level.

The mutation score over all modules fell from 29 to 28 of 30 with the fix
and not with the new test: with the fixed RTL and the old bench it is also
28. The inverted test enable of a memory's clock gate (mutant 5), which the
draw on the old RTL had set aside, now survives. It is one of the two
survivors that the own checks catch (``memory_clocks``), and the five
survivors are those the specification names.

Not run here: a metal-only ECO of the fix on release 1.6's databases, and
any measure of the setup cost of the control-register lock.
