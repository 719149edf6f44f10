Gyor-IPU integration notes
==========================

``gyor_ipu`` is a flat ASAP7 hard macro of 211.68 x 132.30 um that holds
seven SRAM macros and about 58,000 placed cells besides taps and fill. The
node places twelve copies on its spine, one for each slab of the home box.
The macro comes in two speed grades, built from one RTL and one flow: the
1.1 GHz grade (level ``gyor_ipu``, ``clk`` period 909 ps) and the 1.2 GHz
grade (level ``gyor_ipu_1200``, 833 ps) for nodes whose link lanes run at
38.4 Gb/s. The node can put either grade into the same slot. A node
derivative with a smaller slot takes ``gyor_ipu_small``, the 1.1 GHz block
in an outline of 197.856 x 123.660 um (section Small slot). The ports,
registers and protocols are specified in the interface note (*Gyor-IPU
interface*). This note gives what the node top needs to place, connect,
clock, time and power the macro.

Release 1.7 (revision 2, commit 2772e19) is the block's current release.
Its changes for the node top are given in the section Release 1.7, those
of releases 1.6 and 1.5 and of revision 1 in the sections after it, and the
small slot in its own section. Unless another figure names another run, a figure of
the product slot comes from run 20, the layouts of release 1.2 for both
grades. The pins of both grades stand where release 1.0 placed them.

Speed grades
------------

The two grades have the same RTL, constraints, floorplan and flow settings.
Only the ``clk`` period differs, so each grade's flow closes its own
netlist, clock tree and repair, and the figures below differ with them.

.. list-table:: Run 20, by grade
   :header-rows: 1

   * - Figure
     - 1.1 GHz, ``gyor_ipu``
     - 1.2 GHz, ``gyor_ipu_1200``
   * - ``clk`` period in ``func``
     - 909 ps
     - 833 ps
   * - worst setup at SS, hold at FF (sign-off)
     - +31.9, +13.5 ps
     - +30.5, +14.1 ps
   * - ``clk`` insertion delay and skew at SS, every sink (own clock check)
     - 300.4, 70.3 ps
     - 298.0, 58.1 ps
   * - worst port path, setup at SS and hold at FF (sign-off)
     - +52.7, +16.7 ps
     - +39.5, +14.1 ps
   * - workload power at TT, the block's own and as sign-off reports it
     - 33.33, 54.33 mW
     - 36.81, 57.81 mW
   * - static IR drop, worst rail (VDD)
     - 1.19% (8.36 mV)
     - 1.50% (10.47 mV)
   * - cells at synthesis, placed without taps and fill
     - 49,221, 56,683
     - 50,572, 57,341
   * - SLVT share of placed cells
     - 8.3%
     - 10.2%

These are equal in both grades:

- the outline, 211.68 x 132.30 um, and the obstructions on M1 to M8
- the 351 signal pins, each on the same layer and at the same place
  (``flow/pin_places.txt``)
- the ports and their behaviour, cycle for cycle, since the RTL is the same.
  The bench's workload takes 10,916 cycles at both grades (43.95 tests per
  cycle), so the 1.2 GHz grade does 9% more tests per second.
- the ``VDD`` and ``VSS`` pins, 19 and 20 straps on M9
- the scan chains, their lengths and their pins

The own check ``slot_equal`` (``scripts/compare_lef.py``) holds the slot
equal. It reads the two grades' abstracts, ``build/handoff/gyor_ipu.lef``
and ``build/handoff_1200/gyor_ipu.lef``, and compares the macro's class,
foreign name, origin and size, and for every pin its direction, use and each
port shape with its layer and rectangle. The obstructions follow the routing
inside, so they are counted and not compared. On run 20 it passed with the
size 211.68 by 132.3 um in both and all 353 pins equal in place, layer,
direction and use, among them the 2 supply pins with their 39 shapes. Each
abstract has 8 obstruction rectangles, and the two LEF files of run 20 are
in fact identical byte for byte. Its must-fail case ``slot_equal_bad_input``
compares ``tests/cases/slot.lef`` with ``tests/cases/slot_moved_pin.lef``,
in which ``pair_valid`` lies 0.432 um higher, and it failed with that one
difference, as it must.

Both grades name the macro, its GDS top cell, its netlist module and its
Liberty cell ``gyor_ipu``, and the Liberty libraries ``gyor_ipu_WC``,
``gyor_ipu_TC`` and ``gyor_ipu_BC``. A node therefore takes every view from
one grade's folder and never mixes them.

Release 1.7
-----------

Release 1.7, commit 2772e19, is revision 2 with STATUS.HOME_DONE held once
the home load is complete until the next START or a compute reset, as the
interface note keeps it. All three levels are laid out again from this RTL.
Against release 1.6 the node top sees the following at each level:

- The same ports, register map and REVISION (2). Only STATUS.HOME_DONE
  after a timestep differs: in release 1.6 it followed any later HOME_COUNT
  write in idle, and firmware that arms HOME_COUNT for the next timestep
  before it reads STATUS saw a completed load as not done.
- New base layers and a new GDS. Every cell has a new place, and the spare
  cells are planned again: 1,088 free spare cells at 1.1 GHz, 986 at
  1.2 GHz and 1,054 in the small slot, none taken.
- The same slots: outline, pins, obstructions and supply pins. Both grades'
  abstracts equal release 1.2's slot digest and the small slot's its own
  (own checks ``slot_release``, ``slot_release_1200``, ``slot_equal`` and
  ``slot_small``).
- New timing views, netlists and parasitics. The worst setup path of the
  1.1 GHz grade is now an input budget, ``imp_valid[1]`` into the ingest
  (+25.2 ps), and its worst internal path has +33.2 ps.
- The same scan chains, lengths and polarities as release 1.6: chains 0 to
  5 of 2,243 flops and chain 6 of 2,239, each inverting, and chain 7 of 80
  on ``hclk``, which does not.

.. list-table:: Release 1.7 against release 1.6, run 37 (release 1.6: run 35)
   :header-rows: 1

   * - Figure
     - 1.1 GHz
     - 1.2 GHz
     - small slot
   * - worst setup at SS, hold at FF (sign-off)
     - +42.4, +14.8 to +25.2, +14.0 ps
     - +28.6, +14.5 to +39.8, +12.6 ps
     - +35.3, +13.6 to +38.8, +14.7 ps
   * - worst internal setup at SS on the views' own SPEF and on sign-off's
       extraction (hand-off notes)
     - +38.0 and +42.4 to +29.2 and +33.2 ps
     - +23.5 and +28.6 to +31.9 and +39.8 ps
     - +28.9 and +35.3 to +37.9 and +44.2 ps
   * - pointer loop at SS, hold buffers on loop paths
     - +145.8 to +144.9 ps, 0
     - +126.2 to +148.0 ps, 0
     - +155.9 to +148.6 ps, 0
   * - ``clk`` insertion and skew at SS, every sink
     - 315.7, 75.8 to 306.8, 65.4 ps
     - 310.9, 70.2 to 298.2, 61.8 ps
     - 288.9, 58.0 to 300.9, 64.2 ps
   * - static IR drop, worst rail
     - 1.01% to 0.91%
     - 1.12% to 1.22%
     - 0.90% to 0.78%
   * - workload power, as sign-off reports it
     - 54.75 to 54.85 mW
     - 57.69 to 58.22 mW
     - 54.69 to 54.57 mW
   * - SLVT share of placed cells
     - 7.9% to 8.8%
     - 9.0% to 13.8%
     - 8.3% to 8.2%

