Runs
====

Slack is in ps, setup at SS and hold at FF. Figures from sign-off's timing
are marked so. The others are the flow's own, on estimated wires before
detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC count
     - Cell area (um2)
   * - 01, ROWS 12
     - synthesis
     - -119
     -
     -
     -
     -
     - 12,691
   * - 02, trial tree
     - clock tree
     - +1.5
     - 0
     - -45.6
     -
     -
     - 10,088
   * - 02, 1.6:1 die, first route
     - GDS
     - +38.9 (sign-off)
     - 0
     - +10.3 (sign-off)
     - 0
     - 0
     - 10,756
