Run 23: ECO 1 signed off at both grades
=======================================

Run 23 is ECO 1 as committed at ed04e62: the RTL patch, the bench patch with
its twelve runs, and the ECO stage of run 22's final method, on release
1.2's databases, which make kept since every stage's inputs were unchanged. Each ECO layout
was built with ``make ECO=eco1 GRADE=1100|1200 layout handoff``, and the
whole sign-off command then ran on each ECO level in turn with
``--record``, which wrote both levels' rows of ``runs/signoff.csv``. The own
checks of each level ran beside the sign-off runs, and the path records,
the pictures and the slot checks after them. The base levels were not run
again, and no release run was made.

Both sign-off runs gave SIGNOFF PASS (29 checks each, frozen among them;
antenna, rebuilt, levels and faults not applicable, record written and not
compared):

::

    SIGNOFF PASS gyor_ipu_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gyor_ipu_1200_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks passed 14 of 14 at each ECO level, and the grades' group
passed 4 of 4 with both ECO abstracts equal to their release's:

::

    PASS  shell_reads      shell_reads: PASS rtl: 12 of 12 runs pass with every shell read checked, 28139 reads in all
    PASS  scan_shift       scan_shift: PASS 200 bits through each of 8 chains (0: 2243 flops inverting 0 wrong, ...
    PASS  slot_equal_eco1       compare_lef: PASS macro gyor_ipu, size 211.68 BY 132.3, 353 pins with 2 supply pins ...
    PASS  slot_equal_1200_eco1  compare_lef: PASS macro gyor_ipu, size 211.68 BY 132.3, 353 pins with 2 supply pins ...

Both abstracts are in fact the release's byte for byte.

.. list-table:: Run 23 against release 1.2 (run 20)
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
   * - power as sign-off reports it, the block's own
     - 54.33, 33.33 mW
     - 54.34, 33.34 mW
     - 57.81, 36.81 mW
     - 57.82, 36.82 mW
   * - static IR drop, worst rail
     - 1.19%
     - 1.20%
     - 1.50%
     - 1.50%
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
   * - throughput, bench quality
     - 43.95 tests per cycle, 28 of 30 and 17 of 20 mutants
     - the same, with 99.4% of lines and 99.6% of branches
     - the same
     - the same

The cells at synthesis are those of each level's own synthesis, the
release's for release 1.2 and the patched copy's for ECO 1. At 1.2 GHz the
patched synthesis gave 561 fewer cells than the release's, although only
seven end points changed function, since synthesis is not incremental. The
ECO took only the changed cones from it.

.. list-table:: The frozen figures of the ECO levels (sign-off)
   :header-rows: 1

   * - Figure
     - 1.1 GHz
     - 1.2 GHz
     - Goal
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

The sign-off command counts more rerouted nets than the ECO stage routed
again (1,176 and 1,206), since detailed routing also moved neighbouring
wires. The worst setup and hold slack of both grades is the release's own
to a tenth of a picosecond.

Stage times: each ECO layout took about two minutes to its final database.
The sign-off runs took 27 min 47 s (1.1 GHz) and
29 min 18 s (1.2 GHz, beside the own checks), the own checks 36 and 37
minutes side by side, and the path records 16 and 10 minutes.

Not run here: the release run of all four levels from a clean checkout, and
the base levels' sign-off on this commit. Their layouts are run 20's, which
make kept with every stage's inputs unchanged.
