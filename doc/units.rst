Unit interfaces
===============

The units of ``gyor_ipu`` meet at the signals below. All are in the ``clk``
domain unless marked, and ``rst`` is the synchronized compute reset, active
high, from ``ipu_reset_sync``. Widths follow ``ipu_pkg``. Packed arrays
``[31:0][W-1:0]`` carry one field of every source-box entry.

Registers to the other units
----------------------------

``ipu_regs`` holds the configuration, the source-box table, the counters and
the timestep phase.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From
     - To
     - Meaning
   * - ``access_valid``
     - 1
     - bridge
     - regs
     - one-cycle request for an access
   * - ``access_write``, ``access_addr``, ``access_size``, ``access_wdata``
     - 1, 12, 3, 32
     - bridge
     - regs
     - the access, valid with ``access_valid``
   * - ``access_done``
     - 1
     - regs
     - bridge
     - one cycle, the cycle after ``access_valid``
   * - ``access_error``, ``access_rdata``
     - 1, 32
     - regs
     - bridge
     - response, valid with ``access_done``
   * - ``step_start``
     - 1
     - regs
     - ingest, home store, sweep, compaction, pair output
     - one-cycle pulse when START opens a timestep
   * - ``phase``
     - 2
     - regs
     - all
     - 0 idle, 1 load, 2 sweep, 3 drain
   * - ``sweep_start``
     - 1
     - regs
     - sweep
     - one-cycle pulse on the change from load to sweep
   * - ``cutoff``, ``node_id``, ``home_count``
     - 12, 8, 10
     - regs
     - sweep, home store
     - configuration
   * - ``box_enable``
     - [31:0]
     - regs
     - ingest, sweep
     - entry enables
   * - ``box_offset``
     - [31:0][5:0]
     - regs
     - ingest, sweep
     - offsets z, y, x in bits 5:4, 3:2, 1:0
   * - ``box_node``
     - [31:0][7:0]
     - regs
     - sweep
     - entry node IDs
   * - ``box_base``, ``box_count``
     - [31:0][9:0], [31:0][10:0]
     - regs
     - sweep
     - first slot and record count
   * - ``box_first_key``, ``box_last_key``
     - [31:0][13:0] each
     - regs
     - sweep
     - keys of the first and last written record
   * - ``box_order``
     - [31:0]
     - regs
     - sweep
     - ORDER flags

Ingest
------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - To
     - Meaning
   * - ``shell_write``
     - [3:0]
     - shell store
     - write enable of each bank
   * - ``shell_write_addr``
     - [3:0][7:0]
     - shell store
     - word address of each bank
   * - ``shell_write_data``
     - [3:0][63:0]
     - shell store
     - converted record for each bank
   * - ``fill_valid``
     - 1
     - regs
     - write the fill fields of entry ``fill_box``
   * - ``fill_box``
     - 5
     - regs
     - entry number
   * - ``fill_base``, ``fill_count``
     - 10, 11
     - regs
     - BASE and COUNT to store
   * - ``fill_first_key``, ``fill_last_key``
     - 14, 14
     - regs
     - FIRST_KEY and LAST_KEY to store
   * - ``fill_order``
     - 1
     - regs
     - ORDER to store
   * - ``repeat_valid``, ``repeat_box``
     - 1, 5
     - regs
     - set REPEAT of that entry and ERRORS.BOX_REPEAT
   * - ``error_order``, ``error_overflow``, ``error_disabled``
     - 1 each
     - regs
     - set the ERRORS bit
   * - ``import_done``
     - 1
     - regs
     - level: the ``imp_last`` beat has been taken in this timestep
   * - ``slots_used``
     - 11
     - regs
     - shell write pointer

The ingest takes a buffered beat only while ``phase`` is 1 and
``import_done`` is low. ``step_start`` clears its pointer, its box history and
``import_done``.

