Gyor-IPU integration notes
==========================

``gyor_ipu`` is a flat ASAP7 hard macro of 211.68 x 132.30 um that holds
seven SRAM macros and 55,569 placed cells besides taps and fill. The node
places twelve copies on its spine, one for each slab of the home box. The
ports, registers and protocols are specified in the interface note
(*Gyor-IPU interface*). This note gives what the node top needs to place,
connect, clock, time and power the macro.

Unless a figure names another run, it comes from run 16, the layout of
release 1.1, whose whole sign-off run gave SIGNOFF PASS. Run 17, the release
run from a clean checkout of commit 707deee, rebuilt the same layout byte for
byte. The pins stand where release 1.0 placed them.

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

On run 16's routed database ``make handoff`` gave these figures in ps
(estimates), as ``README.txt`` beside the views records them:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Mean ``clk`` arrival
     - Netlist setup, hold
     - Netlist port paths, setup, hold
     - Wrapper setup, hold
   * - func, WC
     - 257.3
     - +19.7, +35.3
     - +19.7, +54.0
     - +19.4, +53.5
   * - func, BC
     - 176.5
     - +222.5, +15.2
     - +222.5, +17.5
     - +222.2, +17.2
   * - func, TC
     - 204.3
     - +154.3, +22.2
     - +154.3, +29.3
     - +154.0, +28.9
   * - shift, WC
     - 257.3
     - +230.7, +35.3
     - +230.7, +54.0
     -
   * - shift, BC
     - 176.5
     - +328.7, +15.2
     - +328.7, +17.5
     -
   * - shift, TC
     - 204.3
     - +296.2, +22.2
     - +296.2, +29.3
     -

The netlist figures come from the flow's own extraction in the hand-off SPEF,
so they differ by a few picoseconds from the sign-off run's.

The ``shift`` SDC leaves ``scan_en`` free, although scan shift holds it
high. The sign-off SDC holds it at 1, which keeps every clock gate open, and
OpenSTA then passes only the falling clock edge through the kit's ICG cells,
so a plain OpenSTA session would leave every register behind a gate
untimed. With ``scan_en`` free the gates stay clock gates, every register is
timed, and the functional paths are timed at the 10 ns shift period as well.
The load fails on any untimed endpoint, and the count is zero in both modes.

``scan_en`` is then timed itself. It reaches the scan flops of both clocks,
so the hand-off SDC gives it the fabric inputs' budget against ``hclk`` as
well as its budget against ``clk``, and holds each budget to its own clock's
flops. Both budgets have a minimum delay of 0, so the node may change
``scan_en`` at the clock edge. The ECO repairs hold on ``scan_en``'s paths
to the ``clk`` flops when they miss it, as they did by 47.4 ps before the
ECO of run 16, and the worst hold of the ``shift`` mode is then +15.2 ps at
BC, the same as the functional mode's. The paths to the ``hclk`` flops are
not repaired, and on an earlier layout (run 15) one held by only 1.3 ps. The
sign-off run holds ``scan_en`` constant in both modes and does not time it.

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
of run 09, and they are frozen there: the floorplan places every signal pin
from a table written from release 1.0's floorplan (``flow/pin_places.txt``),
and the floorplan check compares each layout with it.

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
spacing, over 177 um to the root buffer at the centroid of all sinks
(108.7, 77.4 um). The tree under it is built of BUFx12f, BUFx16f and BUFx24
(SLVT), and every clock gate drives its own leaf cluster. ``hclk`` enters
on M5 at the north edge, 41.196 um from the west corner.

Each of the memories' eight clock pins (the pair queue has a write and a
read clock) is driven by a clock gate of its own beside the macro, an SLVT
ICGx8DC enabled by the access, so a memory takes a clock edge only in a
cycle in which it is read or written. ``scan_en`` opens these gates as it
opens every other. The gates join the tree after it is built, each hung on
the net of its nearest leaf's branch that clocks it nearest 60 ps ahead of the
latest flop at SS, so the memories are clocked ahead of the flops. That is on purpose, because a
memory clocked at the flops' depth needs three or four hold buffers on each
of its inputs for its 50 ps hold time. The whole spread, memory clock pins
included, stays within the skew below.

.. list-table:: Compute clock of run 16, routed, with extracted wires
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - insertion delay, ``clk`` pin to the latest sink
     - 300.8 ps
     - 211.3 ps
     - 350 ps
   * - skew over all 15,700 sinks, the memory clock pins included
     - 73.7 ps
     - 54.1 ps
     - 80 ps
   * - trunk, ``clk`` pin to the root buffer's input
     - 53 ps
     - 42 ps
     -
   * - memory clock pins
     - 231 to 260 ps
     - 161 to 190 ps
     -
   * - flop clock pins
     - 266 to 306 ps
     - 178 to 216 ps
     -
   * - ``hclk`` insertion delay and skew, over 80 sinks
     - 89.8 ps, 0.8 ps
     - 60.0 ps, 2.6 ps
     -

