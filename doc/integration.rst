Gyor-IPU integration notes
==========================

``gyor_ipu`` is a flat ASAP7 hard macro of 211.68 x 132.30 um that holds
seven SRAM macros and 55,569 placed cells besides taps and fill. The node
places twelve copies on its spine, one for each slab of the home box. The
ports, registers and protocols are specified in the interface note
(*Gyor-IPU interface*). This note gives what the node top needs to place,
connect, clock, time and power the macro.

Unless a figure names another run, it comes from run 09, whose routed layout
is the one in the final stage of the flow and whose whole sign-off run gave
SIGNOFF PASS. Run 09 clocks the memories from the third stage of the tree
and stitches the scan chains again leaf by leaf after the tree is built.
Run 10, the release run from a clean checkout, rebuilt the same layout byte
for byte and gave the same figures.

Hand-off
--------

``make handoff`` writes the views from the routed database of the final
stage into ``build/handoff/``. ``FINAL_DIR`` and ``HANDOFF_DIR`` name other
folders, for example a copy of that database, and the stage then keeps its
stamp and logs beside the copy and runs none of the flow's stages.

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
   * - notes, with what the load read and the timer's figures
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
- The model leaves out exceptions given with ``-to``. Its arcs from
  ``hresetn`` to ``clk`` registers are plain setup and hold checks, where
  the SDC bounds that crossing with ``set_max_delay``, so the model is
  tighter there than sign-off.

The SDC files stand alone and source nothing. Each one is written from a
session that read the routed database, its SPEF and the sign-off SDC of the
mode. The common constraints are inlined with their comments, the clocks
are propagated, and every port delay counts from a named register clock
pin (``-reference_pin``), the register nearest the mean clock arrival at
WC, BC and TC. The clocks file gives that mean, and the early and late
arrival at the reference pin, for each clock and corner. A top that times
the macro by its Liberty adds these arrivals to its port delays.

The memories have a typical Liberty only, which stands in at every corner
with a 10% derate. Every timing figure of the views therefore rests on it
and is an estimate, and so is every figure in the next section.

Loading the views
-----------------