Release 1.6
-----------

Release 1.6, commit c4b9ee7, is revision 2 of the block: both grades laid
out again from the revision 2 RTL, in which ECO 2 is part of the design, in
release 1.2's slot, and the small slot beside them. Against release 1.5 the
node top sees the following at each grade:

- The same ports, registers and behaviour as release 1.5: STATUS bit 7
  PAIR_WAITED and REVISION reading 2 are now the RTL's own map (interface
  note, revision 2).
- New base layers and a new GDS. Every cell has a new place, and the spare
  cells are planned again: 1,088 free spare cells at 1.1 GHz and
  986 at 1.2 GHz, none taken.
- The same slot: outline, pins, obstructions and supply pins. Each abstract
  equals release 1.2's slot digest (own checks ``slot_release`` and
  ``slot_release_1200``).
- New timing views, netlists and parasitics, from ``build/handoff/`` and
  ``build/handoff_1200/``. The hand-off notes now give the worst internal
  setup on the views' own parasitics beside sign-off's extraction (table
  below). A node flow that times the macro flat from its netlist and SPEF
  sees the first figure.
- The scan chains keep their number and pins. Chains 0 to 5 hold 2,243
  flops each, chain 6 2,239 and chain 7, on ``hclk``, 80, at both grades.
  The flag's flop is an ordinary functional flop and no longer a taken
  spare, and every chain but chain 7 inverts (release 1.5: chain 1 held
  2,244 flops and passed a bit unchanged). A test program must take the
  new lengths and polarities.

.. list-table:: Release 1.6 against release 1.5, from runs 35 and 36 (release 1.5: run 31)
   :header-rows: 1

   * - Figure
     - 1.1 GHz
     - 1.2 GHz
   * - worst setup at SS, hold at FF (sign-off)
     - +32.0, +14.7 to +42.4, +14.8 ps
     - +19.7, +14.0 to +28.6, +14.5 ps
   * - worst internal setup at SS on the views' own SPEF and on sign-off's
       extraction (hand-off notes)
     - +24.8 and +32.0 to +38.0 and +42.4 ps, a gap of 4.4 ps
     - +3.3 and +19.7 to +23.5 and +28.6 ps, a gap of 5.1 ps
   * - pointer loop at SS, hold buffers on loop paths
     - +143.6 ps, 0 to +145.8 ps, 0
     - +148.0 ps, 0 to +126.2 ps, 0
   * - ``clk`` insertion and skew at SS, every sink
     - 287.0, 63.3 to 315.7, 75.8 ps
     - 306.9, 64.9 to 310.9, 70.2 ps
   * - static IR drop, worst rail
     - 0.83% to 1.01%
     - 1.41% to 1.12%
   * - workload power, as sign-off reports it
     - 54.90 to 54.75 mW
     - 57.87 to 57.69 mW
   * - placed cells without taps and fill, free spares among them
     - 56,572 and 1,148 to 57,995 and 1,088
     - 58,459 and 1,111 to 58,032 and 986
   * - SLVT share of placed cells
     - 10.6% to 7.9%
     - 8.9% to 9.0%

Small slot
----------

``gyor_ipu_small`` is the block for the node derivative that places twelve
copies in a smaller slot. It holds the same RTL as both grades (revision 2)
and runs at 1.1 GHz with the 1.1 GHz grade's constraints, ports, registers,
clocks, resets, scan chains and port budgets. Only the floorplan differs:
the outline, the macro places, the pin places and the power pins. The
placement rules of the section Placement hold for it, with the figures
below in place of the product slot's.

.. list-table:: Abstract of the small slot (``build/handoff_small/gyor_ipu.lef``)
   :header-rows: 1

   * - Item
     - Small slot
     - Product slot, both grades
   * - outline
     - 197.856 x 123.660 um, 24,466.9 um2
     - 211.68 x 132.30 um, 28,005.3 um2
   * - core, 2.16 um inside the die
     - 193.536 x 119.340 um
     - 207.36 x 127.98 um
   * - ``VDD`` and ``VSS`` on M9
     - 18 and 18 straps, x = 6.56 to 190.16 and 3.36 to 186.96 um
     - 19 and 20 straps
   * - obstructions
     - M1 to M8 over the whole outline
     - the same
   * - signal pins
     - 351, from ``flow/pin_places_small.txt``
     - 351, from ``flow/pin_places.txt``

The small slot's pins were placed by side and band in its first floorplan
(run 33), and every later floorplan places them from its own table, which
the floorplan check holds each layout to. The own check ``slot_small``
holds the abstract to the digest of run 35's. The pins keep their edges and
layers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Pins (in, out)
     - Span along the edge (um)
   * - ``clk``
     - west
     - M4
     - 1 (1, 0)
     - 6.060
   * - ``rst_n``
     - west
     - M4
     - 1 (1, 0)
     - 6.156
   * - ``imp_*``
     - west
     - M4
     - 137 (136, 1)
     - 34.764 to 70.380
   * - ``home_*``
     - south
     - M5
     - 41 (40, 1)
     - 111.852 to 118.092
   * - ``pair_*``
     - east
     - M4
     - 66 (1, 65)
     - 80.748 to 87.468
   * - ``ahb_*``
     - north
     - M5
     - 70 (36, 34)
     - 22.764 to 64.716
   * - ``ahb_*`` without a load
     - north
     - M5
     - 16 (16, 0)
     - 1.164 to 1.836 and 195.468 to 196.716
   * - ``hclk``
     - north
     - M5
     - 1 (1, 0)
     - 47.916
   * - ``hresetn``
     - north
     - M5
     - 1 (1, 0)
     - 49.836
   * - ``scan_*``
     - north
     - M5
     - 17 (9, 8)
     - 1.068 to 180.012

Note that ``clk`` and ``rst_n`` trade places against the product slot's
table (``clk`` 0.096 um lower), as the pin placer put them.

The views carry the same names as the grades' (macro, GDS top cell,
netlist module and Liberty cell ``gyor_ipu``, libraries ``gyor_ipu_WC``,
``gyor_ipu_TC`` and ``gyor_ipu_BC``), and come from
``build/handoff_small/``. A node takes every view of the small slot from
that folder and never mixes them with a grade's: the names are equal, the
outlines and pins are not.

