Gyor-IPU releases
=================

``gyor_ipu`` is delivered as a signed-off flat ASAP7 hard macro for the
twelve import and pair units of each node: 12 array rows of four cells, four
shell banks, two home banks and the pair queue, at 1.1 GHz on the compute
clock and 400 MHz on the fabric clock. From release 1.2 on it comes in a
second speed grade, ``gyor_ipu_1200``, at 1.2 GHz in the same slot, and from
release 1.6 on a small-slot derivative, ``gyor_ipu_small``, at 1.1 GHz in
24,466.9 um2. A release is named by its commit,
since a clone of the repository carries no tags. To build one, check out its
commit in a fresh clone and run ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Release run
   * - 1.7
     - 2772e19
     - run 38, from that commit; later commits change documents only
   * - 1.6
     - c4b9ee7
     - run 36, from that commit; later commits change documents only
   * - 1.5
     - 32acd8b
     - run 31, from that commit; later commits change documents only
   * - 1.4
     - ab69bae
     - run 28, from that commit; later commits change documents only
   * - 1.3
     - d1849be
     - run 24, from that commit; later commits change documents only
   * - 1.2
     - c269941
     - run 21, from that commit; later commits change documents only
   * - 1.1
     - 707deee
     - run 17, from that commit; later commits change documents only
   * - 1.0
     - ca75fb0
     - run 10, from commit cf560a0, whose later commits change documents only

Release 1.7
-----------

Release 1.7 is revision 2 with STATUS.HOME_DONE held: the bit is set once
the home load is complete and keeps its value until the next START or a
compute reset, so a HOME_COUNT write in idle after a timestep leaves it
alone, as the interface note states. The register map and REVISION (2) are
unchanged. All three levels are laid out again from this RTL in their
frozen slots. Release 1.7 is commit 2772e19. Run 37 signed off the three
levels with ``--record``, which wrote their rows of ``runs/signoff.csv``.
Run 38, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
2772e19 with an empty build folder, gave SIGNOFF PASS for ``gyor_ipu``,
``gyor_ipu_1200`` and ``gyor_ipu_small`` under the release bars, with the
record check of each level against its rows. The own checks passed 20 of 20
at each level and the slot checks 6 of 6. The final DEFs are byte for byte
those of run 37. The whole command took 67 min 44 s.

What changed
~~~~~~~~~~~~

- ``rtl/ipu_home_store.sv``: ``home_done`` is set by the completed load
  and cleared by START and reset, in place of a compare with HOME_COUNT in
  every cycle. Both files were taken out of the lock for the change.
- ``tb/gyor_ipu_tb.sv``: the run ``test=home_done_held``, after
  ``test=two_steps`` in both design descriptions, writes HOME_COUNT with
  other values and the other config registers in idle after a timestep and
  checks STATUS, ERRORS and the counters after each write, then their clear
  at START. It fails on release 1.6's RTL at the first changed HOME_COUNT.
- The interface note closes gaps on the first import credit, the first
  cycle of the compute domain, the accesses at the edges of a compute reset,
  the edge that ends the drain and the edge at which PAIRS_OUT counts, and
  corrects the order of the full-shell drop and the depth of the request
  synchronizer. The crossings comment of the constraints now gives three
  flops for the request toggle and two for the acknowledge, with no
  constraint changed.
- No flow script or setting changed, so the new layouts differ from release
  1.6's only through the netlist.

Figures
~~~~~~~

.. list-table:: Release 1.7, run 37, with release 1.6's in brackets (run 35)
   :header-rows: 1

   * - Figure
     - ``gyor_ipu``
     - ``gyor_ipu_1200``
     - ``gyor_ipu_small``
   * - setup at SS, hold at FF (sign-off)
     - +25.2, +14.0 ps (+42.4, +14.8)
     - +39.8, +12.6 ps (+28.6, +14.5)
     - +38.8, +14.7 ps (+35.3, +13.6)
   * - pointer loop at SS, hold buffers on loop paths
     - +144.9 ps, 0 (+145.8, 0)
     - +148.0 ps, 0 (+126.2, 0)
     - +148.6 ps, 0 (+155.9, 0)
   * - ``clk`` insertion and skew at SS, every sink
     - 306.8, 65.4 ps (315.7, 75.8)
     - 298.2, 61.8 ps (310.9, 70.2)
     - 300.9, 64.2 ps (288.9, 58.0)
   * - static IR drop
     - 0.91% (1.01%)
     - 1.22% (1.12%)
     - 0.78% (0.90%)
   * - workload power (sign-off)
     - 54.85 mW (54.75)
     - 58.22 mW (57.69)
     - 54.57 mW (54.69)
   * - SLVT share
     - 8.8% (7.9%)
     - 13.8% (9.0%)
     - 8.2% (8.3%)
   * - mutants caught, all modules and control
     - 28 of 30, 17 of 20 (29, 17)
     - the same
     - the same

