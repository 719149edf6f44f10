Run 31: the release run of release 1.5
======================================

Run 31 is ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of
commit 32acd8b, with an empty build folder, so that every stage ran from
committed files. The command ran from 15:51:00 to 17:14:11, 1 h 23 min 11 s
in all, and ended with exit status 0.

.. code-block:: text

   SIGNOFF PASS gyor_ipu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gyor_ipu_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gyor_ipu_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gyor_ipu_1200_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

- The start layouts are release 1.4's. The final DEFs, netlists and
  databases of ``gyor_ipu`` and ``gyor_ipu_1200`` are byte for byte those
  that ``make layout`` built at both grades in a fresh clone of ab69bae
  (release 1.4) during run 30, and their GDS files equal those record for
  record apart from the write times that GDS records carry.
- The ECO layouts' DEFs, netlists and databases are byte for byte those of
  run 30, and the sign-off figures of all four levels equal the rows of
  ``runs/signoff.csv`` that runs 27 and 29 wrote, which the record check of
  each level compared.
- Each ECO level's frozen check passed 13 of 13 items: base layers, ports,
  pins, pin order, outline and clock tree with 0 changes, and 0 changes on
  each held layer (V0, V7, M8, V8, M9, V9, Pad). Its figures are 0 cells
  added, removed, resized and moved at both grades, with 25 nets rerouted
  at 1.1 GHz and 31 at 1.2 GHz; the ECO goals (each at most 0) passed.
- The own checks passed 17 of 17 at ``gyor_ipu`` and ``gyor_ipu_1200``,
  18 with one open at ``gyor_ipu_eco2`` (``spares_final``: the free
  ``OAI21x1`` spares leave a control register 15.4 um away, listed in
  ``signoff/pending``), and 19 of 19 at ``gyor_ipu_1200_eco2``. The slot
  checks passed 7 of 7, both ECO abstracts against release 1.2's digest
  among them.
- The floorplan check's must-fail case on the ECO layouts
  (``floorplan_eco_unlinked_bad_input``, the taken flop left off its chain)
  failed on the chains, as it must, at both grades, and so did the spare
  check's case with a taken spare left off the binding report.
- The routed pictures came out byte for byte equal to the committed ones,
  and the clone's working tree was clean at the end.

Stage times
-----------

.. list-table:: Layouts, both grades side by side, then both ECO levels side by side
   :header-rows: 1

   * - Stage
     - 1.1 GHz
     - 1.2 GHz
   * - synthesis
     - 25 s
     - 25 s
   * - floorplan with the frozen pins, power grid, scan flops
     - 2 s
     - 2 s
   * - global placement and first stitch
     - 9 s
     - 10 s
   * - spare cells
     - 2 s
     - 2 s
   * - repair and detailed placement
     - 11 s
     - 11 s
   * - clock tree
     - 1 min 48 s
     - 1 min 57 s
   * - global route and repair
     - 19 s
     - 19 s
   * - detailed route, antennas and fill
     - 12 s
     - 12 s
   * - ECO on extracted wires, with the ``scan_en`` hold repair
     - 13 s
     - 12 s
   * - final netlist and GDS
     - 6 s
     - 5 s
   * - hand-off views and their load
     - 4 min 26 s
     - 4 min 28 s
   * - ECO 2: synthesis of the patched RTL
     - 26 s
     - 29 s
   * - ECO 2: binding, pin moves, routing of the touched nets, proof and held
       layers (``6_eco_spares``)
     - 1 min 18 s
     - 1 min 21 s
   * - ECO 2: final netlist and GDS
     - 8 s
     - 9 s
   * - ECO 2: hand-off views and their load
     - 4 min 31 s
     - 4 min 33 s

Both grades' layouts and views ended at 15:59:07, the ECO levels' at
16:05:42, 14 min 42 s after the start. The machine ran these stages about
twice as fast as in run 28 (for example the clock tree in 1 min 48 s
against 3 min 44 s), with the same pinned thread counts and the same
results.