.. list-table:: The small slot against the 1.1 GHz grade, from runs 35 and 36
   :header-rows: 1

   * - Figure
     - ``gyor_ipu``
     - ``gyor_ipu_small``
   * - outline, utilization at the start of placement
     - 211.68 x 132.30 um, 53.03%
     - 197.856 x 123.660 um, 60.93%
   * - worst setup at SS, hold at FF (sign-off)
     - +42.4, +14.8 ps
     - +35.3, +13.6 ps
   * - worst internal setup, views' SPEF and sign-off's extraction
     - +38.0 and +42.4 ps, gap 4.4 ps
     - +28.9 and +35.3 ps, gap 6.4 ps
   * - pointer loop at SS, hold buffers on loop paths
     - +145.8 ps, 0
     - +155.9 ps, 0
   * - ``clk`` insertion and skew at SS, every sink
     - 315.7, 75.8 ps
     - 288.9, 58.0 ps
   * - static IR drop, worst rail
     - 1.01% (7.10 mV)
     - 0.90% (6.30 mV)
   * - workload power, the block's own and as sign-off reports it
     - 33.75, 54.75 mW
     - 33.69, 54.69 mW
   * - placed cells without taps and fill, spares among them
     - 57,995, 1,088
     - 56,818, 1,037
   * - SLVT share of placed cells
     - 7.9%
     - 8.3%
   * - wire length (sign-off)
     - 451,527 um
     - 435,548 um

The clock enters at the southwest corner as in the product slot, and its
trunk runs 167 um to the root at (103.7, 72.6) um, against 178 um in the
1.1 GHz grade. The port budgets, clocks files and hand-off SDCs follow the
1.1 GHz grade's rules, and the figures of the hand-off notes in
``build/handoff_small/README.txt`` are the small slot's own. The copies'
origins should differ by a multiple of 10.8 um in x, as in the product slot,
since the M9 straps keep that pitch.

Release 1.5
-----------

Release 1.5, commit 32acd8b, is ECO 2: a change made on release 1.4's routed
layouts of both grades in the metal and via layers alone, on the spare
cells, levels ``gyor_ipu_eco2`` and ``gyor_ipu_1200_eco2``. Against release
1.4 the node top sees the following:

- STATUS (0x008) bit 7, PAIR_WAITED, read-only: set when a pair word
  waited in the queue for a credit in a timestep, cleared by START and a
  compute reset, kept after the timestep until the next START. REVISION
  (0x02C) reads 2. The interface note gives revision 2 and how firmware
  tells revisions 0, 1 and 2 apart. Nothing else changes at the ports or in
  the registers.
- New GDS in the metal and via layers only. The base layers are release
  1.4's: every cell, tap and fill cell has its place and type, and the
  sign-off command's frozen check found no cell added, removed, resized or
  moved. The masks that change are M1 to M7 and V1 to V6; V0, V7, M8, V8,
  M9 and V9 hold (specification, section ECO 2). 25 nets at 1.1 GHz and 31
  at 1.2 GHz were routed again.
- New timing views, netlists and parasitics, from ``build/handoff_eco2/``
  and ``build/handoff_1200_eco2/``. The clocks files name the same reference
  registers as release 1.4's, and the mean ``clk`` arrival moves by at most
  0.1 ps. Every port figure of the hand-off notes moves by at most 0.2 ps.
  Inside the macro, the timer of the hand-off load, on the views' own WC
  parasitics, finds the 1.2 GHz grade's worst setup at +3.3 ps, where
  release 1.4's views gave +24.1 ps: that is the STATUS read path through
  the fix, which the sign-off command's extraction times at +19.7 ps. A
  node flow that times the macro flat from its netlist and SPEF sees the
  smaller figure. The 1.1 GHz views keep +24.8 ps.
- The same slot, view names, macro name, Liberty cell and library names,
  ports, clocks, resets and supply pins. Each ECO abstract equals release
  1.2's slot digest (own checks ``slot_release_eco2`` and
  ``slot_release_1200_eco2``).
- The scan chains keep their number and pins. The flag's flop, a taken
  spare, joins chain 1 beside the register block at each grade, which grows
  to 2,244 flops and now passes a bit unchanged (section Scan). A test
  program must take the new length and polarity.
- The taken spares serve the function: 7 gates and 1 flop at 1.1 GHz, 10
  gates and 1 flop at 1.2 GHz. The hand-off notes give them apart from the
  free spares.

The figures that change against release 1.4 are, from run 29:

.. list-table:: Release 1.5 against release 1.4, from runs 27 and 29
   :header-rows: 1

   * - Figure
     - 1.1 GHz
     - 1.2 GHz
   * - worst setup at SS, hold at FF (sign-off)
     - +32.0, +14.7 to +32.0, +14.7 ps
     - +28.1, +14.0 to +19.7, +14.0 ps
   * - workload power, as sign-off reports it
     - 54.94 to 54.90 mW
     - 57.91 to 57.87 mW
   * - free spare cells with their tie cells
     - 1,156 to 1,148
     - 1,122 to 1,111

The clock insertion, skew, IR drop and placed cells are release 1.4's.

Release 1.4
-----------

Release 1.4, commit ab69bae, is revision 1 of the block for the next
revision of the node ASIC: both grades laid out again from the revision 1
RTL, in which ECO 1 is part of the design, with spare cells for later
metal-only changes. Against release 1.3 the node top sees the following:

- New layouts and timing views. The GDS, netlist, Liberty, SPEF, SDC and
  clocks files are new, from ``build/handoff/`` and ``build/handoff_1200/``
  again (the ECO folders are gone). The clocks files name new reference
  registers: ``u_regs.g_entry[23].count[10]`` for ``clk`` at 1.1 GHz and
  ``u_array.g_row[5].u_row.out_atom[250]`` at 1.2 GHz, and
  ``u_ahb_slave.ahb_hrdata[26]`` and ``ahb_hrdata[31]`` for ``hclk``.
- The same slot. Each grade's abstract has release 1.2's outline, class and
  pins, shown by the digest of release 1.2's abstract (own checks
  ``slot_release`` and ``slot_release_1200``), and the two grades' abstracts
  are equal pin for pin (``slot_equal``). Only the obstructions inside, which
  follow the routing, are new. The floorplan and power grid of a node that
  holds release 1.2 or 1.3 stay.
- The same view names, macro name, Liberty cell and library names, ports,
  cycles at the ports, clocks, resets, scan chains and supply pins.
- The same register map, revision 1 of the interface note, as release 1.3.
- About 2% of the placed cells are spares (1,156 at 1.1 GHz, 1,122 at
  1.2 GHz, with their tie cells), which serve no function. The hand-off notes
  give the count. Their flops are sinks of the ``clk`` and ``hclk`` trees and
  are on no scan chain, so the chains keep their lengths.

The figures of this note that name no run are release 1.2's (run 20). Those
that change in release 1.4 are, from run 27:

.. list-table:: Release 1.4 against release 1.2, from run 27
   :header-rows: 1

   * - Figure
     - 1.1 GHz
     - 1.2 GHz
   * - worst setup at SS, hold at FF (sign-off)
     - +31.9, +13.5 to +32.0, +14.7 ps
     - +30.5, +14.1 to +28.1, +14.0 ps
   * - ``clk`` insertion and skew at SS, every sink (own clock check)
     - 300.4, 70.3 to 287.0, 63.3 ps
     - 298.0, 58.1 to 306.9, 64.9 ps
   * - ``clk`` insertion and skew at FF, every sink
     - 207.0, 52.2 to 197.2, 38.3 ps
     - 201.3, 37.1 to 215.2, 54.3 ps
   * - mean ``clk`` arrival at WC, BC (clocks file), release 1.3 to 1.4
     - 247.3, 169.9 to 242.5, 166.4 ps
     - 247.2, 168.1 to 247.3, 170.6 ps
   * - workload power, as sign-off reports it
     - 54.33 to 54.94 mW
     - 57.81 to 57.91 mW
   * - static IR drop, worst rail
     - 1.19% to 0.83%
     - 1.50% to 1.41%
   * - placed cells without taps and fill
     - 56,683 to 56,572
     - 57,341 to 58,459