Open items and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/pending`` is empty. The 1.1 GHz grade's setup margin fell to
+25.2 ps, with an input budget now worst, and we did not trace why. The
fix was not tried as a metal-only ECO on release 1.6's databases, since a
new layout of each level took 8 minutes. The weaknesses of release 1.6
stand, as the specification lists them.

Release 1.6
-----------

Release 1.6 is revision 2 at three levels. ECO 2 (STATUS.PAIR_WAITED and
REVISION 2) is part of the RTL, both grades are laid out again from it in
release 1.2's slot, and ``gyor_ipu_small`` carries the same RTL at 1.1 GHz
in the small slot of 197.856 x 123.660 um, 60.93% at the start of
placement. The ECO 2 levels left the build, and release 1.5 builds from its
own commit. Release 1.6 is commit c4b9ee7. Run 35 signed off the three
levels with ``--record``, which wrote their rows of ``runs/signoff.csv``.
Run 36, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
c4b9ee7 with an empty build folder, gave SIGNOFF PASS for ``gyor_ipu``,
``gyor_ipu_1200`` and ``gyor_ipu_small`` under the release bars, with the
record check of each level against its rows. The own checks passed 20 of 20 at each level and the slot checks 6 of 6, both grades' abstracts equal to release 1.2's slot digest and the small slot's to its own. The final DEFs are byte for byte those of run 35. The whole command took 56 min 40 s.

What changed
~~~~~~~~~~~~

- Revision 2 in ``rtl/`` and ``tb/``, from the lock, and the bench's run
  list with ``+then=pair_waited`` in both design descriptions.
- The small slot: its settings (``flow/slot_small.mk``, read with
  ``SLOT=small``), its frozen pin table, its sign-off configuration with the
  die-area goal of 24,500 um2, its floorplan, grid, clock tree and spares
  (specification, section Small slot), reviewed before it was scripted
  (design review, rows D1 to D7), and the padding of the register file's
  flops at global placement.
- The clock tree stage hangs each loop source's clock gate on the tap,
  straight or through a buffer of its own, that clocks its registers
  earliest at SS without running ahead of the loop at FF. At 1.2 GHz the
  old choice had given 82.5 ps of skew over every sink.
- The tree and global-route repairs hold the control registers in place,
  since setup repair's cell moves had carried two of them beyond the spare
  bound.
- The ECO stage removes a hold buffer on a loop path when its paths keep
  15 ps of hold at FF without it, and the pointer loop check fails on any
  hold buffer on a loop path, with a must-fail case of its own.
- The own checks hold each level to its own slot: the floorplan check reads
  the slot's settings and utilization, a case with ``hclk`` moved onto the
  west edge must fail at every level, and ``slot_small`` freezes the small
  slot's abstract.
- The hand-off notes give the worst internal setup on the views' own
  parasitics and on sign-off's extraction at each level
  (``make handoff-gap``, from ``make records``).
- CI runs the small slot through placement with early sign-off beside the
  grades, and no longer ECO 2's level.

Figures
~~~~~~~

.. list-table:: Release 1.6, runs 35 and 36, with release 1.5's ECO levels in brackets (run 31)
   :header-rows: 1

   * - Figure
     - ``gyor_ipu``
     - ``gyor_ipu_1200``
     - ``gyor_ipu_small``
   * - die
     - 211.68 x 132.30 um
     - the same
     - 197.856 x 123.660 um, 24,466.9 um2
   * - setup at SS, hold at FF (sign-off)
     - +42.4, +14.8 ps (+32.0, +14.7)
     - +28.6, +14.5 ps (+19.7, +14.0)
     - +35.3, +13.6 ps
   * - pointer loop at SS, hold buffers on loop paths
     - +145.8 ps, 0 (+143.6, 0)
     - +126.2 ps, 0 (+148.0, 0)
     - +155.9 ps, 0
   * - ``clk`` insertion and skew at SS, every sink
     - 315.7, 75.8 ps (287.0, 63.3)
     - 310.9, 70.2 ps (306.9, 64.9)
     - 288.9, 58.0 ps
   * - static IR drop
     - 1.01% (0.83%)
     - 1.12% (1.41%)
     - 0.90%
   * - workload power (sign-off)
     - 54.75 mW (54.90)
     - 57.69 mW (57.87)
     - 54.69 mW
   * - SLVT share
     - 7.9% (10.6%)
     - 9.0% (8.9%)
     - 8.3%

Open items and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/pending`` is empty. The weaknesses found in this work are listed
in the specification (section Known weaknesses), among them the narrow skew
margin of the 1.1 GHz grade, the locked control registers, and the
untraced fall of the 1.2 GHz pointer loop's slack. The locked cell limit
(100,000) against the requirement's about 50,000 stands as before.