.. list-table:: Sign-off and own checks
   :header-rows: 1

   * - Step
     - Start
     - End
   * - sign-off run, ``gyor_ipu``
     - 16:05:42
     - 16:20:01 (14 min 19 s)
   * - sign-off run, ``gyor_ipu_1200``
     - 16:20:01
     - 16:33:59 (13 min 58 s)
   * - sign-off run, ``gyor_ipu_eco2``
     - 16:33:59
     - 16:45:50 (11 min 51 s)
   * - sign-off run, ``gyor_ipu_1200_eco2``
     - 16:45:50
     - 16:59:28 (13 min 38 s)
   * - own checks, path records and picture, ``gyor_ipu``
     - 16:20:01
     - 16:36:34
   * - own checks, path records and picture, ``gyor_ipu_1200``
     - 16:33:59
     - 16:48:50
   * - own checks, path records, fix delay and picture, ``gyor_ipu_eco2``
     - 16:45:50
     - 17:00:16
   * - own checks, path records, fix delay and picture, ``gyor_ipu_1200_eco2``
     - 16:59:28
     - 17:14:11
   * - slot checks
     - 17:14:11
     - 17:14:11

Each sign-off run started in the second in which the one before it ended,
so the chain waited for no job slot.

ECO levels against release 1.4
------------------------------

.. list-table:: Run 31, ECO levels against their start levels
   :header-rows: 1

   * - Figure
     - ``gyor_ipu``
     - ``gyor_ipu_eco2``
     - ``gyor_ipu_1200``
     - ``gyor_ipu_1200_eco2``
   * - setup at SS, sign-off
     - +32.0 ps
     - +32.0 ps
     - +28.1 ps
     - +19.7 ps
   * - hold at FF, sign-off
     - +14.7 ps
     - +14.7 ps
     - +14.0 ps
     - +14.0 ps
   * - pointer loop at SS, hold buffers on loop paths (own check)
     - +143.6 ps, 0
     - +143.6 ps, 0
     - +148.0 ps, 0
     - +148.0 ps, 0
   * - ``clk`` insertion and skew, every sink, SS (own check)
     - 287.0, 63.3 ps
     - 287.0, 63.3 ps
     - 306.9, 64.9 ps
     - 306.9, 64.9 ps
   * - ``clk`` insertion and skew, every sink, FF (own check)
     - 197.2, 38.3 ps
     - 197.2, 38.3 ps
     - 215.2, 54.3 ps
     - 215.2, 54.3 ps
   * - power as sign-off reports it
     - 54.94 mW
     - 54.90 mW
     - 57.91 mW
     - 57.87 mW
   * - static IR drop
     - 0.83%
     - 0.83%
     - 1.41%
     - 1.41%
   * - SLVT share of placed cells (own check)
     - 10.6%
     - 10.6%
     - 8.9%
     - 8.9%
   * - cells at synthesis, placed
     - 49,285, 56,572
     - 49,214, 56,572
     - 50,011, 58,459
     - 50,175, 58,459
   * - scan chain 1
     - 2,243 flops, inverting
     - 2,244 flops, true
     - 2,243 flops, inverting
     - 2,244 flops, true
   * - mutants, all and control
     - 28 of 30, 17 of 20
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - lines and branches covered
     - 99.4%, 99.6%
     - 99.4%, 99.6%
     - 99.4%, 99.6%
     - 99.4%, 99.6%
   * - throughput on the workload
     - 43.95 tests per cycle
     - 43.95
     - 43.95
     - 43.95

The ECO levels' cells at synthesis are those of the patched RTL's synthesis,
against which the equivalence check proves the rewired netlist; the layout
keeps release 1.4's placed cells. At ``gyor_ipu_1200`` and both ECO levels
the mutation check set aside its mutant 5, the inverted test enable of a
memory's clock gate, by its rule for changes of scan mode only, and drew
another, which was caught; at ``gyor_ipu`` it kept that mutant, which
survives the bench (the own check ``memory_clocks`` catches it).

Spares taken
------------

.. list-table::
   :header-rows: 1

   * - Type
     - 1.1 GHz
     - 1.2 GHz
   * - ``SDFHx1`` on ``clk``
     - 1 (``spare_027_flop_clk_0``)
     - 1 (``spare_044_flop_clk_0``)
   * - ``AOI22x1``
     - 1
     - 1
   * - ``INVx2``
     - 3
     - 4
   * - ``NOR2x1``
     - 2
     - 3
   * - ``NAND3x1``
     - 0
     - 1
   * - ``OAI21x1``
     - 1
     - 1
   * - ``NAND2x1``, ``BUFx4``
     - 0
     - 0

The binding reports, the cover that the free spares leave and the delay
that the fix added at each moved pin are in the specification, section
ECO 2, from this run's build. ``runs/gyor_ipu_eco2_eco.png`` and
``runs/gyor_ipu_1200_eco2_eco.png`` show the taken spares and the rerouted
nets; they were drawn by ``make ECO=eco2 eco-picture`` (commit 6826b35) from
this run's ECO layouts.