Release 1.3
-----------

Release 1.3, commit d1849be, is ECO 1 on release 1.2's routed layouts of
both grades (levels ``gyor_ipu_eco1`` and ``gyor_ipu_1200_eco1``). Run 24,
its release run from a clean checkout, gave SIGNOFF PASS for both ECO levels
and both release 1.2 levels under the release bars. It built run 23's ECO
layouts byte for byte and the same views (the GDS equal but for the dates in
its headers), so the figures below, from run 23, are run 24's too. For the
node top only two registers change, as revision 1 of the register map in the interface
note gives them. ERRORS (0x00C) becomes write-one-to-clear, and REVISION
(0x02C) reads 1 where release 1.2 answers ERROR. Every port, pin, cycle at
the ports, clock, reset, scan chain and supply pin stays as it was.

The ECO changed only cells inside the register file's cones. No start cell
moved, the clock tree is the release's, and the abstract of each grade is
the release's byte for byte (own checks ``slot_equal_eco1`` and
``slot_equal_1200_eco1``). A node that already holds release 1.2 therefore
keeps its floorplan and power grid, and takes release 1.3's GDS, netlist,
Liberty, SPEF, SDC and clocks files, from ``build/handoff_eco1/`` at
1.1 GHz and ``build/handoff_1200_eco1/`` at 1.2 GHz. The clocks files must
be taken anew with the rest: the mean clock arrivals moved by less than a
picosecond, which was enough to choose other reference registers
(``u_array.g_row[3].u_row.g_lane[0].u_cell.magnitude_q[0]`` for ``clk`` at
1.1 GHz, ``u_regs.g_entry[17].first_key[11]`` at 1.2 GHz).

.. list-table:: Release 1.3 against release 1.2, from run 23
   :header-rows: 1

   * - Figure
     - 1.1 GHz, 1.2 to 1.3
     - 1.2 GHz, 1.2 to 1.3
   * - worst setup at SS, hold at FF (sign-off)
     - +31.9, +13.5 to +31.9, +13.5 ps
     - +30.5, +14.1 to +30.5, +14.1 ps
   * - ``clk`` insertion and skew at SS, every sink (own clock check)
     - 300.4, 70.3 to 300.8, 70.7 ps
     - 298.0, 58.1 to 298.6, 58.3 ps
   * - pointer loop at SS, hold buffers on loop paths
     - +161.3, 0 to +161.1 ps, 0
     - +157.5, 0 to +157.3 ps, 0
   * - workload power, as sign-off reports it
     - 54.33 to 54.34 mW
     - 57.81 to 57.82 mW
   * - static IR drop, worst rail
     - 1.19% to 1.20%
     - 1.50% to 1.50%
   * - placed cells without taps and fill
     - 56,683 to 56,820
     - 57,341 to 57,467

Hand-off
--------

``make handoff`` writes the views of the 1.1 GHz grade from the routed
database of the final stage into ``build/handoff/``, and
``make handoff GRADE=1200`` those of the 1.2 GHz grade into
``build/handoff_1200/``. ``make signoff`` writes both. ``FINAL_DIR`` and
``HANDOFF_DIR`` name other folders, for example a copy of that database, and
the stage then keeps its stamp and logs beside the copy and runs none of the
flow's stages.

Both folders hold the same file names:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout, with the memories as empty cells
     - ``gyor_ipu.gds``
   * - abstract
     - ``gyor_ipu.lef``
   * - final netlist, without taps and fill
     - ``gyor_ipu.v``
   * - timing, one file per corner (WC is SS, TC is TT, BC is FF)
     - ``gyor_ipu_WC.lib``, ``gyor_ipu_TC.lib``, ``gyor_ipu_BC.lib``
   * - parasitics, one file per corner
     - ``gyor_ipu_WC.spef``, ``gyor_ipu_TC.spef``, ``gyor_ipu_BC.spef``
   * - constraints, one file per mode
     - ``gyor_ipu_func.sdc``, ``gyor_ipu_shift.sdc``
   * - clock arrival at the registers, one file per mode
     - ``gyor_ipu_func_clocks.csv``, ``gyor_ipu_shift_clocks.csv``
   * - notes, with the grade's period, what the load read and the timer's
       figures
     - ``README.txt``

The abstract has the 211.68 x 132.30 um outline and the 351 signal pins
where the floorplan placed them, on M4 at the west and east edges and on M5
at the north and south edges. M1 to M8 are obstructed over the whole
outline. M8 is among them because the macro's own power mesh uses it, so
the top must not route M8 over the macro either. VDD and VSS are the M9
straps of that mesh (19 and 20 straps, 1.6 um wide, 10.8 um apart), and M9
has no obstruction, so the node grid lands its M9 straps on them.

The timing views are written in the functional mode, one session per
corner, so that the fast view carries the fast clock-to-output times, and
from the SDC without its driving-cell lines. Each view has setup and hold
arcs on 185 inputs of ``clk`` and 38 of ``hclk``, clock-to-output arcs on
74 and 35 outputs, and the insertion of both clocks as clock tree paths.
The arcs start at the clock pins, so they include the insertion.

- ``rst_n`` has setup arcs only, because its hold is a false path.
- ``scan_en``, ``ahb_htrans[0]`` and ``ahb_hwdata[30:16]`` have no arc.
- The model leaves out exceptions given with ``-through`` or ``-to``. Its
  arcs from ``hresetn`` to ``clk`` registers are plain setup and hold
  checks, where the SDC bounds that crossing with ``set_max_delay``, so the
  model is tighter there than sign-off.

The SDC files source nothing. The common constraints are inlined with their
comments, the clocks are propagated, and every port delay counts from a
named register clock pin (``-reference_pin``), the register nearest the mean
clock arrival at WC, BC and TC. Each file is written from a session that
read the routed database, its SPEF and the sign-off SDC of the mode.

The sign-off SDC reads the ``clk`` period from the environment
(``CLK_PERIOD_PS``), so that one file serves both grades. The hand-off SDC
writes it out as the grade's value, 909 ps in ``build/handoff/`` and 833 ps
in ``build/handoff_1200/``, in the ``clk`` clock and the bounds of both clock
crossings and of ``rst_n`` and ``hresetn``, and reads nothing from the
environment.

The clocks file gives the mean arrival, and the early and late arrival at
the reference pin, for each clock and corner. A top that times the macro by
its Liberty adds these arrivals to its port delays. The reference registers
differ between the grades (``u_array.g_row[3].u_row.out_offset[3]`` and
``u_ahb_slave.req_size[0]`` at 1.1 GHz, ``u_regs.g_entry[17].last_key[6]``
and ``u_reg_bridge.u_ack_sync.stage[1]`` at 1.2 GHz), so the arrivals must be
taken from the grade's own file.