Release 1.5
-----------

Release 1.5 is ECO 2, a metal-only change on release 1.4's routed layouts
of both grades, levels ``gyor_ipu_eco2`` and ``gyor_ipu_1200_eco2``. STATUS
gets bit 7, PAIR_WAITED, which tells node firmware whether a timestep's
sweep was held back by the force pipelines' credits, and REVISION reads 2.
The fix is made on the spare cells alone: no cell was added, removed,
resized or moved, and only the metal and via layers M1 to M7 and V1 to V6
change. Release 1.5 is commit 32acd8b. Run 29 signed off both ECO levels
with ``--record``, which wrote their rows of ``runs/signoff.csv``. Run 31,
``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of 32acd8b
with an empty build folder, rebuilt release 1.4's layouts of both grades,
made the ECO layouts from them, and gave SIGNOFF PASS for ``gyor_ipu``,
``gyor_ipu_1200``, ``gyor_ipu_eco2`` and ``gyor_ipu_1200_eco2`` under the
release bars, with the record check of each level against its rows and the
frozen check of each ECO level. The own checks passed 17 of 17 at each
grade, 19 of 19 at ``gyor_ipu_1200_eco2`` and 18 with one open at
``gyor_ipu_eco2``, and the slot checks 7 of 7, each ECO abstract equal to
release 1.2's digest among them. Each ECO level's frozen check found 0
cells added, removed, resized and moved, with 25 and 31 nets rerouted. The
start layouts are byte for byte those that a fresh clone of ab69bae builds.
The whole command took 1 h 23 min. The hand-off views of release 1.5 are
the ECO levels', in ``build/handoff_eco2/`` and
``build/handoff_1200_eco2/``.

What changed
~~~~~~~~~~~~

- Revision 2 of the register map (interface note): PAIR_WAITED with the
  edge at which it is set, the cases that the ports decide, and how
  firmware tells revisions 0, 1 and 2 apart.
- ``eco/eco2/`` holds the RTL and bench patches, which apply to a copy of
  the sources in the build folder as ECO 1's did, and each grade's gate
  patch on the spares. The bench keeps every check of revision 1 that
  still holds and adds ``test=pair_waited`` and the flag's checks in the
  credit, reset and register runs.
- The metal-only ECO stage ``6_eco_spares``: it binds each patch gate to
  the nearest free spare of its type, joins the taken flop to a scan chain,
  moves pins only, routes the touched nets again, proves the rewired
  netlist against the patched synthesis, and finds the held layers, which
  each build compares with the committed list (specification, section
  ECO 2). The binding report lists each taken spare with its distance and
  slack.
- The spare check judges taken spares by the binding report and reports
  the cover that the free spares leave. The floorplan check has a
  must-fail case with the taken flop left off its chain, and the spare
  check one with a taken spare left off the binding report.
- The hand-off notes give the taken spares apart from the free ones.
- After the release commit, ``make records`` also draws a picture of each
  metal-only ECO (commit 6826b35). ``runs/gyor_ipu_eco2_eco.png`` and
  ``runs/gyor_ipu_1200_eco2_eco.png`` were drawn from run 31's layouts.
- The README and these notes give 15 spares and two tie cells a group;
  release 1.4's notes said 16 spares.
- ``make ci`` also applies ECO 2's patches and runs lock, design and bench
  of ``gyor_ipu_eco2``. From a clean clone of fd9a02a, with CI=true and an
  empty HOME, it passed in 4 min 33 s with the machine to itself.

.. list-table:: Release 1.4 (run 27) against ECO 2 (run 29); run 31 gave the same figures
   :header-rows: 1

   * - Figure
     - 1.1 GHz
     - 1.2 GHz
   * - setup at SS, hold at FF, sign-off
     - +32.0, +14.7 ps, unchanged
     - +28.1, +14.0 to +19.7, +14.0 ps
   * - pointer loop at SS, hold buffers on loop paths
     - +143.6 ps, 0, unchanged
     - +148.0 ps, 0, unchanged
   * - clock insertion and skew at SS, every sink
     - 287.0, 63.3 ps, unchanged
     - 306.9, 64.9 ps, unchanged
   * - power as sign-off reports it
     - 54.94 to 54.90 mW
     - 57.91 to 57.87 mW
   * - static IR drop
     - 0.83%, unchanged
     - 1.41%, unchanged
   * - cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 25
     - 0, 0, 0, 0; 31
   * - spares taken
     - 7 gates (1 ``AOI22``, 3 ``INVx2``, 2 ``NOR2``, 1 ``OAI21``) and
       1 flop
     - 10 gates (1 ``AOI22``, 4 ``INVx2``, 1 ``NAND3``, 3 ``NOR2``,
       1 ``OAI21``) and 1 flop

