Gyor-IPU interface
==================

This note gives everything that is seen at the ports and registers of
``gyor_ipu``, fully enough to verify the block from it. The reference model
(``model/ipu_model.py``) follows it bit for bit. Where two requests can meet
on one address or resource, the outcome is given, or the order is stated to
be free.

Ports
-----

All signals of the compute domain are sampled and driven on the rising edge
of ``clk``. The AHB-Lite signals are on ``hclk``. Every output comes from a
register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - west, southwest corner
     - compute clock, 1.1 GHz, or 1.2 GHz in the faster grade (100 MHz in
       scan shift)
   * - ``rst_n``
     - in
     - 1
     - async
     - west, southwest corner
     - compute reset, active low
   * - ``imp_valid``
     - in
     - 2
     - clk
     - west
     - bit k marks record k of the beat as valid
   * - ``imp_last``
     - in
     - 1
     - clk
     - west
     - last beat of the timestep's import
   * - ``imp_box``
     - in
     - 5
     - clk
     - west
     - source box of both records of the beat
   * - ``imp_data``
     - in
     - 128
     - clk
     - west
     - record 0 in bits 63:0, record 1 in bits 127:64
   * - ``imp_credit``
     - out
     - 1
     - clk
     - west
     - one credit returned per cycle high
   * - ``home_valid``
     - in
     - 1
     - clk
     - south
     - a home atom is offered
   * - ``home_data``
     - in
     - 39
     - clk
     - south
     - home atom: x in 12:0, y in 25:13, z in 38:26
   * - ``home_ready``
     - out
     - 1
     - clk
     - south
     - the block takes the offered atom in this cycle
   * - ``pair_valid``
     - out
     - 1
     - clk
     - east
     - a pair word is sent in this cycle
   * - ``pair_data``
     - out
     - 64
     - clk
     - east
     - the pair word
   * - ``pair_credit``
     - in
     - 1
     - clk
     - east
     - one credit received per cycle high
   * - ``hclk``
     - in
     - 1
     -
     - north
     - fabric clock, 400 MHz
   * - ``hresetn``
     - in
     - 1
     - hclk
     - north
     - fabric reset, active low, released on an ``hclk`` edge
   * - ``ahb_hsel`` ... ``ahb_hready``
     - in
     -
     - hclk
     - north
     - AHB-Lite slave inputs (``haddr`` 12 bits, ``hwdata`` 32 bits)
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - hclk
     - north
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     -
     - north
     - scan shift enable, also enables every clock gate
   * - ``scan_in``
     - in
     - 8
     -
     - north
     - chain inputs. Chains 0 to 6 are on ``clk``, chain 7 on ``hclk``
   * - ``scan_out``
     - out
     - 8
     -
     - north
     - chain outputs

The block has one parameter, ``ROWS`` (7 to 12), the number of home atoms
held in the comparator array.

Formats
-------

Coordinates are 13-bit two's complement numbers in units of 1/2048 of the box
edge. The home box spans 0 to 2047 on each axis.