The insertion delay and the skew come from the project's own clock check,
run on the routed DEF with the flow's SPEF in OpenROAD. The trunk and the
arrivals of the memories and flops come from an OpenSTA session of ours on
the same files, rounded to whole picoseconds, since repeated sessions
differed by up to 2 ps at FF. The skew is the spread of late arrivals at one
corner. With the 5% OCV derates, from the earliest early arrival to the
latest late one, the spread is 107.3 ps at SS and 76.9 ps at FF. The
sign-off run's clocks check passed with a mean register latency of 261.3 ps
at SS, a skew of 35.3 ps as that check measures it, and every one of the 688
port registers of ``clk`` within 19.2 ps of the mean (the limit is 45.5 ps).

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
run 16 that arrival is 261.3 ps at SS and 179.7 ps at FF for ``clk``, and
83.9 ps and 54.4 ps for ``hclk``. The block's share is the period less 27 ps
of setup uncertainty and the external delay, and the worst path uses that
share less its slack.

.. list-table:: Port paths of run 16, func mode, setup at SS and hold at FF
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
     - +41.5, +281.7 ps
     - 431, 190 ps
     - +51.1, +61.2 ps
   * - home-atom load (``clk``)
     - 365 ps
     - 517 ps
     - +48.1, +188.3 ps
     - 469, 329 ps
     - +37.2, +133.7 ps
   * - pair output (``clk``)
     - 455 ps
     - 427 ps
     - +18.3, +215.2 ps
     - 409, 212 ps
     - +51.7, +59.1 ps
   * - AHB-Lite (``hclk``)
     - 1,250 ps
     - 1,223 ps
     - +856.0, +1,019.0 ps
     - 367, 204 ps
     - +18.8, +60.4 ps

The figures come from an OpenSTA session of ours (OpenROAD 26Q2) on the
routed DEF of run 16 with the sign-off run's parasitics and the ``func``
constraints, which reports the worst path from each interface's inputs and to
its outputs. Its reference register for ``clk`` differs from the sign-off
run's, so its slacks differ from that run's by a few picoseconds: the
sign-off run's worst setup path, +21.2 ps, is the same ``pair_credit`` path
as the +18.3 ps here. In both timers the inputs are driven by a BUFx4 (LVT)
and the outputs loaded with 10 fF.

Hold is checked against an external delay of zero, counted from the same
reference. The node's inputs may therefore change at that clock edge, and
the outputs change no earlier than the hold slack after it. The reset pins
close as well. In the sign-off run ``rst_n`` meets its 909 ps bound with
359.6 ps to spare, and ``hresetn`` its 1,704 ps bound into the compute domain
with 231.4 ps, and holds by 31.8 ps at FF in our session.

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

The sign-off run of run 16 measured the static drop at TT with ideal
supplies on the 19 ``VDD`` and 20 ``VSS`` pin straps, and the activity of the
workload run (``test=workload``). The requirement allows 2% of the supply on
each rail, 14 mV at 0.7 V, and that share covers the block and the node grid
together, since their drops add. The node therefore gets what the block
leaves.

The power that the drop is computed from has two parts. The block's own is
what the cells' and the memories' typical Liberty views draw on the workload,
33.41 mW, of which the seven memories take 10.67 mW. The sign-off check adds
3 mW for each memory on top of that, the figure that the requirement takes
for an active SRAM macro, so it reports 54.41 mW. Each memory takes its clock
only in a cycle in which it is accessed, so the home banks and the pair queue
draw under 0.5 mW each on the workload and each shell bank 2.4 mW.

.. list-table:: Static IR drop and power of run 16, TT, estimates
   :header-rows: 1

   * - Figure
     - Block
     - Left to the node
   * - drop on VDD
     - 1.04% (7.27 mV)
     - 0.96% (6.7 mV)
   * - drop on VSS
     - 1.01% (7.06 mV)
     - 0.99% (6.9 mV)
   * - power on the workload, the block's own
     - 33.41 mW, 10.67 mW of it in the memories
     -
   * - power on the workload, with the 3 mW per memory that sign-off adds
     - 54.41 mW
     -

The worst point of both rails lies at a clock buffer south of the shell
banks, at (53.57, 39.69 um). On the workload twelve copies draw about 401 mW
of their own, or 653 mW with the sign-off addition, 0.57 to 0.93 A at 0.7 V.
The power and the drop rest on the memories' typical-only view, so both are
estimates.

Scan
----

The ``shift`` mode runs both clocks at 100 MHz on their own pins, with
``scan_en`` high. ``scan_en`` is active high, enables every clock gate, and
is held low in the ``func`` mode, where the scan inputs are ignored. Every
flop is on one of eight chains, and no chain mixes clocks.

.. list-table:: Chains of run 16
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
shift simulation of run 16's netlist passed 200 bits through each chain with
that polarity, and saw every memory clock pin take every ``clk`` edge while
shifting. A full load of the longest chains takes 2,243 cycles, 22.4 us at
100 MHz.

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
- The interface note fixes ``clk`` at 1.1 GHz. One bench mutant (the hold
  of ``release_pending`` in the bridge) survives because it differs only
  with ``clk`` below about 600 MHz or above about 2.2 GHz, or with ``clk``
  stopped during a fabric reset, and no bench run tests those. The node must
  run ``clk`` at 1.1 GHz through both resets in the ``func`` mode.
- An access that the compute domain completes as ``rst_n`` falls may end
  OKAY, although the reset then clears its effect. Software that resets the
  compute domain must not count on a write made just before.