Open or estimated in release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One row stands open in ``signoff/pending``, a project's own:
``gyor_ipu_eco2/spares_final``. At 1.1 GHz the status read path took
``spare_039_oai21x1_0``, and the free ``OAI21x1`` spares leave
``u_sweep.u_planner.p1_box[0]`` 15.4 um from the nearest, above the spare
plan's 15 um bound. Every other type stays within bound at both grades.
The sign-off command does not judge the spare cover.

- Every signal layer changes. The router takes each touched net's wires out
  whole, and the tapped nets ran on M5 to M7, so no signal mask is held.
  Routing only the new branches and keeping the old wires was not tried.
- The binding takes the nearest free spare and weighs neither slack nor the
  cover that it leaves. The 1.2 GHz grade's setup margin fell by 8.4 ps to
  +19.7 ps on the STATUS read path, and at 1.1 GHz the ``OAI21`` cover
  misses the bound.
- The fix's measured delay stayed below the spare plan's estimate of 19 ps
  plus 3.3 ps per um at every moved pin, by 11 to 32 ps (specification,
  section ECO 2), but that is one fix on one read path, and the estimate
  is still what a plan rests on.
- On the hand-off views' own WC parasitics the 1.2 GHz grade's worst setup
  inside the macro is +3.3 ps (release 1.4: +24.1 ps), on the STATUS read
  path through the fix; the sign-off command's extraction gives +19.7 ps.
  A node flow that times the macro flat sees the smaller figure.
- The hand-off notes count the taken spares by their wiring, from the
  netlist, and do not read the binding report.
- The floorplan check judges spare flops by their wiring, and its must-fail
  case with the taken flop off its chain changes connectivity only.
- The bench cannot check at the ports which of START and a waiting word
  wins in one edge, nor a STATUS read at the edge of a set, and its check
  that the counter holds enough credits assumes fewer than 16 words in
  flight.
- The weaknesses of the specification (section Known weaknesses) and every
  item of releases 1.4 and 1.2 below still hold at both grades, save two
  that ECO 2 answers: a metal-only fix has now been tried, and the floorplan
  check's rule for a taken spare flop has its must-fail case.

Release 1.4
-----------

Release 1.4 is revision 1, the respin of both grades for the next revision
of the node ASIC. ECO 1's function (ERRORS write-one-to-clear, REVISION at
0x02C) is now part of the RTL, and each grade is laid out again with spare
cells, so that a later fix of a few gates and a flop or two can be made in
the metal and via layers alone. Both grades keep release 1.2's slot.
Release 1.4 is commit ab69bae. Run 27 signed off both grades with
``--record``, which wrote their rows of ``runs/signoff.csv``. Run 28, ``make
signoff SIGNOFF_FLAGS=--release`` from a clean checkout of ab69bae with an
empty build folder, rebuilt run 27's layouts of both grades byte for byte
and gave SIGNOFF PASS for ``gyor_ipu`` and ``gyor_ipu_1200`` under the
release bars (29 checks each, the record among them). The own checks
passed 17 of 17 at each grade, the spare check among them, and the slot
checks 5 of 5, both grades' abstracts equal to release 1.2's among them.
The whole command took 1 h 43 min, and the sign-off chain waited for no job
slot.

What changed
~~~~~~~~~~~~

- The RTL and the bench are revision 1, as the lock holds them (release
  1.2's RTL with ECO 1's RTL patch, and the bench with its bench patch),
  and both design descriptions run ECO 1's bench list, ``test=errors_clear``
  among them. The register map of the RTL is revision 1 of the interface
  note. No other RTL change went in.
- The ECO 1 levels have left the build, and their limits the lock.
  ``eco/eco1/`` stays as the record of ECO 1. The ECO stage, the cone search
  and the ``[frozen]`` configuration stay in the flow, and make base-layer
  ECOs.
- The spare stage (``flow/spares.tcl``, ``scripts/spare_plan.py``) runs
  between global placement and placement at both grades. It finds the
  control registers by query and places groups of 15 spares (two ``SDFHx1``
  flops, two ``AOI22``, a ``NAND3``, two ``NOR2``, three ``NAND2``, an
  ``OAI21``, three ``INVx2`` and a ``BUFx4``) with a tie-low and a tie-high
  cell, within 10 um of every control register and 35 um of every other.
  The spare flops are ungated clock-tree sinks off the scan chains. 1,156
  spare cells in 68 groups at 1.1 GHz and 1,122 in 66 at 1.2 GHz, about 2%
  of the placed cells (specification, section Revision 1).
