Run 27: both grades of revision 1 signed off, with the record written
=====================================================================

Run 27 is ``make signoff SIGNOFF_FLAGS=--record`` in the working checkout,
on the flow of run 26 with the groups planned at 10 um. It built both
grades to GDS and the hand-off views side by side, ran the whole sign-off
command on each grade in turn with ``--record``, which wrote both grades'
rows of ``runs/signoff.csv``, and ran each grade's own checks, path records
and picture in a make of their own beside the next sign-off run. The final
DEFs are byte for byte those of run 26's second try. The whole command took
1 h 26 min (01:55:24 to 03:21:27).

.. code-block:: text

   SIGNOFF PASS gyor_ipu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gyor_ipu_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The second sign-off run started at 02:34:42, in the second in which the
first ended and the first grade's own checks began, so the chain waited for
no job slot. The own checks of the 1.1 GHz grade ended at 03:03:29, and
those of the 1.2 GHz grade, with its path records and picture, took
22 min 48 s after its sign-off run.

.. list-table:: Run 27 against release 1.2 (run 20)
   :header-rows: 1

   * - Figure
     - Release 1.2, 1.1 GHz
     - Run 27, 1.1 GHz
     - Release 1.2, 1.2 GHz
     - Run 27, 1.2 GHz
   * - setup at SS, sign-off
     - +31.9 ps
     - +32.0 ps
     - +30.5 ps
     - +28.1 ps
   * - hold at FF, sign-off
     - +13.5 ps
     - +14.7 ps
     - +14.1 ps
     - +14.0 ps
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
   * - clock insertion and skew over every sink, FF
     - 207.0, 52.2 ps
     - 197.2, 38.3 ps
     - 201.3, 37.1 ps
     - 215.2, 54.3 ps
   * - power, the block's own and as sign-off reports it
     - 33.33, 54.33 mW
     - 33.94, 54.94 mW
     - 36.81, 57.81 mW
     - 36.91, 57.91 mW
   * - static IR drop
     - 1.19%
     - 0.83%
     - 1.50%
     - 1.41%
   * - cells at synthesis, placed
     - 49,221, 56,683
     - 49,285, 56,572
     - 50,572, 57,341
     - 50,011, 58,459
   * - spare cells with their tie cells, groups
     - none
     - 1,156, 68
     - none
     - 1,122, 66
   * - farthest control register, and any register, from a spare of each type
     -
     - 13.0, 35.6 um
     -
     - 12.4, 36.5 um
   * - starting utilization
     - 53.01%
     - 53.03%
     - 53.32%
     - 53.22%
   * - SLVT share of placed cells
     - 8.3%
     - 10.6%
     - 10.2%
     - 8.9%
   * - global-route overflow after repair
     - 24 tracks
     - 2 tracks
     - 1 track
     - 3 tracks
   * - mutants, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

Every target of release 1.2 holds at both grades. The pointer loop keeps
one cycle with no exception and no hold buffer, though with less margin than
in release 1.2 (the new synthesis and tree, since no spare lies on a loop
path). The clock trees reach every spare flop: 15,835 ``clk`` sinks at
1.1 GHz and 15,832 at 1.2 GHz, with the memory clock pins, against 15,704
in release 1.2. The skew over every sink stays under 80 ps at both corners.

Own checks
----------

The own checks passed 17 of 17 at each grade, and the slot checks 5 of 5:

.. code-block:: text

   PASS  spares_final               14 s  spare_check: PASS 1156 spare cells in 68 groups; bounds 15 um from 1770 control registers and 40 um from all 15763 registers to the nearest spare of each type
   PASS  spares_moved_groups        15 s  spare_check: FAIL 18 problems; 1156 spare cells in 68 groups; ...
   PASS  spares_bad_input            5 s  spare_check: FAIL 9 problems; 0 spare cells in 0 groups; ...
   PASS  floorplan_final            17 s  check_floorplan: PASS 10 checks on build/flow/final/gyor_ipu.def
   PASS  slot_release                0 s  compare_lef: PASS macro gyor_ipu, size 211.68 BY 132.3, 353 pins: slot digest f078a3a83b8aa1bad7bd90a82a649bcd3e920ee3b7defbdc0b47bbf24e07a05a as the release's
   PASS  slot_release_1200           0 s  compare_lef: PASS macro gyor_ipu, size 211.68 BY 132.3, 353 pins: slot digest f078a3a83b8aa1bad7bd90a82a649bcd3e920ee3b7defbdc0b47bbf24e07a05a as the release's
   PASS  slot_release_bad_input      0 s  compare_lef: FAIL the slot of tests/cases/slot_moved_pin.lef has digest 92791d1e..., not the release's 94b4b3c1...

The slot digest is that of run 20's abstract, which run 24 rebuilt byte for
byte: ``f078a3a83b8aa1bad7bd90a82a649bcd3e920ee3b7defbdc0b47bbf24e07a05a``.
It covers the outline, the class and every pin's direction, use and shapes,
and leaves out the obstructions, which follow the routing inside. The
floorplan check found the chains as before, ``8 chains of 2243 2243 2243
2243 2243 2243 2238 80 flops, 15776 of 15776 flops stitched, 136 untaken
spare flops apart`` at 1.1 GHz.

Not run in this run: a trial metal-only fix on the spares, and a case with a
taken spare flop for the floorplan check (rows P6 and P7 of the design
review).