``make handoff`` then loads each view once as the node top would, with no
sign-off helper in any session. A step fails on an error or a warning of its
tool (the kit Liberty's own warnings aside), an unread file, a missing view
or a missing section, and the stage fails with it.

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

On run 09's routed database ``make handoff`` gave these figures in ps
(estimates), as ``README.txt`` beside the views records them:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean ``clk`` arrival
     - Netlist setup, hold
     - Netlist port paths, setup, hold
     - Wrapper setup, hold
   * - WC
     - 234.7
     - +33.3, +36.4
     - +84.8, +47.7
     - +84.3, +47.0
   * - BC
     - 161.1
     - +249.6, +13.5
     - +249.6, +15.0
     - +249.5, +14.7
   * - TC
     - 186.4
     - +194.9, +23.6
     - +194.9, +25.4
     - +194.6, +24.8

The netlist figures come from the flow's own extraction in the hand-off SPEF,
so they differ by a few picoseconds from the sign-off run's.

The ``shift`` SDC leaves ``scan_en`` free, although scan shift holds it
high. The sign-off SDC holds it at 1, which keeps every clock gate open, and
OpenSTA then passes only the falling clock edge through the kit's ICG cells,
so a plain OpenSTA session would leave every register behind a gate
untimed. With ``scan_en`` free the gates stay clock gates, every register is
timed, and the functional paths are timed at the 10 ns shift period as well.
The load fails on any untimed endpoint, and the count is zero in both modes.

Note that ``scan_en`` is then timed itself, from its ``clk`` budget of
4,000 ps. The SE pins of the 80 ``hclk`` flops of chain 7 fall under the
909 ps bound between the clocks and miss it by 3.9 ns at WC, and one SE pin
next to the port buffer misses hold by 27.1 ps at BC. The other paths of the
mode meet setup and hold at every corner.

The memories' layout was not read, since their GDS cells are empty, and
neither was any memory timing at SS or FF.

Placement
---------

The outline is 211.68 x 132.30 um (28,005.3 um2), with its long side
east-west and its origin at the southwest corner. The core, where the cells
and the memories sit, lies 2.16 um (eight rows) inside the die on every side.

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
edges and x on the north and south edges. We read them from the routed DEF
of run 09.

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
spacing, over 178 um to the root buffer at the centroid of all sinks
(109.2, 77.8 um). The tree under it is built of BUFx12f, BUFx16f and BUFx24
(SLVT), and every clock gate drives its own leaf cluster. ``hclk`` enters
on M5 at the north edge, 41.196 um from the west corner.

The memories join the tree after it is built. Each of their eight clock pins
(the pair queue has a write and a read clock) gets a BUFx12f of its own
beside the macro, hung on the branch of the nearest leaf at the third stage
below the clock root, so the memories are clocked ahead of the flops. That
is on purpose, because a memory clocked at the flops' depth needs three or
four hold buffers on each of its inputs for its 50 ps hold time. The whole
spread, memory clock pins included, stays within the skew below.

.. list-table:: Compute clock of run 09, routed, with extracted wires
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - insertion delay, ``clk`` pin to the latest sink
     - 272.3 ps
     - 188.1 ps
     - 350 ps
   * - skew over all 15,700 sinks, the memory clock pins included
     - 71.5 ps
     - 47.3 ps
     - 80 ps
   * - trunk, ``clk`` pin to the root buffer's input
     - 52 ps
     - 41 ps
     -
   * - memory clock pins
     - 201 to 236 ps
     - 141 to 164 ps
     -
   * - flop clock pins
     - 235 to 272 ps
     - 159 to 188 ps
     -
   * - ``hclk`` insertion delay and skew, over 80 sinks
     - 82.6 ps, 6.8 ps
     - 57.6 ps, 7.7 ps
     -

The insertion delay and the skew come from the project's own clock check,
run on the routed DEF with the flow's SPEF in OpenROAD. The trunk and the
arrivals of the memories and flops come from an OpenSTA session of ours on
the same files, rounded to whole picoseconds, since repeated sessions
differed by up to 2 ps at FF. The skew is the spread of late arrivals at one
corner. With the 5% OCV derates, from the earliest early arrival to the
latest late one, the spread is 98.2 ps at SS and 65.2 ps at FF. The
sign-off run's clocks check passed with a mean register latency of 237.5 ps
at SS, a skew of 34.0 ps as that check measures it, and every one of the 688
port registers of ``clk`` within 16.4 ps of the mean (the limit is 45.5 ps).

Resets
------

``rst_n`` and ``hresetn`` are active low. Either may be asserted alone, and
when both are, they may be released in either order, so the node needs no
sequence between them.

- ``rst_n`` may fall at any time. It must stay low for at least four ``clk``
  cycles with ``clk`` running. The compute domain enters reset within three
  ``clk`` edges and leaves it three edges after ``rst_n`` rises, behind a
  synchronizer. The pin has a 909 ps bound to the synchronizers, of which
  455 ps lie outside the block, and no hold check.
- ``hresetn`` must be low for at least two ``hclk`` cycles and is released
  on an ``hclk`` edge, as AHB-Lite requires, because the slave's bus-facing
  registers take it directly as a timed input with the AHB-Lite budget.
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

Port timing
-----------

The specification gives each interface an external delay, which is the
node's share of the cycle in each direction. Port delays count from the mean
clock arrival at the block's registers, through the register nearest that
mean (the reference pin), and not from the clock pin. In the sign-off run of
run 09 that arrival is 237.5 ps at SS and 163.5 ps at FF for ``clk``, and
71.6 ps and 47.7 ps for ``hclk``. The block's share is the period less 27 ps
of setup uncertainty and the external delay, and the worst path uses that
share less its slack.

.. list-table:: Port paths of run 09, func mode, setup at SS and hold at FF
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
     - +109.0, +259.8 ps
     - 363, 212 ps
     - +26.7, +80.5 ps
   * - home-atom load (``clk``)
     - 365 ps
     - 517 ps
     - +103.6, +172.9 ps
     - 413, 344 ps
     - +28.2, +135.3 ps
   * - pair output (``clk``)
     - 455 ps
     - 427 ps
     - +86.9, +183.6 ps
     - 340, 243 ps
     - +34.3, +68.7 ps
   * - AHB-Lite (``hclk``)
     - 1,250 ps
     - 1,223 ps
     - +891.1, +1,027.0 ps
     - 332, 196 ps
     - +15.6, +60.8 ps

The figures are the sign-off run's, from its timer and its own extraction,
with one exception. That run reports only the worst path of each endpoint,
so it names an input port only where the port's path is the worst into its
register. For the home-atom inputs at SS it gives +189.0 ps, because the
worst path into the ``home_ready`` register starts inside the block. The
+103.6 ps in the table (``home_valid`` into that register) comes from an
OpenSTA session of ours (OpenROAD 26Q2) on the routed DEF of run 09 with the
sign-off run's parasitics and the ``func`` constraints. Our session agrees
with the sign-off run on every other port path within 2 ps at SS and 5 ps at
FF, which is the difference between the two reference registers. In both
timers the inputs are driven by a BUFx4 (LVT) and the outputs loaded with
10 fF.

Hold is checked against an external delay of zero, counted from the same
reference. The node's inputs may therefore change at that clock edge, and
the outputs change no earlier than the hold slack after it. The reset pins
close as well. In the sign-off run ``rst_n`` meets its 909 ps bound with
354.2 ps to spare, and ``hresetn`` its 1,704 ps bound into the compute domain
with 235.3 ps, and holds by 37.9 ps at FF.

Power
-----

The macro has one supply, with ``VDD`` and ``VSS`` pins on M9 only. They are
the top straps of the block's own mesh, 1.6 um wide, 10.8 um apart for each
net, and run north to south over the core from y = 2.151 to 130.149 um. The
centres lie at x = 4.16 + 10.8 k um for ``VSS`` (k = 0 to 19) and at
x = 7.36 + 10.8 k um for ``VDD`` (k = 0 to 18). The node grid lands its M9
straps on them, one over each pin strap of the same net. The straps are not
symmetric about the middle, which is one more reason not to mirror a copy.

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

The sign-off run of run 09 measured the static drop at TT with ideal
supplies on the 19 ``VDD`` and 20 ``VSS`` pin straps, and the activity of the
workload run (``test=workload``). The memories' power comes from their
typical Liberty view alone, 45.7 mW for the seven, which is more than the
3 mW each that the requirement takes. The requirement allows 2% of the
supply on each rail, 14 mV at 0.7 V, and that share covers the block and the
node grid together, since their drops add. The node therefore gets what the
block leaves.

.. list-table:: Static IR drop and power of run 09, TT, estimates
   :header-rows: 1

   * - Figure
     - Block
     - Left to the node
   * - drop on VDD
     - 0.91% (6.38 mV)
     - 1.09% (7.6 mV)
   * - drop on VSS
     - 0.85% (5.96 mV)
     - 1.15% (8.0 mV)
   * - power on the workload
     - 69.4 mW, 45.7 mW of it in the memories
     -

The worst point of both rails lies at a clock leaf buffer near the west edge,
at (17.28, 79.1 um). On the workload twelve copies draw about 833 mW, or 1.19
A at 0.7 V. The power and the drop rest on the memories' typical-only view, so
both are estimates.

Scan
----

The ``shift`` mode runs both clocks at 100 MHz on their own pins, with
``scan_en`` high. ``scan_en`` is active high, enables every clock gate, and
is held low in the ``func`` mode, where the scan inputs are ignored. Every
flop is on one of eight chains, and no chain mixes clocks.

.. list-table:: Chains of run 09
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - ``scan_in`` at x (um)
     - ``scan_out`` at x (um)
   * - 0
     - ``clk``
     - 2,242
     - 14.988
     - 18.924
   * - 1
     - ``clk``
     - 2,242
     - 44.652
     - 48.588
   * - 2
     - ``clk``
     - 2,242
     - 74.220
     - 78.060
   * - 3
     - ``clk``
     - 2,242
     - 103.884
     - 107.052
   * - 4
     - ``clk``
     - 2,242
     - 133.548
     - 136.140
   * - 5
     - ``clk``
     - 2,242
     - 163.116
     - 163.308
   * - 6
     - ``clk``
     - 2,240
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
predecessor's bit inverted. Every chain has an even number of flops, so a bit
leaves ``scan_out[k]`` as it entered ``scan_in[k]``. The project's scan shift
simulation of run 09's netlist passed 200 bits through each chain with that
polarity. A full load of the longest chains takes 2,242 cycles, 22.4 us at 100
MHz.

Known limits
------------

- The memories have a typical Liberty view only, which stands in at SS and
  FF with a 10% derate, and their power comes from that view alone. Every
  timing figure through a memory, the power and the IR drop are therefore
  estimates.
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
- The interface note fixes ``clk`` at 1.1 GHz. One bench mutant (the hold
  of ``release_pending`` in the bridge) survives because it differs only
  with ``clk`` below about 600 MHz or above about 2.2 GHz, or with ``clk``
  stopped during a fabric reset, and no bench run tests those. The node must
  run ``clk`` at 1.1 GHz through both resets in the ``func`` mode.
- An access that the compute domain completes as ``rst_n`` falls may end
  OKAY, although the reset then clears its effect. Software that resets the
  compute domain must not count on a write made just before.