- The own check ``spares_final`` holds each spare type within 15 um of every
  control register and 40 um of every register, and fails without spares
  and with fifty groups moved away. The floorplan check lets untaken spare
  flops stay off the chains and no other flop.
- The own checks ``slot_release`` and ``slot_release_1200`` hold each grade's
  abstract to the digest of release 1.2's, and fail on a moved pin.
- ``make signoff`` runs each grade's own checks and records in a make of
  their own job slots, so the sign-off chain never waits for a slot, and
  prints every step's and every layout stage's time.
- The hand-off notes give the spare count.
- CI drops ECO 1's checks and runs the spare stage and the spare check. From
  a clean clone of ab69bae, with CI=true and an empty HOME, it passed in
  7 min 23 s with the machine to itself.

.. list-table:: Release 1.2 (run 20) against release 1.4 (run 27)
   :header-rows: 1

   * - Figure
     - 1.1 GHz
     - 1.2 GHz
   * - setup at SS, hold at FF, sign-off
     - +31.9, +13.5 to +32.0, +14.7 ps
     - +30.5, +14.1 to +28.1, +14.0 ps
   * - pointer loop at SS, hold buffers on loop paths
     - +161.3 to +143.6 ps, 0
     - +157.5 to +148.0 ps, 0
   * - clock insertion and skew at SS, every sink
     - 300.4, 70.3 to 287.0, 63.3 ps
     - 298.0, 58.1 to 306.9, 64.9 ps
   * - power, the block's own and as sign-off reports it
     - 33.33, 54.33 to 33.94, 54.94 mW
     - 36.81, 57.81 to 36.91, 57.91 mW
   * - static IR drop
     - 1.19% to 0.83%
     - 1.50% to 1.41%
   * - placed cells, of which spares
     - 56,683 to 56,572, 1,156
     - 57,341 to 58,459, 1,122

Open or estimated in release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing stands open in ``signoff/pending``.

- No metal-only fix has been tried on the spares, and the flow has no stage
  that binds a patch to them. The ECO stage makes base-layer ECOs.
- The cost of a fix through a spare rests on the Liberty tables and the wire
  model. The tightest twentieth of the control registers cannot take a
  one-gate fix at the 15 um bound.
- The floorplan check's rule for a taken spare flop has not been seen to
  fail on a case with one.
- The weaknesses of the specification (section Known weaknesses) and every
  item of release 1.2 below still hold at both grades.

Release 1.3
-----------