The memories have a typical Liberty only, which stands in at every corner
with a 10% derate. Every timing figure of the views therefore rests on it
and is an estimate, and so is every figure in the next section.

Loading the views
-----------------

``make handoff`` then loads each view once as the node top would, with no
sign-off helper in any session and with ``CLK_PERIOD_PS`` unset in the
timer's sessions, so that an SDC that still read the period would fail the
load. A step fails on an error or a warning of its tool (the kit
Liberty's own warnings aside), an unread file, a missing view or a missing
section, and the stage fails with it.

.. list-table::
   :header-rows: 1

   * - Views
     - Tool
     - Checked
   * - LEF and GDS
     - KLayout
     - cell, size, pins against the netlist's ports, pin layers,
       obstructed layers, each LEF pin on the outline and equal to a GDS pin
       shape and label, only the memory cells empty
   * - Liberty
     - read as text
     - the arcs above on every output and for both clocks
   * - netlist, SPEF and SDC of each mode
     - OpenSTA
     - no source line and no helper call in the SDC, every driver with
       loads annotated, a clean ``check_setup`` with no untimed endpoint in
       either mode, and slack within 2 ps of the same constraints in the
       writing session
   * - Liberty in a wrapper
     - OpenSTA
     - the macro as one cell with an ideal clock at its pins and the
       ``func`` port budgets plus the reference pin's arrival, port-path
       slack within 5 ps of the flat netlist's

On run 20's routed databases the load passed for both grades and gave these
figures in ps (estimates), as ``README.txt`` beside each grade's views
records them:

.. list-table::
   :header-rows: 1

   * - Grade, mode and corner
     - Mean ``clk`` arrival
     - Netlist setup, hold
     - Netlist port paths, setup, hold
     - Wrapper setup, hold
   * - 1.1 GHz, func, WC
     - 247.2
     - +25.6, +37.6
     - +50.0, +51.9
     - +49.8, +51.8
   * - 1.1 GHz, func, BC
     - 169.9
     - +244.8, +14.6
     - +244.8, +15.5
     - +244.6, +15.3
   * - 1.1 GHz, func, TC
     - 196.5
     - +177.7, +24.3
     - +177.7, +28.5
     - +177.4, +28.3
   * - 1.1 GHz, shift, WC
     - 247.2
     - +233.0, +37.6
     - +233.0, +38.6
     -
   * - 1.1 GHz, shift, BC
     - 169.9
     - +331.5, +10.2
     - +331.5, +10.2
     -
   * - 1.1 GHz, shift, TC
     - 196.5
     - +298.8, +24.1
     - +298.8, +24.1
     -
   * - 1.2 GHz, func, WC
     - 246.6
     - +24.4, +35.7
     - +38.2, +43.7
     - +37.2, +43.5
   * - 1.2 GHz, func, BC
     - 167.6
     - +207.5, +14.6
     - +207.5, +14.6
     - +207.7, +14.2
   * - 1.2 GHz, func, TC
     - 195.1
     - +153.6, +22.3
     - +153.6, +23.3
     - +153.0, +22.9
   * - 1.2 GHz, shift, WC
     - 246.6
     - +222.3, +35.7
     - +222.3, +43.7
     -
   * - 1.2 GHz, shift, BC
     - 167.6
     - +296.1, +7.6
     - +296.1, +7.6
     -
   * - 1.2 GHz, shift, TC
     - 195.1
     - +272.2, +22.3
     - +272.2, +23.3
     -

The netlist figures come from the flow's own extraction in the hand-off SPEF,
so they differ by a few picoseconds from the sign-off run's.

The ``shift`` SDC leaves ``scan_en`` free, although scan shift holds it
high. The sign-off SDC holds it at 1, which keeps every clock gate open, and
OpenSTA then passes only the falling clock edge through the kit's ICG cells,
so a plain OpenSTA session would leave every register behind a gate
untimed. With ``scan_en`` free the gates stay clock gates, every register is
timed, and the functional paths are timed at the 10 ns shift period as well.
The load fails on any untimed endpoint, and the count is zero in both modes
at both grades.

``scan_en`` is then timed itself. It reaches the scan flops of both clocks,
so the hand-off SDC gives it the fabric inputs' budget against ``hclk`` as
well as its budget against ``clk``, and holds each budget to its own clock's
flops. Both budgets have a minimum delay of 0, so the node may change
``scan_en`` at the clock edge. The ECO repairs hold on ``scan_en``'s paths
to the flops of either clock when they miss its margin. On run 20 the ECO's
own timing found, before and after its repair:

.. list-table:: ``scan_en`` hold in the ECO of run 20 (``6_eco.log``)
   :header-rows: 1

   * - Grade
     - Toward ``clk``, before and after
     - Toward ``hclk``, before and after
   * - 1.1 GHz
     - +26.0, +24.1 ps
     - -0.9, +12.8 ps
   * - 1.2 GHz
     - -19.1, +9.8 ps
     - +107.9, +107.4 ps

The worst hold of the ``shift`` mode in the load is then +10.2 ps at
1.1 GHz and +7.6 ps at 1.2 GHz, both at BC. The sign-off run holds
``scan_en`` constant in both modes and does not time it.

The memories' layout was not read, since their GDS cells are empty, and
neither was any memory timing at SS or FF.

Placement
---------

The outline is 211.68 x 132.30 um (28,005.3 um2), with its long side
east-west and its origin at the southwest corner. The core, where the cells
and the memories sit, lies 2.16 um (eight rows) inside the die on every side.
Everything in this section holds for both grades.

Every copy must be placed in orientation N. The pins sit on fixed edges by
interface, and ``clk`` must enter at the southwest corner, next to the spine
and the link adapter. Each mirroring keeps the timing, since no wire inside
changes, but moves the clock pin off that corner:

.. list-table::
   :header-rows: 1

   * - Orientation
     - ``clk`` at
     - Edges
     - Allowed
   * - N
     - southwest
     - as specified
     - yes
   * - FS, mirrored north to south
     - northwest
     - import link west and pair output east as specified, home-atom load
       and AHB-Lite swapped
     - no
   * - FN, mirrored east to west
     - southeast
     - home-atom load south and AHB-Lite north as specified, import link and
       pair output swapped
     - no
   * - S
     - northeast
     - all four swapped
     - no

A rotation by 90 degrees is not allowed either, since every pin and power
strap would then run across its layer's preferred direction.

Each origin must lie on a multiple of 0.048 um in x and in y. The pins sit on
the M4 and M5 tracks that the kit's track rules lay from the origin at that
pitch, so they then fall on the node's tracks too. The origins of the copies
should also differ by a multiple of 10.8 um in x, so that one node grid of M9
straps lands on the power pins of all of them (see Power).

The block needs no halo for its own rules. No cell lies within 2.16 um of
the outline, no power shape within 1.5 um, and the abstract obstructs M1 to
M8 over the whole outline. Copies must not abut each other or any other
macro, because every edge carries pins and the node reaches a pin only from
outside the outline. We ask for a keep-out of at
least 2.16 um on the north, south and east, the halo that the block keeps
around its own memories, and 4 um on the west. If every wire of a pin group
turns beside its edge onto the two next layers of the other direction (M5
and M7 for the M4 pins, M4 and M6 for the M5 pins), the 139 pins of the west
edge take up to 3.8 um, the 72 of the AHB-Lite group with ``hclk`` and
``hresetn`` about 2.0 um, the 66 of the pair output 1.8 um and the 41 of the
home-atom load 1.1 um.

The node routes nothing over the macro on M1 to M8. M1 to M7 carry the
block's signals and M8 its power mesh. On M9 the node may only lay its own
VDD and VSS straps exactly over the block's M9 pins of the same net, which is
how the macro is powered. No signal crosses a copy on any layer, so routes
between copies go around them.

Pins
----

Each signal pin is a 0.084 x 0.024 um rectangle on the outline, on a track
of its layer, on M4 at the west and east edges and on M5 at the north and
south edges. The table groups them and gives the span of the pin centres
along the edge from the southwest corner, that is y on the west and east
edges and x on the north and south edges. The pins are frozen. The
floorplan places every signal pin from a table written from release 1.0's
floorplan (``flow/pin_places.txt``), and the floorplan check compares each
layout with it. The figures below are read from the abstract of run 20,
which is the same file in both grades.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Pins (in, out)
     - Span along the edge (um)
   * - ``rst_n``
     - west
     - M4
     - 1 (1, 0)
     - 6.060
   * - ``clk``
     - west
     - M4
     - 1 (1, 0)
     - 6.156
   * - ``imp_*``
     - west
     - M4
     - 137 (136, 1)
     - 40.332 to 68.460
   * - ``home_*``
     - south
     - M5
     - 41 (40, 1)
     - 118.668 to 124.140
   * - ``pair_*``
     - east
     - M4
     - 66 (1, 65)
     - 85.068 to 92.268
   * - ``ahb_*``
     - north
     - M5
     - 70 (36, 34)
     - 23.628 to 52.620
   * - ``ahb_*`` without a load
     - north
     - M5
     - 16 (16, 0)
     - 1.164 to 1.836 and 209.292 to 210.540
   * - ``hresetn``
     - north
     - M5
     - 1 (1, 0)
     - 37.644
   * - ``hclk``
     - north
     - M5
     - 1 (1, 0)
     - 41.196
   * - ``scan_*``
     - north
     - M5
     - 17 (9, 8)
     - 1.068 to 192.876, by chain (see Scan)
   * - ``VDD``
     - over the core
     - M9
     - 19 straps
     - x = 7.36 to 201.76
   * - ``VSS``
     - over the core
     - M9
     - 20 straps
     - x = 4.16 to 209.36

The inputs ``ahb_htrans[0]`` and ``ahb_hwdata[30:16]`` have no load in the
netlist, so the pin placer put them at the north corners
(``ahb_hwdata[30:23]`` at the west, the others at the east). The node
connects them with the rest of the bus, but they carry no timing.

Clocks
------

``clk`` enters on M4 at the west edge, 6.156 um above the southwest corner.
A BUFx24 about 3 um inside the pin drives a trunk on M6 and M7, with double
spacing and no repeater, over about 178 um to the root buffer at the
centroid of all sinks, (110.0, 77.5 um) at 1.1 GHz and (109.9, 77.8 um) at
1.2 GHz. The tree under it is built of BUFx12f, BUFx16f and BUFx24 (SLVT),
and every clock gate drives its own leaf cluster. The 72 registers of the
pointer loop outside clock gates share one leaf buffer of their own
(``clkbuf_pointer_loop``). ``hclk`` enters on M5 at the north edge,
41.196 um from the west corner.

Each of the memories' eight clock pins (the pair queue has a write and a
read clock) is driven by a clock gate of its own beside the macro, an SLVT
ICGx8DC enabled by the access, so a memory takes a clock edge only in a
cycle in which it is read or written. ``scan_en`` opens these gates as it
opens every other. The gates join the tree after it is built, each hung on
the net of its nearest leaf's branch that clocks it nearest 60 ps ahead of
the latest flop at SS, so the memories are clocked ahead of the flops. That
is on purpose, because a memory clocked at the flops' depth needs three or
four hold buffers on each of its inputs for its 50 ps hold time. The
earliest sink of ``clk`` is the pair queue's write clock pin at both grades
and both corners, and the whole spread, memory clock pins included, stays
within the skew below.