.. list-table:: Shell record (64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 12:0
     - x
   * - 25:13
     - y
   * - 38:26
     - z
   * - 52:39
     - key, unsigned, the atom's Manhattan distance from our home box
   * - 63:53
     - index, unsigned, the atom's index at its sender

The sender gives coordinates in its own box frame. The ingest converts them
to ours by adding 2048 times the entry's offset on each axis, modulo 2^13.
Key and index are stored unchanged.

.. list-table:: Pair word (64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - pair 0 valid
   * - 9:1
     - pair 0 home index
   * - 20:10
     - pair 0 shell index (the record's index field)
   * - 25:21
     - pair 0 source box
   * - 26
     - pair 1 valid
   * - 35:27
     - pair 1 home index
   * - 46:36
     - pair 1 shell index
   * - 51:47
     - pair 1 source box
   * - 62:52
     - word sequence count, 0 for the first word of a timestep, modulo 2048
   * - 63
     - last word of the timestep

Every word but the last carries two valid pairs. The last word of a timestep
carries the one pair that is left over, in its pair 0, or no pair. A field of
an invalid pair is zero.

Pair rules
----------

The distance from a coordinate ``c`` to a box that spans ``lo`` to
``lo + 2047`` on one axis is ``max(0, lo - c, c - lo - 2047)``. The distance
``d(h, b)`` from home atom ``h`` to source box ``b`` is the sum over the
three axes, with ``lo`` equal to 2048 times the entry's offset. It is computed
exactly (15 bits are enough for any 13-bit coordinate).

For a home atom ``h`` and a shell atom ``s`` from box ``b``:

- The pair is ours when ``d(h, b) > key(s)``, or when ``d(h, b) = key(s)``
  and ``NODE_ID`` is lower than the entry's node ID. With equal node IDs a tie
  is not ours.
- The cutoff check passes when ``|dx|``, ``|dy|`` and ``|dz|`` are each at
  most ``rc`` and ``|dx| + |dy| + |dz|`` is at most
  ``rc + ceil(rc/2) + ceil(rc/4)``, where ``rc`` is the CUTOFF register and
  ``dx`` is ``x(h) - x(s)`` computed exactly.
- A hit is a pair that is ours and passes the cutoff check. Every hit is sent
  once, and nothing else is sent.

Pair order
----------

Home atom ``i`` is the ``i``-th atom loaded in the timestep, counting from 0.
Groups hold ``ROWS`` atoms each: group ``g`` is atoms ``g*ROWS`` to
``g*ROWS + ROWS - 1``, and row ``r`` holds atom ``g*ROWS + r``. The last group
may be partial. There are ``ceil(HOME_COUNT / ROWS)`` groups.

Hits leave in this order: by group, then by source box in ascending box
number, then by shell slot (the order in which the box's records were
written), then by row. This order does not depend on timing, stalls, credits
or early termination.

Tests issued
------------

A visit is the sweep of one box for one group. For each group in order, each
box in ascending number is visited when its entry is enabled, its count is not
zero, and either its first key is at most the visit's limit or its order flag
is set. The limit of a visit is the largest ``d(h, b)`` over the group's home
atoms.

A visit reads the box's slots four at a time, from its first slot. It ends
after the read that holds the box's last slot, unless the order flag is clear
and the last key exceeds the limit. It then ends after the read that holds the
first slot whose key exceeds the limit.

TESTS_ISSUED adds, for each read of a visit, the number of the box's slots in
the read times the number of home atoms in the group. Reads that the block
starts past the end of a visit and then squashes are not counted.

Import link
-----------

A beat is a cycle with ``imp_valid`` not zero or ``imp_last`` high. Each beat
uses one credit, and the sender never sends without one. The block has an
input buffer of four beats. After a compute reset it holds back credits for
8 cycles after ``rst_n`` rises and then returns four, one per cycle. The
first credit is high in the ninth ``clk`` cycle that begins after ``rst_n``
rises. The block then returns one credit for each beat that it takes out of
the buffer.

Beats are taken from the buffer only while a timestep is importing, that is
from the cycle after the START write until the beat with ``imp_last`` has been
taken. Beats that arrive earlier, or after ``imp_last``, wait in the buffer
and hold their credits.

A taken beat is handled as follows, records in the order 0 then 1.

- If the box's entry is not enabled, the records are dropped and
  ERRORS.BOX_DISABLED is set.
- If the box has already had beats in this timestep and another box has had
  beats since, the records are dropped, ERRORS.BOX_REPEAT is set and the
  entry's REPEAT flag is set.
- Otherwise each valid record is written to the next free slot. The first
  written record of a box sets the entry's BASE and FIRST_KEY, and every
  written record sets LAST_KEY and adds one to COUNT.
- A record whose key is lower than the key of the box's previous written
  record sets the entry's ORDER flag and ERRORS.KEY_ORDER.
- A record that finds all 1,024 slots used is dropped and not counted, and
  ERRORS.SHELL_OVERFLOW is set. Credits are still returned.
- ``imp_last`` ends the import, also on a beat whose records are dropped.

A record beyond slot 1,023 is dropped after the enable and repeat checks and
before the key order check, so it changes no fill field. Only a beat that
passes the enable and repeat checks and carries a valid record counts as a
beat of its box for the repeat rule. A beat of a disabled entry, a dropped
repeated beat or a beat that only carries ``imp_last`` does not end the run
of the box being received.

Home-atom load
--------------

``home_ready`` is high from the cycle after the START write until HOME_COUNT
atoms have been taken, and low otherwise, in reset too. An atom is taken in
each cycle with ``home_valid`` and ``home_ready`` both high. Home coordinates
must lie in 0 to 2047. Outside that range the rules above still hold as
written.

Pair output
-----------

The credit counter is zero after a compute reset and counts up to 255. Each
cycle with ``pair_credit`` high adds one. The block sends a word, with
``pair_valid`` high for one cycle, only when the counter is not zero, and
takes one credit for it. A credit and a send in the same cycle leave the
counter unchanged. ``pair_data`` keeps the last word sent while
``pair_valid`` is low, and is zero after reset.

In revision 2, STATUS.PAIR_WAITED tells whether a word had to wait for a
credit. The flag is set by the ``clk`` edge that ends a cycle in which the
pair queue holds at least one word and the credit counter is zero, so that no
word is taken from the queue in that cycle. The queue and the counter are
those that the block holds during the cycle, so a credit received in that
cycle (``pair_credit`` high) counts only from the next one, and the word has
still waited. A word counts from the cycle after the edge at which the queue
captures it. The queue holds words only in the sweep and drain phases, so the
flag is set only inside a timestep. It is cleared by a compute reset and by
the edge that performs a START write, which wins over a wait in the cycle
that it ends. It then keeps its value after the timestep until the next
START, as DONE does. A STATUS read performed at an edge returns the flag as
it was before that edge.

The edge at which the queue captures a word is not seen at the ports, so the
ports decide the flag in these cases only:

- With no credit given after the compute reset, the first pair word of a
  timestep sets the flag.
- With at least as many credits held at START as the timestep sends words
  (at most 255, the counter's limit), no word waits and the flag stays clear.
- With one credit fewer, the last word waits and sets the flag, also when
  its credit arrives in the first cycle in which the word is in the queue.

Timestep
--------

The block is idle after reset. A write of 1 to CTRL.START while idle opens a
timestep. In the same cycle the block clears every entry's BASE, COUNT,
FIRST_KEY, LAST_KEY, ORDER and REPEAT, clears ERRORS, the counters and the
shell write pointer and the home load count, and keeps each entry's
configuration. ERRORS.NODE_EQUAL is then set if an enabled entry has the
node ID of NODE_ID.

The phases are:

.. list-table::
   :header-rows: 1

   * - Phase
     - STATUS.PHASE
     - Ends when
   * - idle
     - 0
     - START is written
   * - load
     - 1
     - the ``imp_last`` beat has been taken and HOME_COUNT atoms are loaded
   * - sweep
     - 2
     - every read has left the array and every pair word, the last included,
       is in the pair queue
   * - drain
     - 3
     - the last word has been sent

Drain ends, PHASE reads 0 and DONE is set at the ``clk`` edge that ends the
cycle in which the last word is on ``pair_valid``. A START performed at that
edge gets ERROR. IMPORT_DONE and HOME_DONE are both set before PHASE leaves 1.
Their exact cycle is otherwise free.

Registers
---------

Registers are 32 bits wide and reached by word accesses (``hsize`` 2,
``haddr[1:0]`` zero). Fields not listed read as zero, and writes ignore them
(HOME_COUNT is judged on bits 9:0 alone).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 31:8 0x495055, 7:0 ROWS
   * - 0x004
     - CTRL
     - WO
     - 0 START. Reads as zero
   * - 0x008
     - STATUS
     - RO
     - 1:0 PHASE, 4 DONE, 5 IMPORT_DONE (the ``imp_last`` beat has been
       taken), 6 HOME_DONE (HOME_COUNT atoms have been taken), 7 PAIR_WAITED
       (revision 2), 26:16 slots used
   * - 0x00C
     - ERRORS
     - RO in revision 0, W1C from revision 1
     - 0 BOX_REPEAT, 1 KEY_ORDER, 2 SHELL_OVERFLOW, 3 NODE_EQUAL,
       4 BOX_DISABLED
   * - 0x010
     - CUTOFF
     - RW, config
     - 11:0 rc
   * - 0x014
     - NODE_ID
     - RW, config
     - 7:0 node ID
   * - 0x018
     - HOME_COUNT
     - RW, config
     - 9:0 home atoms in the timestep, 0 to 512
   * - 0x020
     - TESTS_ISSUED
     - RO
     - 31:0
   * - 0x024
     - SWEEP_CYCLES
     - RO
     - 31:0 clk cycles spent in the sweep phase
   * - 0x028
     - PAIRS_OUT
     - RO
     - 31:0 valid pairs in the words sent, counted at the ``clk`` edge that
       ends the word's cycle on ``pair_valid``
   * - 0x02C
     - REVISION
     - RO, revision 1 and later
     - 7:0 revision, reads 1 or 2
   * - 0x100 + 16b
     - BOX_CFG[b]
     - RW, config
     - 1:0 offset x, 3:2 offset y, 5:4 offset z (two's complement, -1 to
       +1), 15:8 node ID, 31 ENABLE
   * - 0x104 + 16b
     - BOX_FILL[b]
     - RO
     - 9:0 BASE, 26:16 COUNT, 28 ORDER, 29 REPEAT
   * - 0x108 + 16b
     - BOX_KEYS[b]
     - RO
     - 13:0 FIRST_KEY, 29:16 LAST_KEY

The map has three revisions.

.. list-table::
   :header-rows: 1

   * - Revision
     - Releases
     - Change
     - Word read of 0x02C
   * - 0
     - 1.0 to 1.2
     - ERRORS is read-only and 0x02C is not in the table
     - ERROR
   * - 1
     - 1.3 (ECO 1 on release 1.2's layouts) and 1.4 (the RTL's own map)
     - ERRORS is write-one-to-clear (W1C), REVISION is added
     - OKAY, reads 1
   * - 2
     - 1.5 (ECO 2 on release 1.4's layouts), 1.6 and 1.7 (the RTL's own
       map, at every level: ``gyor_ipu``, ``gyor_ipu_1200`` and
       ``gyor_ipu_small``)
     - STATUS gets PAIR_WAITED in bit 7
     - OKAY, reads 2

Firmware tells them apart by a word read of 0x02C that follows an OKAY read
of ID with no compute reset between. It ends with ERROR on revision 0, reads
1 on revision 1 and 2 on revision 2. Other reads of 0x02C tell nothing,
because a byte or halfword read and a read during a compute reset end with
ERROR on every revision. A read in the first cycles after a compute reset
gets wait states and then reads the revision. STATUS bit 7 reads zero in
revisions 0 and 1, so firmware must not take a zero there as a timestep
without waits unless REVISION reads 2.

All registers are zero after a compute reset, ID and REVISION aside.
Counters and the STATUS bits DONE, IMPORT_DONE, HOME_DONE and PAIR_WAITED
keep their values after a timestep until the next START. The error flags keep theirs
until START, a clear or a compute reset.

An access ends with an ERROR response, and changes nothing, when:

- the compute domain is in reset (see below),
- ``hsize`` is not 2 or ``haddr[1:0]`` is not zero,
- the address is not in the table (0x02C in revision 0),
- it writes a read-only register (ERRORS too in revision 0),
- it writes a config register, or writes CTRL with START set, outside the
  idle phase,
- it writes HOME_COUNT above 512, or an offset field of 2'b10.

A write of CTRL with START clear is an OKAY that does nothing. Reads are
allowed in every phase and return the value at the time the compute domain
performs the read.

AHB-Lite transfers
------------------

IDLE and BUSY transfers with ``ahb_hsel`` high get a zero-wait OKAY. Every
NONSEQ or SEQ transfer inserts wait states while the compute domain performs
it, then ends with OKAY (read data valid in the last cycle) or with the
two-cycle ERROR response. Accesses are performed one at a time, in bus order,
so a configuration write or a clear of ERRORS never meets a START write. A
write that follows START is performed after it and gets ERROR if it is a
config write.

An access that does not wait on a reset is performed at the fifth rising
edge of ``clk`` after the ``hclk`` edge that ends the first cycle of its data
phase, whatever its address. A write takes effect at that edge. A START write
opens the timestep there, and ``home_ready`` rises at the next ``clk`` edge
when HOME_COUNT is not zero, so a testbench can also find the edge from a
START write.

Error flags
-----------

Each flag of ERRORS shows that its event has occurred and counts nothing.
After START or a clear it is set again by the next event of its kind in the
import, as given under *Import link*:
BOX_DISABLED by a taken beat of a disabled entry with a valid record,
BOX_REPEAT by a dropped beat of a repeated box with a valid record,
SHELL_OVERFLOW by a beat that passes the enable and repeat checks and has a
record dropped at the full shell, and KEY_ORDER by a record lower than its box's previous written
record. During a run of beats of a disabled or repeated box, or past a full
shell, the same cause therefore sets the flag again. NODE_EQUAL is judged
only at START, from the source-box table, and is not set again within the
timestep.

A beat that is sampled while the timestep imports, at an edge after the one
at which START is performed, with no earlier beat waiting in the input
buffer, sets its flags at the third ``clk`` edge after the edge that samples
it.

From revision 1 on, a word write to ERRORS clears flags:

- It is performed in every phase and ends OKAY.
- It clears each flag whose data bit is 1 and leaves the others. Bits 31:5
  are ignored, so a write of zero changes nothing.
- It acts only at the edge at which it is performed. A flag that the compute
  domain sets at that edge stays set, and so does a flag set at any later
  edge. Each flag is judged on its own, so one flag can be cleared at the
  edge at which another is set.
- START still clears every flag and judges NODE_EQUAL. A clear written after
  START removes NODE_EQUAL for the rest of the timestep, although the equal
  node IDs stay enabled.
- A clear changes only what ERRORS reads. BOX_FILL ORDER and REPEAT, which
  name the box of a key order or repeat error, stay, and the ingest, the
  sweep and the timestep go on unchanged.

With the access timing above, such a beat sampled at the second ``clk`` edge
after the ``hclk`` edge that ends the first cycle of the clear's data phase
sets its flag at the edge at which the clear is performed, and the flag reads
1 afterwards. The same beat sampled one edge earlier is cleared.

A clear removes every set of its flags at an earlier edge, also one that no
read has shown. Firmware sees each error once only if it writes back the
value that it read, so that a flag set after the read stays for the next
read.

A fabric reset abandons a waiting clear, which the compute domain has then
performed at most once and never after the reset. Firmware reads ERRORS after
a fabric reset before it clears again, because a repeated clear would also
remove a flag set after the first one was performed.

Resets
------

``rst_n`` may fall at any time. The compute domain enters reset within three
``clk`` edges and leaves it three ``clk`` edges after ``rst_n`` rises, and
takes its inputs from the third ``clk`` edge after ``rst_n`` rises. ``clk``
must run while ``rst_n`` is low, for at least four cycles. ``hresetn`` must be
low for at least two ``hclk`` cycles, and is released on an ``hclk`` edge.
``clk`` must also run through a fabric reset, because the compute half of the
bridge must see it to report ready again.

Compute reset alone:

- Clears the whole compute domain: units, the shell and home state, the pair
  queue, the credit counters, the registers and the source-box table.
- While it lasts, ``imp_credit``, ``home_ready`` and ``pair_valid`` are low,
  and ``pair_credit``, ``home_valid`` and ``imp_*`` are ignored.
- The AHB-Lite slave answers every access with the two-cycle ERROR, after
  exactly three wait states in which it reads the synchronized compute
  reset. An access that the compute domain would perform at the third
  ``clk`` edge after ``rst_n`` falls, or later, ends with that ERROR and has
  no effect. An access that the compute domain had already performed may
  still end OKAY when ``rst_n`` falls within two ``hclk`` cycles of its
  completion; the reset then clears its effect.
- After ``rst_n`` rises, accesses get wait states until the compute domain is
  ready, 8 ``clk`` cycles after both resets have ended, and are then
  performed exactly once. An access whose address phase is in the first
  ``hclk`` cycle that begins after ``rst_n`` rises is such an access. One
  whose address phase is in the cycle in which ``rst_n`` rises either ends
  with the ERROR and has no effect, or is performed once.

Fabric reset alone:

- Clears the AHB-Lite slave and its half of the bridge. The sweep, the links
  and the registers are not affected.
- ``ahb_hreadyout`` is high and ``ahb_hresp`` low while it lasts.
- An access that was waiting is abandoned. The compute domain has performed
  it or not; the order is free, but it is performed at most once, and no
  earlier access is performed again.
- An access in the first ``hclk`` cycle after ``hresetn`` rises gets wait
  states until the compute half has seen the release, and is then performed
  exactly once.

Both resets overlapping, in either order: while the compute domain is in
reset the ERROR rule wins, so the bus never waits on a compute reset.

Scan
----

In the ``shift`` mode ``scan_en`` is high, both clocks run at 100 MHz, and
every clock gate is enabled. Chain ``k`` shifts from ``scan_in[k]`` to
``scan_out[k]``, one bit per edge of its clock. Chains 0 to 6 hold the
compute domain's flip-flops and chain 7 the fabric domain's. In the ``func``
mode ``scan_en`` is low and the scan inputs are ignored.
