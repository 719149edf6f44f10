Run 28: the release run of release 1.4
======================================

Run 28 is ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of
commit ab69bae, with an empty build folder, so that every stage ran from
committed files. The command ran from 03:26:06 to 05:08:57, 1 h 42 min 52 s in
all, and ended with exit status 0.

- The final DEFs and netlists of both grades are byte for byte those of
  run 27, whose rows of ``runs/signoff.csv`` the record check compared.
- Both sign-off runs passed every check under the release bars, the record
  among them, with nothing open.
- The own checks passed 17 of 17 at each grade, and the slot checks 5 of 5,
  both grades' abstracts against release 1.2's digest among them.
- The routed pictures came out byte for byte equal to the committed ones,
  and the clone's working tree was clean at the end.

Stage times
-----------

.. list-table:: Layouts, both grades side by side
   :header-rows: 1

   * - Stage
     - 1.1 GHz
     - 1.2 GHz
   * - synthesis
     - 54 s
     - 53 s
   * - floorplan with the frozen pins, power grid, scan flops
     - 2 s
     - 2 s
   * - global placement and first stitch
     - 23 s
     - 24 s
   * - spare cells
     - 6 s
     - 6 s
   * - repair and detailed placement
     - 26 s
     - 27 s
   * - clock tree with the memory gates and the loop leaf, stitch by leaf, repair
     - 3 min 44 s
     - 3 min 55 s
   * - global route and repair
     - 32 s
     - 34 s
   * - detailed route, antennas and fill
     - 23 s
     - 29 s
   * - ECO on extracted wires, with the ``scan_en`` hold repair
     - 33 s
     - 28 s
   * - final netlist and GDS
     - 15 s
     - 14 s
   * - hand-off views and their load
     - 9 min 15 s
     - 9 min 0 s

Both grades' layouts and views ended at 03:42:48, 16 min 42 s after the
start.

.. list-table:: Sign-off and own checks
   :header-rows: 1

   * - Step
     - Start
     - End
   * - sign-off run, ``gyor_ipu``
     - 03:42:48
     - 04:12:49 (30 min 1 s)
   * - sign-off run, ``gyor_ipu_1200``
     - 04:12:49
     - 04:39:20 (26 min 31 s)
   * - own checks, path records and picture, ``gyor_ipu``
     - 04:12:49
     - 04:41:57 (29 min 8 s)
   * - own checks, path records and picture, ``gyor_ipu_1200``
     - 04:39:20
     - 05:08:56 (29 min 36 s)
   * - slot checks
     - 05:08:56
     - 05:08:57

The second sign-off run started in the second in which the first ended,
beside the first grade's own checks, so the chain waited for no job slot
(27 min 42 s in run 24).

Verdict lines
-------------

.. code-block:: text

   SIGNOFF PASS gyor_ipu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gyor_ipu_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Spares
------

.. code-block:: text

   gyor_ipu       spare_check: PASS 1156 spare cells in 68 groups; bounds 15 um from 1770 control registers and 40 um from all 15763 registers to the nearest spare of each type
   gyor_ipu_1200  spare_check: PASS 1122 spare cells in 66 groups; bounds 15 um from 1770 control registers and 40 um from all 15763 registers to the nearest spare of each type

The farthest control register from a spare of each type lies 13.0 um away at
1.1 GHz (``u_sweep.u_planner.p2_count[9]`` from a ``BUFx4``) and 12.4 um at
1.2 GHz, and the farthest register of any kind 35.6 and 36.5 um. The spare
checks' must-fail cases failed as they must, on the layout from before the
spare stage (``no spare``) and with the groups ``spare_000`` to
``spare_049`` moved 40 um east (``above 15 um``).

Figures against release 1.2
---------------------------

The figures are run 27's, since the layouts are the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2, 1.1 GHz
     - Release 1.4, 1.1 GHz
     - Release 1.2, 1.2 GHz
     - Release 1.4, 1.2 GHz
   * - setup at SS, hold at FF, sign-off
     - +31.9, +13.5 ps
     - +32.0, +14.7 ps
     - +30.5, +14.1 ps
     - +28.1, +14.0 ps
   * - pointer loop at SS, hold buffers on loop paths
     - +161.3 ps, 0
     - +143.6 ps, 0
     - +157.5 ps, 0
     - +148.0 ps, 0
   * - clock insertion and skew over every sink, SS
     - 300.4, 70.3 ps
     - 287.0, 63.3 ps
     - 298.0, 58.1 ps
     - 306.9, 64.9 ps
   * - power as sign-off reports it
     - 54.33 mW
     - 54.94 mW
     - 57.81 mW
     - 57.91 mW
   * - static IR drop
     - 1.19%
     - 0.83%
     - 1.50%
     - 1.41%
   * - SLVT share
     - 8.3%
     - 10.6%
     - 10.2%
     - 8.9%
   * - placed cells, of which spares
     - 56,683
     - 56,572, 1,156
     - 57,341
     - 58,459, 1,122

Not run: a node top's own reading of the views beyond the hand-off load,
a trial metal-only fix on the spares, and CI, which was timed alone on a
clean clone afterwards.