.. list-table:: Clocks of run 20, routed, with extracted wires
   :header-rows: 1

   * - Figure
     - 1.1 GHz, SS
     - 1.1 GHz, FF
     - 1.2 GHz, SS
     - 1.2 GHz, FF
     - Limit
   * - ``clk`` insertion delay, pin to the latest sink
     - 300.4 ps
     - 207.0 ps
     - 298.0 ps
     - 201.3 ps
     - 350 ps
   * - ``clk`` skew over all 15,704 sinks, the memory clock pins included
     - 70.3 ps
     - 52.2 ps
     - 58.1 ps
     - 37.1 ps
     - 80 ps
   * - the same spread with the 5% OCV derates
     - 105.2 ps
     - 74.8 ps
     - 95.0 ps
     - 61.5 ps
     -
   * - mean ``clk`` latency of the registers (sign-off)
     - 250.1 ps
     - 172.3 ps
     - 248.5 ps
     - 169.3 ps
     -
   * - ``clk`` port registers, largest distance from that mean (sign-off)
     - 20.2 ps
     - 19.2 ps
     - 14.8 ps
     - 15.7 ps
     - 5% of the period
   * - ``hclk`` insertion delay and skew, over 80 sinks
     - 77.9, 4.3 ps
     - 54.1, 5.2 ps
     - 81.8, 0.9 ps
     - 56.9, 1.4 ps
     -

The insertion delay, the skew and the derated spread come from the project's
own clock check (``clock_ss`` and ``clock_ff``), run on each grade's routed
DEF with the flow's SPEF in OpenROAD. The skew is the spread of late
arrivals at one corner, and the derated spread runs from the earliest early
arrival to the latest late one. The rows marked sign-off come from the
sign-off run's clocks check, which passed at both grades. It measured the
spread of the flop clock pins alone at SS as 51.0 ps at 1.1 GHz and 43.3 ps
at 1.2 GHz, and held all 688 port registers of ``clk`` within 5% of the
period of their mean (45.5 and 41.7 ps).

On run 16 an OpenSTA session of ours gave the trunk, from the ``clk`` pin to
the root buffer's input, as 53 ps at SS and 42 ps at FF. Run 20 did not
measure it. The arrival ranges of the memory and flop clock pins that
release 1.1's notes gave came from the same kind of session on run 16, whose
tree tapped the memories at a fixed depth, and run 20 has no figure of that
kind, so they are left out.

Resets
------

``rst_n`` and ``hresetn`` are active low. Either may be asserted alone, and
when both are, they may be released in either order, so the node needs no
sequence between them.

- ``rst_n`` may fall at any time. It must stay low for at least four ``clk``
  cycles with ``clk`` running. The compute domain enters reset within three
  ``clk`` edges and leaves it three edges after ``rst_n`` rises, behind a
  synchronizer. The pin has no hold check and is bounded to the
  synchronizers by a ``set_max_delay`` of one compute period, 909 ps or
  833 ps. Of that bound 455 ps lie outside the block in both
  grades, since the pin's input delay is absolute, so the block keeps
  454 ps at 1.1 GHz and 378 ps at 1.2 GHz.
