Gyor-IPU integration notes
==========================

These notes are for the node-top owner who places twelve ``gyor_ipu``
macros on the node spine. The ports, registers and protocols are in the
interface note (*Gyor-IPU interface*); this note covers what the top level
must know to place, clock, power and time the macro.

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
       loads annotated, and in ``func`` a clean ``check_setup`` and slack
       within 2 ps of the sign-off SDC's in the writing session
   * - Liberty in a wrapper
     - OpenSTA
     - the macro as one cell with an ideal clock at its pins and the
       ``func`` port budgets plus the reference pin's arrival, port-path
       slack within 5 ps of the flat netlist's

We ran ``make handoff`` on a copy of run 06's routed database. The timer
gave these figures in ps (estimates):

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean ``clk`` arrival
     - Netlist setup, hold
     - Netlist port paths, setup, hold
     - Wrapper setup, hold
   * - WC
     - 237.7
     - +37.9, +37.6
     - +108.8, +47.5
     - +108.5, +46.8
   * - BC
     - 163.8
     - +258.3, +12.0
     - +258.3, +14.9
     - +258.2, +14.6
   * - TC
     - 189.3
     - +211.0, +24.1
     - +211.0, +25.3
     - +210.7, +24.6

In the ``shift`` mode ``scan_en`` holds every clock gate open, and OpenSTA
then passes only the falling edge through the kit's ICG cells. The
registers behind the gates, and port delays that count from one of them,
have no rising clock, so 21,297 endpoints stay untimed in a plain OpenSTA
session. The load checks that this is the cause of each one. Sign-off timed
them, and a top that times the shift mode needs a timer that does too.

The memories' layout was not read, since their GDS cells are empty, and
neither was any memory timing at SS or FF.

Placement and pins
------------------

The macro is a 1.6:1 rectangle with its long side east-west. Signals use M1
to M7, and M8 and M9 carry power only, so the top can route over the macro
on M8 and above and must keep M7 and below out of it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - import link (``imp_*``), with ``clk`` and ``rst_n`` at the southwest
       corner
   * - south
     - home-atom load (``home_*``)
   * - east
     - pair output (``pair_*``)
   * - north
     - AHB-Lite (``ahb_*``), ``hclk``, ``hresetn``, scan (``scan_*``)

The compute clock enters at the southwest corner, where the node spine and
the link adapter lie. The import link's partner should sit west of the
macro, and the force pipelines east of it.

Clocks and resets
-----------------

``clk`` runs at 1.1 GHz and ``hclk`` at 400 MHz, asynchronous to each other.
In the scan shift mode both run at 100 MHz on their own pins. The compute
clock's insertion delay inside the macro is budgeted at 350 ps at SS with a
skew of 80 ps, so that the twelve macros match their neighbours on the shared
spine. The measured figures are in the README's table, with the run that
gave them.

``rst_n`` is asynchronous at the pin and is synchronized inside. ``hresetn``
must be released on an ``hclk`` edge, as AHB-Lite requires, and ``clk`` must
run through both resets. Both ends of each credit link hold back credits
until 8 ``clk`` cycles after ``rst_n`` rises, so the link partners must be
reset with the compute spine.

Port timing
-----------

Each interface is timed against the external delays of the specification,
counted from the mean clock arrival at the macro's port registers:

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Delay in and out
   * - import link
     - ``clk``
     - 410 ps
   * - home-atom load
     - ``clk``
     - 365 ps
   * - pair output
     - ``clk``
     - 455 ps
   * - AHB-Lite
     - ``hclk``
     - 1.25 ns

Every output comes from a register, and every input goes straight into a
register's next-state logic. Ports are driven by a BUFx4 (LVT) and loaded
with 10 fF in the macro's own sign-off.

Power
-----

The block's power pins are on M9 (``VDD``, ``VSS``), over an M8 and M9 mesh
that feeds M5, M6 and M7 straps and the M1 rails. The static IR drop inside
the macro is measured from those pins at the typical corner with the
workload's activity and 3 mW for each active SRAM macro. The requirement
gives the block 2% per rail. The drop of the node grid up to the M9 pins adds
to the block's own, so the node must budget its share on top of the figure
in the README.