Release 1.3 is ECO 1, a change of two registers made as a functional ECO on
release 1.2's routed layouts of both grades, levels ``gyor_ipu_eco1`` and
``gyor_ipu_1200_eco1``. ERRORS becomes write-one-to-clear, so that firmware
can see each new error during the import without starting a timestep, and
REVISION at 0x02C reads 1, where release 1.2 answers ERROR. Release 1.3 is
commit d1849be. Run 23 signed off both ECO levels on release 1.2's
databases with ``--record``, which wrote their rows of ``runs/signoff.csv``.
Run 24, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
d1849be with an empty build folder, rebuilt release 1.2's layouts of both
grades byte for byte (run 20's DEFs) and the ECO layouts from them byte for
byte (run 23's DEFs and netlists), and gave SIGNOFF PASS for ``gyor_ipu``,
``gyor_ipu_1200``, ``gyor_ipu_eco1`` and ``gyor_ipu_1200_eco1`` under the
release bars, with the record check of each level against its rows and the
frozen check of each ECO level. The own checks passed 14 of 14 at each
level, and the slot checks 4 of 4. The whole command took 2 h 55 min. The
hand-off views of release 1.3 are the ECO levels', in
``build/handoff_eco1/`` and ``build/handoff_1200_eco1/``.

What changed
~~~~~~~~~~~~

- Revision 1 of the register map (interface note): the write-one-to-clear
  rule, with a set on the edge of a clear kept, REVISION, how firmware tells
  the revisions apart, and the edges at which a write is performed and a
  beat's flag is set.
- ``eco/eco1/rtl.patch`` and ``eco/eco1/bench.patch`` apply to a copy of the
  sources in the build folder, since rtl/ is now locked at release 1.2. The
  bench keeps every check that holds, checks the two registers as revision 1
  defines them, and adds ``test=errors_clear``, in which a clear and a set
  of each flag meet on one edge.
- The ECO stage finds the seven changed end points by equivalence proof,
  copies their cones from the patched synthesis into the routed database,
  sweeps the old cones, places the new cells with every start cell locked,
  repairs the new cones and routes them incrementally (specification,
  section ECO 1).
- The hand-off notes list the inputs with one check in a fixed order. The
  old order followed Python's string hashing: with four hash seeds the line
  came out in both orders, with the fix in one.
- ``make ci`` also applies the ECO's patches and runs lock, design and bench
  of ``gyor_ipu_eco1``. From a clean clone of ed04e62, with CI=true and an
  empty HOME, it passed in 8 min 50 s with the machine to itself.

.. list-table:: Release 1.2 (run 20) against ECO 1 (run 23); run 24 gave the same figures
   :header-rows: 1

   * - Figure
     - 1.1 GHz
     - 1.2 GHz
   * - setup at SS, hold at FF, sign-off
     - +31.9, +13.5 ps, unchanged
     - +30.5, +14.1 ps, unchanged
   * - pointer loop at SS
     - +161.3 to +161.1 ps
     - +157.5 to +157.3 ps
   * - clock insertion and skew at SS
     - 300.4, 70.3 to 300.8, 70.7 ps
     - 298.0, 58.1 to 298.6, 58.3 ps
   * - power as sign-off reports it
     - 54.33 to 54.34 mW
     - 57.81 to 57.82 mW
   * - cells added, removed, moved
     - 545, 408, 0
     - 562, 436, 0

Open or estimated in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing stands open in ``signoff/pending``.

- The equivalence rounds of the ECO stage follow the checker's
  counterexamples, which differ from run to run: at 1.1 GHz the second
  round named other end points in run 24 than in run 23. The search ended
  at the same seven end points and the same layout both times, but the
  stage's intermediate rounds are not reproducible.
- In ``make signoff`` each level's own checks and path records run in a
  make of their own that shares the two job slots, so the next level's
  sign-off run waited 27 min 42 s in all in run 24. The results do not
  depend on it.
- The weaknesses of ECO 1 listed in the specification (section Known
  weaknesses): the unexplained gatesim failure of the first ECO form, the
  search's reliance on the equivalence checker's diagnosis, and the bench's
  limits.
- Every item of release 1.2 below still holds at both grades.

Release 1.2
-----------

Release 1.2 adds a 1.2 GHz speed grade, ``gyor_ipu_1200`` (0.833 ns), for
nodes whose link lanes run at 38.4 Gb/s, beside the 1.1 GHz grade
``gyor_ipu``, which stays the product that the requirements describe. Both
grades are built from one RTL and one flow, with the grade as a variable of
the flow, and both fit the same slot: the outline, the pin places, the ports
and their cycles, and the M9 supply pins are equal. Release 1.2 is commit
c269941. Its figures come from run 20, whose sign-off runs gave SIGNOFF PASS
for both levels and recorded both levels' rows of ``runs/signoff.csv``, and
run 21, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
c269941 with an empty build folder. Run 21 rebuilt run 20's routed layouts
of both grades byte for byte and gave SIGNOFF PASS for ``gyor_ipu`` and for
``gyor_ipu_1200`` under the release bars (29 checks each, the record among
them), and the own checks passed 14 of 14 at each grade and both slot
checks.

What changed
~~~~~~~~~~~~

- The limits of the new level ``gyor_ipu_1200`` equal those of
  ``gyor_ipu`` apart from the ``clk`` period of 0.833 ns, and both carry the
  power goal of at most 63.0 mW. The flow takes the period from the grade's
  design description, and the constraints, the hand-off SDC and the reset
  bounds follow it. ``make signoff`` builds, signs off and checks both grades,
  each in its own build folder, and ``GRADE=1200`` selects the faster one.
- The pair output's credit count and the ingest's occupancy are formed for
  both values of their late input (``pair_credit`` and ``imp_last``), which
  then only selects one. The cycles at the ports do not change. At 0.833 ns
  with release 1.1's RTL these two port paths set setup at +7.8 and
  +14.4 ps (run 18).
- The pointer loop's registers are clocked from one leaf buffer of their
  own, and the clock gates whose registers launch into the loop hang on that
  buffer's branch. No hold buffer stands on a loop path at either grade, where
  release 1.1's worst loop path ended in one.
- Each memory's clock gate takes the tap of the tree whose arrival is nearest
  60 ps ahead of the latest flop, in place of a fixed depth below the root.
- The ECO times ``scan_en`` toward ``hclk`` as well as ``clk``, as the
  hand-off shift SDC does, and repairs its hold toward both.
- The hand-off SDC carries the grade's period as a value, where the
  sign-off SDC reads it from the environment, and the hand-off load reads
  the views with that variable unset.
- Own checks added: ``slot_equal``, which compares the two grades' LEF
  abstracts (the outline, every pin's shapes, layer, direction and use, and
  the supply pins), with its must-fail case ``slot_equal_bad_input``.
- CI runs the bench at both periods, and the flow through global placement,
  the equivalence proof and the early sign-off run for each grade.

Figures against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Release 1.1 (run 16) against release 1.2 (run 20)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - 1.2, ``gyor_ipu``
     - 1.2, ``gyor_ipu_1200``
   * - ``clk`` period
     - 909 ps
     - 909 ps
     - 833 ps
   * - setup at SS, hold at FF
     - +21.2, +14.7 ps
     - +31.9, +13.5 ps
     - +30.5, +14.1 ps
   * - pointer loop, worst endpoint at SS
     - +110.8 ps
     - +161.3 ps
     - +157.5 ps
   * - clock insertion and skew over every sink, SS
     - 300.8, 73.7 ps
     - 300.4, 70.3 ps
     - 298.0, 58.1 ps
   * - the block's own power on the workload, TT
     - 33.41 mW
     - 33.33 mW
     - 36.81 mW
   * - power as the sign-off run reports it (goal at most 63.0 mW)
     - 54.41 mW
     - 54.33 mW
     - 57.81 mW
   * - static IR drop
     - 1.04%
     - 1.19%
     - 1.50%
   * - cells at synthesis, placed
     - 49,314, 55,921
     - 49,221, 56,683
     - 50,572, 57,341
   * - SLVT share
     - 10.9%
     - 8.3%
     - 10.2%
   * - tests per cycle on the workload
     - 43.95
     - 43.95
     - 43.95
   * - mutants caught, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

Open or estimated in release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing stands open in ``signoff/pending``.

- The memories' typical-only views still stand in at every corner, so every
  timing figure through a memory, the power and the IR drop of both grades
  are estimates.
- On estimated wires the tree stage reads the insertion as 342.8 ps to the
  latest flop and 369.6 ps late over every sink at 1.1 GHz (339.9 and
  366.0 ps at 1.2 GHz), above the 350 ps limit, against 300.4 and 298.0 ps
  once routed and extracted. The own clock check on the routed layout
  decides, so the flow cannot judge that limit before routing.
- The memory clock tap is chosen by arrival on estimated wires. The own
  clock check on the routed wires holds each layout to the limits.
- The 1.2 GHz grade draws 3.48 mW more of its own than the 1.1 GHz grade
  (10%), and its IR drop is 1.50% against 1.19%. Both stay within their
  limits.
- At 1.1 GHz, global routing leaves 24 tracks of overflow on 21 gcell edges
  after repair (15 in release 1.1), which detailed routing clears.
- Shorter adders in the array and the visit planner, and a faster
  compaction, raised the placed utilization of the frozen outline above its
  53% band (54.45% at the start), so the release keeps release 1.1's
  arithmetic. The 1.2 GHz grade's worst setup path now lies in a cell of the
  array (+30.5 ps).
- The mutant survivors and the other items of release 1.1 and 1.0 still
  hold, apart from the memory clock tap and the ``scan_en`` hold toward
  ``hclk``, which this release closes.
- The locked limit on cells (100,000) is twice the requirement's "about
  50,000 placed cells". Both grades meet both.
- The hand-off notes (``README.txt``) list the inputs with one check of the
  liberty view in an order that varied between two builds of the same
  views. The views themselves do not change with it.
- CI passed in 25 min 50 s on c269941, beside the release run at a lower
  priority, above the 20 minutes it is meant to take. It was not timed on a
  machine to itself.

Release 1.1
-----------

Release 1.1 lowers the block's power on the workload at TT from 48.4 to
33.4 mW, with every target of release 1.0 still met, the same outline, pins
and ports, and the same cycles at the ports in every bench run (10,916 on the
workload, 43.95 tests per cycle). Release 1.1 is commit 707deee. The figures
come from run 16, whose whole sign-off run gave SIGNOFF PASS and recorded
``runs/signoff.csv``, and run 17, ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout of 707deee with an empty build folder. Run 17 rebuilt
run 16's layout byte for byte and gave SIGNOFF PASS under the release bars
(29 checks, the record among them), and the own checks passed 14 of 14.

What changed
~~~~~~~~~~~~

- Each memory is clocked through a clock gate of its own, enabled by its
  access. The gate, a strong SLVT cell in the wrapper
  ``ipu_memory_clock_gate``, takes the place of the buffer that clocked each
  memory from the tree, at the third stage below the root. ``scan_en``
  opens the gates in the shift mode.
- The array's per-row cutoff copies and its hit alignment lines are clocked
  only while their contents change, and in reset.
- The stand-alone shift SDC of the hand-off leaves ``scan_en`` free, so that
  a plain timer times every register (0 untimed endpoints, against 21,297),
  and budgets ``scan_en`` against each clock for its own flops. The ECO
  repairs hold on ``scan_en``'s paths when they miss it.
- The signal pins are frozen where release 1.0 placed them: the floorplan
  places them from a table, and the floorplan check compares each layout
  with it.
- Own checks added: ``memory_clocks`` and its must-fail case, the memory
  clocks in the scan shift check, the frozen pins and their must-fail case,
  and a must-fail case for the hand-off's untimed count.
- Releases are named by commit, and the layout pictures are drawn at
  0.5 um a pixel.

Figures against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - the block's own power on the workload, TT
     - 48.40 mW
     - 33.41 mW
   * - of it in the memories, and in the logic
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
   * - placed cells, hold buffers
     - 55,569, 1,720
     - 55,921, 2,122
   * - SLVT share
     - 9.1%
     - 10.9%
   * - mutants caught, all and control
     - 29 of 30, 17 of 20
     - 28 of 30, 17 of 20

Open or estimated in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing stands open in ``signoff/pending``.

- The saving rests on the memories' typical view, which charges the same
  clock energy on every edge, selected or not. On a real macro an edge
  without an access costs less, so the saving in the memories would be
  smaller. The logic's 0.97 mW does not depend on that view.
- The inverted test enable of a memory's clock gate survives the sign-off
  bench, which cannot see the memories' clock pins. The own check
  ``memory_clocks`` catches it.
- Setup slack fell from +41.1 to +21.2 ps, the pointer loop's from +165.8
  to +110.8 ps, and the IR drop rose from 0.91% to 1.04%, and the hold
  buffers from 1,720 to 2,122, 544 of them on memory inputs. Every target
  holds.
- The ECO repairs hold on ``scan_en``'s paths to the ``clk`` flops, which the
  hand-off shift SDC times, but not on those to the ``hclk`` flops.
- The other items of release 1.0 below still hold, apart from the untimed
  registers of the shift mode.

Release 1.0
-----------

Release 1.0 is commit ca75fb0. Its figures come from run 10, ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of commit cf560a0 with an
empty build folder, which gave SIGNOFF PASS under the release bars, with the
project's own checks passing 11 of 11. The commits after cf560a0 change
documents only.

What is delivered
~~~~~~~~~~~~~~~~~

``make handoff`` builds the views from the routed database that signed off,
and loads each one as the node top would:

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/handoff/``
   * - layout, the memories as empty cells
     - ``gyor_ipu.gds``
   * - abstract with pins, obstructions on M1 to M8, VDD and VSS on M9
     - ``gyor_ipu.lef``
   * - final netlist, the one that passed LVS and the equivalence proof
     - ``gyor_ipu.v``
   * - timing at SS, FF and TT, functional mode
     - ``gyor_ipu_WC.lib``, ``gyor_ipu_BC.lib``, ``gyor_ipu_TC.lib``
   * - parasitics per corner
     - ``gyor_ipu_WC.spef``, ``gyor_ipu_BC.spef``, ``gyor_ipu_TC.spef``
   * - constraints per mode, standing alone, with clock arrival tables
     - ``gyor_ipu_func.sdc``, ``gyor_ipu_shift.sdc``, ``*_clocks.csv``

The repository holds the RTL and its testbench, the reference model,
constraints by mode, every flow script, the sign-off configuration, the
specification, the interface note, the integration notes, the design review
and the run records. The RTL has been frozen since commit a8d09dd.

Changes since the first sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The outline is frozen at 211.68 × 132.30 µm. The floorplan takes it from
  the settings, and the limits hold a die-area goal.
- The scan chains are stitched again leaf by leaf once the clock tree is
  built, and the memories are clocked from the third stage below the root.
  Hold buffers fell from 7,375 to 1,720, and placed cells from 61,269 to
  55,569.
- The pointer loop, both shell read paths and the worst paths of each mode are
  reported from the sign-off run's parasitics, and an own check holds the loop
  to one cycle with no exception.
- The hand-off SDC of each mode stands alone, and ``make handoff`` loads every
  view without the sign-off installation.
- The shell-bank reads of every visit are checked against the model in an own
  white-box check.

What is open or estimated
~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing stands open in ``signoff/pending``. These figures and views rest on
models that are not sign-off quality:

- The memories have typical-only timing and power views. Every timing figure
  through a memory carries a 10% derate and is an estimate, and so are the
  power and the IR drop.
- The memories' GDS cells are empty, since the kit has no layout for them. DRC
  and LVS do not look inside them, and the memories sit up to one M4 track
  below the row grid so that the router reaches their pins.
- The timing views cover the functional mode. In the shift mode, OpenSTA
  passes no rising edge through a clock gate held open, so a node-top timer
  leaves the registers behind the gates untimed. The sign-off run times them.
- The lane-clear mutant of the sweep controller survives the sign-off bench,
  which may not watch the shell-bank reads. The own check ``shell_reads``
  catches it. Three other mutants survive, and the specification argues why
  no port shows them.
- The locked limit on cells (100,000) is twice the requirement's "about
  50,000 placed cells". The design meets both.
