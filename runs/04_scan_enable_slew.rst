Run 04: slew on the scan enable tree
====================================

Sign-off's electrical check failed at SS in both modes on the first two
routed databases, with ten pins over the 320 ps slew limit::

    fail slew/func/SS: 10 pins over; worst rebuffer296/A 0.3404 ns (at most 0.32)

All of them sat in the buffer tree of scan_en, where an INVx1 drove nine
INVx4 (22 fF). The functional constraints hold scan_en at 0, so the flow's
timer saw a constant net with a nominal slew of 20 ps. Timing repair then
sized the tree's cells down, as they had no path to time, and no later slew
repair looked at them. Sign-off measures the slew on that net all the same.

Every slew and load repair now runs with the case analysis on scan_en
lifted, and runs again after each timing repair. The ECO stage counts slew
and load violations the same way before it decides whether to repair. Timing
repair still runs with the case analysis, as sign-off's functional mode does,
since with scan_en free the enable's 455 ps port budget would be timed against
the 909 ps functional period.

.. list-table::
   :header-rows: 1

   * - Database
     - Slew violations at SS
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - Before
     - 10 (340 ps)
     - +38.9
     - +10.3
   * - After
     - 0
     - +38.4
     - +11.6

Figures are sign-off's (slack, electrical and clocks only). The second run
also had the power grid's new M2 rails, with which global routing ended 25
tracks over the capacity left after a 25% adjustment (all with free tracks).
With a 20% adjustment it ends with no overflow.
The power grid's next revision gave each memory its own M5 to M7 straps, and
M6 over the shell banks then ended 4 tracks over at 20%. At 15% global
routing ends with no overflow, and detailed routing still closes with no
marker (setup +37.7 ps and hold +12.0 ps on the flow's extraction).