Home store, sweep, compaction and pair output
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From
     - To
     - Meaning
   * - ``home_done``
     - 1
     - home store
     - regs
     - level: set once ``home_count`` atoms are loaded, held until the next START
   * - ``tests_valid``, ``tests_count``
     - 1, 6
     - sweep
     - regs
     - add ``tests_count`` to TESTS_ISSUED
   * - ``sweep_done``
     - 1
     - compaction
     - regs
     - one-cycle pulse: the last word of the timestep is in the pair queue
   * - ``pairs_sent_valid``, ``pairs_sent_count``
     - 1, 2
     - pair output
     - regs
     - a word left, with this many valid pairs
   * - ``last_sent``
     - 1
     - pair output
     - regs
     - one-cycle pulse: the word with the last flag left

The AHB-Lite slave and the bridge
---------------------------------

``ipu_ahb_slave`` runs on ``hclk`` with ``hresetn`` and holds the bus side.
``ipu_reg_bridge`` holds both halves of the handshake and every
synchronizer between the domains.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Meaning
   * - ``req_toggle``
     - slave
     - bridge
     - toggles once for each access to perform
   * - ``req_write``, ``req_addr``, ``req_size``, ``req_wdata``
     - slave
     - bridge
     - held stable from the toggle until the acknowledge
   * - ``ack_toggle``
     - bridge
     - slave
     - the compute half's acknowledge, synchronized to ``hclk``
   * - ``ack_error``, ``ack_rdata``
     - bridge
     - slave
     - held stable from the acknowledge until the next request
   * - ``compute_in_reset``
     - bridge
     - slave
     - the compute reset, synchronized to ``hclk``
   * - ``bridge_ready``
     - bridge
     - slave
     - synchronized to ``hclk``: the compute half is out of reset and has
       seen ``hresetn`` released

Sweep to array
--------------

The sweep drives the stream into row 0 from registers (edge 3 of the
pipeline) and writes the rows' preload registers. Rows forward the stream
east one row per cycle.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``stream_valid``
     - 1
     - a stream word enters row 0 in this cycle
   * - ``stream_lane_valid``
     - [3:0]
     - lanes that carry an atom, after every mask
   * - ``stream_atom``
     - [3:0][63:0]
     - the stored records of the four lanes, in slot order
   * - ``stream_box``, ``stream_offset``
     - 5, 6
     - the word's source box and its offsets (z, y, x in bits 5:4, 3:2, 1:0)
   * - ``stream_tie_ours``
     - 1
     - NODE_ID is lower than the box's node ID, so a tie is ours
   * - ``stream_group_marker``
     - 1
     - first word of a new group. Each row swaps in its preloaded atom as the
       marker reaches it
   * - ``stream_group``
     - 7
     - group number of the word
   * - ``stream_last``
     - 1
     - last word of the sweep. It may carry no atom
   * - ``preload_valid``
     - 1
     - write the preload register of row ``preload_row``
   * - ``preload_row``
     - 4
     - row number
   * - ``preload_present``
     - 1
     - the row has an atom in the next group
   * - ``preload_atom``
     - 39
     - the atom's coordinates

A row's preload register is written only after the previous marker has
passed that row, and every row of a group is preloaded before the group's
marker enters row 0.

Hit credits
-----------

The array never stalls, so every word that the sweep issues must find room
in the hit FIFO. The sweep holds a credit counter that starts at the FIFO's
depth. It takes a credit for every read that it issues and gives one back for
every read that it squashes. The compaction returns a credit, on
``hit_credit_return`` (2 bits, a count of 0 to 2 per cycle), for every word
that leaves the array without a hit and for every FIFO entry that it frees.
The sweep issues only while it holds a credit, so free entries always exceed
the reads in flight.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From
     - To
   * - ``hit_credit_return``
     - 2
     - compaction
     - sweep
   * - ``hit_fifo_depth``
     - parameter
     - compaction
     - sweep (as the counter's start value)