- ``hresetn`` must be low for at least two ``hclk`` cycles and is released
  on an ``hclk`` edge, as AHB-Lite requires, because the slave's bus-facing
  registers take it directly as a timed input with the AHB-Lite budget.
  Into the compute half of the bridge it is bounded by 1,250 ps plus half
  the ``clk`` period, 1,704 ps or 1,666 ps.
- ``clk`` must run through a fabric reset too, because the compute half of
  the bridge must see the reset to report ready again.
- A compute reset clears the whole compute domain. While it lasts,
  ``imp_credit``, ``home_ready`` and ``pair_valid`` are low, and every
  AHB-Lite access ends with the two-cycle ERROR after three wait states.
  After it, accesses wait until the compute domain is ready, 8 ``clk``
  cycles after both resets have ended.
- A fabric reset clears only the AHB-Lite slave and its half of the bridge.
  The sweep, the links and the registers go on.

The link partners (the link adapter on the import side and the force
pipeline on the pair side) must be reset with the compute spine. Both ends
of each credit link hold back credits until 8 ``clk`` cycles after
``rst_n`` rises, so that no credit is returned to an end still in reset.
After that the block returns four import credits, one per cycle, and the
pair output starts with none.

.. list-table:: Reset bounds in the sign-off runs of run 20, ``func`` mode
   :header-rows: 1

   * - Path
     - Bound
     - 1.1 GHz
     - 1.2 GHz
   * - ``rst_n`` to the synchronizers, setup at SS
     - one ``clk`` period (909, 833 ps)
     - +354.3 ps
     - +212.8 ps
   * - ``hresetn`` into the compute domain, setup at SS
     - 1,250 ps plus half the period (1,704, 1,666 ps)
     - +233.5 ps
     - +222.1 ps
   * - ``hresetn`` to the ``hclk`` registers, hold at FF
     - external delay of zero
     - +38.5 ps
     - +26.1 ps

Port timing
-----------

The specification gives each interface an external delay, which is the
node's share of the cycle in each direction. The external delays are
absolute, so they are the same in both grades, and the block's share of the
shorter 1.2 GHz cycle is 76 ps smaller on every ``clk`` interface. The
block's share is the period less 27 ps of setup uncertainty and the external
delay, and the worst path uses that share less its slack.

Port delays count from the mean clock arrival at the block's registers,
through the register nearest that mean (the reference pin), and not from the
clock pin. In the sign-off runs of run 20 that arrival is 250.1 ps at SS and
172.3 ps at FF for ``clk`` and 69.4 ps and 46.6 ps for ``hclk`` at 1.1 GHz,
and 248.5, 169.3, 75.8 and 52.7 ps at 1.2 GHz.

.. list-table:: Port paths of run 20 at 1.1 GHz (909 ps), func mode, setup at SS and hold at FF
   :header-rows: 1

   * - Interface
     - External delay
     - Block's share
     - Setup slack, in and out
     - Used, in and out
     - Hold slack, in and out
   * - import link (``clk``)
     - 410 ps
     - 472 ps
     - +52.7, +263.0 ps
     - 419, 209 ps
     - +16.7, +81.7 ps
   * - home-atom load (``clk``)
     - 365 ps
     - 517 ps
     - +153.7, +206.0 ps
     - 363, 311 ps
     - +17.7, +123.3 ps
   * - pair output (``clk``)
     - 455 ps
     - 427 ps
     - +149.9, +169.0 ps
     - 277, 258 ps
     - +23.0, +74.0 ps
   * - AHB-Lite (``hclk``)
     - 1,250 ps
     - 1,223 ps
     - +885.0, +1,015.5 ps
     - 338, 208 ps
     - +18.5, +59.8 ps

.. list-table:: Port paths of run 20 at 1.2 GHz (833 ps), func mode, setup at SS and hold at FF
   :header-rows: 1

   * - Interface
     - External delay
     - Block's share
     - Setup slack, in and out
     - Used, in and out
     - Hold slack, in and out
   * - import link (``clk``)
     - 410 ps
     - 396 ps
     - +39.5, +248.5 ps
     - 356, 147 ps
     - +19.4, +62.8 ps
   * - home-atom load (``clk``)
     - 365 ps
     - 441 ps
     - +128.0, +131.1 ps
     - 313, 310 ps
     - +25.8, +134.7 ps
   * - pair output (``clk``)
     - 455 ps
     - 351 ps
     - +63.7, +208.1 ps
     - 287, 143 ps
     - +23.0, +43.2 ps
   * - AHB-Lite (``hclk``)
     - 1,250 ps
     - 1,223 ps
     - +896.2, +1,050.1 ps
     - 327, 173 ps
     - +14.1, +53.6 ps

The figures come from each grade's sign-off run, from the slack of every
endpoint that its timer lists for the ``func`` mode at SS and FF
(``timing/func/SS/sta.tsv`` and ``timing/func/FF/sta.tsv`` in
``build/signoff/<level>/``). An output's figure is that of its port. An
input's figure is the worst endpoint whose worst path starts at one of the
interface's inputs, so an input path that is not the worst at its endpoint
does not show, and an input figure can read a little high. The worst input
paths at SS are ``imp_last`` into the ingest's occupancy and buffer gates,
``home_valid`` into ``home_ready``, ``pair_credit`` into the credit count
and ``ahb_hsel`` into the slave's request registers, at both grades. The
hand-off load of the same layouts, with the flow's extraction and its own
reference registers, agrees within a few picoseconds: its worst port path
sets up by +50.0 and +38.2 ps at WC and holds by +15.5 and +14.6 ps at BC.
Release 1.1's table came from an OpenSTA session of ours on run 16 and is
replaced. In both timers the inputs are driven by a BUFx4 (LVT) and the
outputs loaded with 10 fF.

Hold is checked against an external delay of zero, counted from the same
reference. The node's inputs may therefore change at that clock edge, and
the outputs change no earlier than the hold slack after it. At 1.2 GHz the
worst hold path of the whole block is an AHB-Lite input
(``ahb_hwdata[0]``, +14.1 ps).

Power
-----

The macro has one supply, with ``VDD`` and ``VSS`` pins on M9 only. They are
the top straps of the block's own mesh, 1.6 um wide, 10.8 um apart for each
net, and run north to south over the core from y = 2.151 to 130.149 um. The
centres lie at x = 4.16 + 10.8 k um for ``VSS`` (k = 0 to 19) and at
x = 7.36 + 10.8 k um for ``VDD`` (k = 0 to 18). The node grid lands its M9
straps on them, one over each pin strap of the same net. The straps are not
symmetric about the middle, which is one more reason not to mirror a copy.
The mesh and the pins are the same in both grades.

The mesh below the pins, all over the core:

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch per net
     - Direction
   * - M9
     - 1.6 um
     - 10.8 um
     - north-south, the pins
   * - M8
     - 1.6 um
     - 10.8 um
     - east-west
   * - M7
     - 0.544 um
     - 10.8 um
     - north-south
   * - M6
     - 0.288 um
     - 10.8 um
     - east-west
   * - M5
     - 0.12 um
     - 5.4 um
     - north-south
   * - M1 and M2
     - 0.018 um
     - every row
     - east-west rails

