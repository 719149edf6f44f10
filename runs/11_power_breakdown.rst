Run 11: where the workload power goes in release 1.0
====================================================

We read the power of release 1.0 from the whole sign-off run of run 09, whose
layout run 10 rebuilt byte for byte. The sign-off power check annotates the
routed netlist with the switching activity of the bench's workload run
(``test=workload``, 12,379 ns, gate level) and reports each instance's power
at TT. ``scripts/power_breakdown.py`` reads that instance table, the activity
and the final netlist from the sign-off output folder and prints the tables
below. Synthesis flattens the logic, so a cell without a unit in its name is
counted to the unit of the named cells that its outputs reach first.

Sign-off reports 69.4 mW. Of that, 21.0 mW is the 3 mW for each of the seven
memories that the limits add for the IR drop requirement, on top of what the
memories' own views draw. The block's own power is 48.4 mW, 1.02 mW of it
leakage. Every memory figure rests on the macros' typical-only Liberty view
and is an estimate.

By kind
-------

.. list-table::
   :header-rows: 1

   * - Kind
     - mW
   * - memories
     - 24.69
   * - registers
     - 13.28
   * - clock tree
     - 6.29
   * - combinational
     - 4.02
   * - clock gates
     - 0.12
   * - total
     - 48.40

By unit
-------

.. list-table::
   :header-rows: 1

   * - Unit
     - Memories
     - Registers
     - Combinational
     - Clock gates
     - Total
   * - ``u_array``
     -
     - 9.28
     - 3.46
     - 0.05
     - 12.79
   * - ``u_shell_store``
     - 12.46
     -
     - 0.03
     -
     - 12.49
   * - clock tree
     -
     -
     -
     -
     - 6.29
   * - ``u_home_store``
     - 6.18
     - 0.04
     - 0.01
     -
     - 6.23
   * - ``u_pair_out``
     - 6.05
     - 0.13
     - 0.02
     -
     - 6.20
   * - ``u_sweep``
     -
     - 2.75
     - 0.33
     - 0.02
     - 3.09
   * - ``u_compact``
     -
     - 0.37
     - 0.13
     - 0.01
     - 0.51
   * - ``u_regs``
     -
     - 0.29
     - 0.02
     - 0.03
     - 0.33
   * - ``u_ingest``
     -
     - 0.29
     - 0.02
     -
     - 0.32
   * - ``u_reg_bridge`` and ``u_ahb_slave``
     -
     - 0.15
     -
     -
     - 0.15

By memory
---------

Every memory takes its clock on every edge. The enable share is the time
share during which the pin is high in the workload run, which equals the
share of clock cycles with an access.

.. list-table::
   :header-rows: 1

   * - Memory
     - mW
     - Enabled
     - Written
   * - ``u_shell_bank0`` to ``u_shell_bank3``
     - 3.11, 3.13, 3.10, 3.12
     - 76.9%
     - 1.7%
   * - ``u_home_bank0``, ``u_home_bank1``
     - 3.09 each
     - 3.8%
     - 1.9%
   * - ``u_pair_queue``
     - 6.05
     - write 5.7%, read 5.7%
     - 5.7%

The fakeram view charges 1.345 pJ on each rising and each falling clock edge,
whatever ``ce_in`` holds, and the register file charges both its clocks. So
the home banks spend 96% of their 6.2 mW and the pair queue about 94% of its
6.1 mW on edges in which they do nothing, and the shell banks about 23% of
theirs, in the import and drain phases.

Clock gates and registers
-------------------------

The 152 clock gates of release 1.0 are enabled for these shares of the
cycles:

.. list-table::
   :header-rows: 1

   * - Gates
     - Count
     - Enabled
   * - row stage registers, array output, sweep key and stream registers
     - 15
     - 75%
   * - compaction work registers
     - 1
     - 8.2%
   * - compaction queue write, home write, planner preload
     - 3
     - 3.8 to 5.7%
   * - ingest stage, banks and buffer entries, sweep issue and planner head
     - 11
     - 0.9 to 3.5%
   * - hit FIFO entries, planner rows and queue, row home and preload
     - 58
     - 0.3 to 1.3%
   * - source-box table entries (configuration and fill)
     - 64
     - 0.1 to 0.2%

Three quarters of the register power is the array's stream and stage-1
registers (7.8 mW), which load on 75% of the cycles, the sweep, and change
12% of their bits a cycle. About 1,500 registers run on the free clock and
change rarely: the planner's distance pipeline (0.9 mW), the array's copies of
the cutoff and sum limit (0.40 mW) and its hit alignment stages (0.35 mW).
The clock tree's 849 leaf buffers take 5.0 mW of its 6.3 mW, 2.1 mW inside
the buffers and 2.9 mW in the leaf nets and clock pins.

What follows
------------

The memories' idle edges are the largest share that does no work, about
14 mW on the typical view, so each memory gets a clock gate enabled by its
access. The free-running registers and the leaf buffers come next.
