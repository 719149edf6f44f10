Gyor-IPU integration notes
==========================

These notes are for the node-top owner who places twelve ``gyor_ipu``
macros on the node spine. The ports, registers and protocols are in the
interface note (*Gyor-IPU interface*); this note covers what the top level
must know to place, clock, power and time the macro.

Hand-off
--------

``make handoff`` writes the hand-off views into ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``gyor_ipu.gds``
   * - abstract
     - ``gyor_ipu.lef``
   * - timing, one file per corner (WC is SS, TC is TT, BC is FF)
     - ``gyor_ipu_WC.lib``, ``gyor_ipu_TC.lib``, ``gyor_ipu_BC.lib``
   * - final netlist
     - ``gyor_ipu.v``
   * - parasitics, one file per corner
     - ``gyor_ipu_WC.spef``, ``gyor_ipu_TC.spef``, ``gyor_ipu_BC.spef``
   * - constraints by mode
     - ``constraints/``

The timing views are written in one session per corner, so that the fast
view carries the fast clock-to-output times. They are built from the SDC
without its driving-cell lines. Every figure that passes through an SRAM
macro rests on the macros' typical-only Liberty with a 10% derate, and is an
estimate.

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