Over the memories the core's M5 to M7 straps give way to straps of their own
at a finer pitch (1.08 um on M5, 2.7 um on M6 and M7), joined to the core's
M8.

The sign-off run of each grade measured the static drop at TT with ideal
supplies on the 19 ``VDD`` and 20 ``VSS`` pin straps, and the activity of
the workload run (``test=workload``) at the grade's period. The requirement
allows 2% of the supply on each rail, 14 mV at 0.7 V, and that share covers
the block and the node grid together, since their drops add. The node
therefore gets what the block leaves. A node that may take either grade
into the slot should budget its grid for the 1.2 GHz grade's drop.

The power that the drop is computed from has two parts. The block's own is
what the cells' and the memories' typical Liberty views draw on the
workload. The sign-off check adds 3 mW for each memory on top of that, the
figure that the requirement takes for an active SRAM macro, 21.0 mW in all.
Each memory takes its clock only in a cycle in which it is accessed, so the
home banks and the pair queue draw about 0.5 mW or less each on the
workload, and each shell bank 2.4 mW at 1.1 GHz and 2.7 mW at 1.2 GHz.

.. list-table:: Static IR drop and power of run 20, TT, estimates
   :header-rows: 1

   * - Figure
     - 1.1 GHz, block
     - 1.1 GHz, left to the node
     - 1.2 GHz, block
     - 1.2 GHz, left to the node
   * - drop on VDD
     - 1.19% (8.36 mV)
     - 0.81% (5.6 mV)
     - 1.50% (10.47 mV)
     - 0.50% (3.5 mV)
   * - drop on VSS
     - 1.08% (7.56 mV)
     - 0.92% (6.4 mV)
     - 1.48% (10.4 mV)
     - 0.52% (3.6 mV)
   * - power on the workload, the block's own
     - 33.33 mW, 10.67 mW of it in the memories
     -
     - 36.81 mW, 11.64 mW of it in the memories
     -
   * - power on the workload, with the 3 mW per memory that sign-off adds
     - 54.33 mW
     -
     - 57.81 mW
     -

The drop and the sign-off power come from the sign-off runs' ``ir`` and
``power`` checks, and the block's own power and its memories' share from
``scripts/power_breakdown.py`` on the same runs' instance power. The worst
point of both rails lies at the pointer loop's leaf clock buffer
(``clkbuf_pointer_loop``), at x = 53.78 um and y = 74.8 to 75.6 um, in both
grades. On the workload twelve copies draw about 400 mW of their own at
1.1 GHz, or 652 mW with the sign-off addition, 0.57 to 0.93 A at 0.7 V, and
442 mW or 694 mW, 0.63 to 0.99 A, at 1.2 GHz. The power and the drop rest
on the memories' typical-only view, so both are estimates.

Scan
----

The ``shift`` mode runs both clocks at 100 MHz on their own pins, with
``scan_en`` high, in both grades. ``scan_en`` is active high, enables every
clock gate, and is held low in the ``func`` mode, where the scan inputs are
ignored. Every flop is on one of eight chains, and no chain mixes clocks.
The chains have the same lengths and pins in both grades.

.. list-table:: Chains of run 20, both grades
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - ``scan_in`` at x (um)
     - ``scan_out`` at x (um)
   * - 0
     - ``clk``
     - 2,243
     - 14.988
     - 18.924
   * - 1
     - ``clk``
     - 2,243
     - 44.652
     - 48.588
   * - 2
     - ``clk``
     - 2,243
     - 74.220
     - 78.060
   * - 3
     - ``clk``
     - 2,243
     - 103.884
     - 107.052
   * - 4
     - ``clk``
     - 2,243
     - 133.548
     - 136.140
   * - 5
     - ``clk``
     - 2,243
     - 163.116
     - 163.308
   * - 6
     - ``clk``
     - 2,238
     - 192.876
     - 192.780
   * - 7
     - ``hclk``
     - 80
     - 1.068
     - 136.044

All pins are on the north edge, with ``scan_en`` at x = 80.268 um. Chains 0 to
6 each take a band of the ``clk`` flops, in the order of their clock leaves
from west to east, and have their pins above it. A chain inverts at every
flop, since each flop's QN feeds the next flop's SI, so a flop holds its
predecessor's bit inverted. Chains 0 to 5 have an odd number of flops, so a
bit leaves ``scan_out[k]`` inverted from what entered ``scan_in[k]``, and
chains 6 and 7 have an even number and pass it unchanged. The project's scan
shift simulation of run 20's netlist of each grade passed 200 bits through
each chain with that polarity, and saw every memory clock pin take every
``clk`` edge while shifting. A full load of the longest chains takes 2,243
cycles, 22.4 us at 100 MHz.

In release 1.5 chain 1 holds 2,244 flops at both grades, since ECO 2's flag
flop, a taken spare, joined it beside the register block. Its QN drives the
SI of the flop that followed the link it cut, so chain 1 has an even number
of flops and passes a bit unchanged from ``scan_in[1]`` to ``scan_out[1]``,
where it inverted in release 1.4. The own check ``scan_shift`` passed 200
bits through every chain of both ECO layouts with that polarity in run 31.
A full load now takes 2,244 cycles. The other chains, the pins and
``scan_en`` are as above.

Known limits
------------

- The memories have a typical Liberty view only, which stands in at SS and
  FF with a 10% derate. The block's own power figures take the memories'
  power from that view, which charges the same clock energy on every edge,
  selected or not, and the sign-off figures add 3 mW for each memory on top.
  Every timing figure through a memory, the power and the IR drop are
  therefore estimates.
- The memories sit up to one M4 track below the row grid, so that their M4
  pins fall on the tracks (*Gyor-IPU specification*, section Floorplan). A
  node check that expects every macro on the row grid will flag the seven
  memories of each copy.
- The kit has no layout for the memories, so their cells in the GDS are
  empty. Node DRC, LVS and density checks see nothing inside them, and the
  block's own DRC and LVS did not look inside them either.
- The block's DRC ran the kit's deck on 62 of the die's 308 windows, as the
  sign-off command draws them, and its LVS traced metal to the cells' pins
  with no device extraction, since the kit has no LVS deck. The node's checks
  of the whole layout are the first to cover the rest.
- The bridge's guard against repeating an old write after a fabric reset
  rests on ``hresetn`` staying low for at least two ``hclk`` cycles, which
  the testbench cannot violate in a meaningful way. The node must keep to
  that rule.
- The interface note fixes ``clk`` at 1.1 GHz, or 1.2 GHz in the faster
  grade. One bench mutant (the hold of ``release_pending`` in the bridge)
  survives because it differs only with ``clk`` below about 600 MHz or above
  about 2.2 GHz, or with ``clk`` stopped during a fabric reset, and no bench
  run tests those. The node must run ``clk`` at its grade's frequency
  through both resets in the ``func`` mode.
- An access that the compute domain completes as ``rst_n`` falls may end
  OKAY, although the reset then clears its effect. Software that resets the
  compute domain must not count on a write made just before.
