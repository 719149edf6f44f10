Run 02: outline at 1.6:1 and the first routed database
======================================================

The die was 210.708 x 133.380 um (1.580), because the floorplan set the core
to 1.6 and added the margin. The requirement's outline is the die, so the
floorplan now picks the die height in rows, sets the width to exactly 1.6
times that on the site grid, and keeps the row count that brings the
netlist entering placement (scan flops in, no tree, repair buffers or taps)
nearest 53% of the core.

.. list-table::
   :header-rows: 1

   * - Outline
     - Die (um)
     - Core (um)
     - Die aspect
     - Utilization
   * - Before
     - 210.708 x 133.380
     - 206.388 x 129.060
     - 1.580
     - 52.98%
   * - After
     - 212.112 x 132.570
     - 207.792 x 128.250
     - 1.600
     - 52.97%

The core follows the netlist, so later syntheses move it by a row or two.
The floorplan check passed all eight checks on each placement.

Memory pins
-----------

The first detailed route stopped before routing (DRT-0073, no access point)
on every pin of the memories stacked at 44.28 um and of the pair queue. Their
pins are 24 nm M4 squares, one track wide, and those macros sat between M4
tracks because the floorplan snapped them to rows only. Each macro now moves
down by less than one M4 pitch until its pins lie on the tracks.

Aligning the pins to the M5 tracks as well, for vias onto the pins, routed the
memories but left 302 markers at the pair queue's pin edge (M4 shorts and end
of line against its own supply stripes, which start 24 nm inside the pins).
The pair queue's pins stand three M4 tracks apart, so vias onto them crowd
M5. With the macros kept on the site grid in x, its pins sit off the M5
tracks and are reached on M4 from the west, and the route closed with no
marker.

Memory clocks
-------------

The trial tree hung each memory clock pin on the nearest leaf buffer. Six of
the seven memories then sat behind clock gates of nearby registers, which
changes the function (a gated memory misses writes and reads). Each memory
clock pin (25 fF, as much as fifty flops) now gets a buffer of its own, fed
from the net above the nearest leaf of the ungated tree.

Result
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Overflow
     - Router markers
   * - Global route, after repair (estimate)
     - +23.4
     - +14.0
     - 0
     -
   * - Sign-off timing on the final DEF
     - +38.9
     - +10.3
     - 0
     - 0

Sign-off's electrical check failed on nine pins at SS whose slew was 328 ps
against 320 ps, all behind two rebuffer cells. The next run keeps a 10%
slew and load margin in the repair after global routing and in the ECO.

The stage reports after detailed routing and the ECO were taken without the
extracted wires (the extraction was not read back into the timer), so their
slack figures are not used here. The flow now writes and reads back the SPEF
for every corner.
