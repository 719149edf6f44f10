Gyor-IPU specification
======================

``gyor_ipu`` is the import and pair unit of the molecular-dynamics node ASIC.
Each node carries twelve of them, one for each slab of its home box. A unit
receives the shell atoms that the neighbour nodes export, holds the home atoms
of its slab, and sends out every cross-boundary pair that this node owns under
the Manhattan rule. The pair rule, the pair order, the formats, the ports and
the registers are given in the interface note (*Gyor-IPU interface*), and the
signals between the units in *Unit interfaces*. This note covers how the
design meets them, its floorplan, its budgets and how it is verified.

The block is one flat ASAP7 hard macro closed at 1.1 GHz, and at 1.2 GHz in
a second speed grade. We keep one level
because the array and the sweep controller exchange the streamed atoms in
every cycle, and a partition boundary between them would put the broadcast
and the pointer loop across a port budget.

Data flow
---------

Shell atoms arrive on the west edge, two records per cycle, are converted to
our box frame and written to four shell banks. Home atoms arrive from the
south and are written to two home banks. Once both loads are complete, the
sweep controller streams the shell atoms east through the comparator array,
four per cycle, while each row holds one home atom of the current group.
Every streamed atom picks up one hit bit per row. At the east end the
compaction turns hit bits into pairs, packs two pairs per word into the pair
queue, and the pair output sends the words on the east edge against credits.
Registers are reached over AHB-Lite on the north edge.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
     - Cells, plan estimate
   * - Ingest
     - ``ipu_ingest``
     - input buffer and credits, frame conversion, box checks, slot
       allocation, fill fields
     - 2,500
   * - Shell store
     - ``ipu_shell_store``
     - four shell banks, write and read port sharing
     - 500
   * - Home store
     - ``ipu_home_store``
     - home load port, two home banks, preload of the next group
     - 1,500
   * - Sweep controller
     - ``ipu_sweep``, ``ipu_visit_planner``, ``ipu_box_distance``
     - visit planning, pointer loop, squash, hit credits
     - 3,000
   * - Comparator array
     - ``ipu_array``, ``ipu_row``, ``ipu_cell``
     - ROWS rows of four cells, stream registers, hit vectors
     - 35,000
   * - Compaction
     - ``ipu_compact``, ``ipu_hit_fifo``
     - hit FIFO, pair extraction, word packing
     - 3,500
   * - Pair output
     - ``ipu_pair_out``
     - pair queue read, output credits
     - 500
   * - Registers
     - ``ipu_ahb_slave``, ``ipu_reg_bridge``, ``ipu_regs``
     - AHB-Lite slave on ``hclk``, toggle bridge, register file and
       source-box table
     - 3,500
   * - Wrappers
     - ``ipu_sram_256x64``, ``ipu_rf_128x64``, ``ipu_clock_gate``,
       ``ipu_sync``, ``ipu_reset_sync``
     - macros, clock gates, synchronizers
     - small

ROWS sets the size. The plan allowed 7 to 12 and asked for the count that
brings the block nearest 50,000 cells at the first synthesis. Six rows are
excluded because their peak of 24 tests per cycle leaves no margin over the
throughput goal. The first synthesis gave 37,696 cells at 8 rows and 49,324
at 12 (run 01), because a row came to about 2,300 cells rather than the
plan's 4,400, so ROWS is 12. The peak is then 48 tests per cycle.

The synthesized netlist is flat, so only its flip-flops can be counted by
unit. At 12 rows they are 6,916 in the array, 2,815 in the sweep controller,
2,371 in the compaction, 2,282 in the registers, 1,154 in the ingest, 100 in
the pair output, 86 in the bridge, 72 in the AHB-Lite slave and 63 in the
home store (synthesis of the layout runs, 49,783 cells in all).

Ingest and home load
--------------------

The ingest keeps a four-beat input buffer and takes beats from it only while
a timestep is importing. Each taken beat goes through the box checks in the
order given in the interface note, and its valid records are written to
consecutive slots, so the two records of a beat always land in different
banks. Boxes are packed at atom granularity: slot ``m`` is in bank
``m mod 4`` at word ``m / 4``. The ingest captures BASE, COUNT, FIRST_KEY,
LAST_KEY and ORDER of the box that is being received and writes them into the
source-box table.

We hold these rules in the design:

- The box history (which boxes have started, and which box is being
  received) is changed only by a beat that passes the enable and repeat
  checks and has at least one valid record. A beat of a disabled box, a
  dropped beat of a repeated box, and a beat that only carries ``imp_last``
  leave it alone, so a stray beat does not cut off the box in progress.
- A record that finds all 1,024 slots used is dropped after the enable and
  repeat checks and before the key order check. It is not counted and does
  not change the fill fields. SHELL_OVERFLOW is set. The buffer still returns a
  credit for the beat, and ``imp_last`` still ends the import when it comes
  on a beat whose records are all dropped.
- The home load count is cleared by START. ``home_ready`` is high from START
  until HOME_COUNT atoms are taken, and never in idle or reset. Import beats
  that arrive before START wait in the input buffer with their credits held.

Home atom ``i`` is written to home bank ``i mod 2`` at word ``i / 2``, so the
home store reads two atoms per cycle when it preloads a group.

Pipeline and the pointer loop
-----------------------------

One read returns four consecutive slots of one box. For a box whose first
slot is ``S``, bank ``k`` reads word ``w + 1`` when ``k`` is below the start
lane ``S mod 4`` and word ``w`` otherwise, and the four outputs are rotated by
the start lane ahead of the key registers. The rotation is in the read path,
outside the pointer loop.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Work
   * - 0
     - issue
     - ``read_addr`` and its visit number drive the address pins of the banks
   * - 1
     - read
     - the banks capture the address. Data is valid about 0.22 ns later
   * - 2
     - key
     - the rotated atoms are registered. Their keys are compared with the
       limit of their visit, the first failing lane is picked, and the next
       address or the next visit's base is selected
   * - 3
     - redirect
     - ``read_addr`` holds the redirected address. Lane masks are applied
       and the atoms enter row 0
   * - 3 + r
     - row r
     - row ``r`` registers the atoms, runs its cells and forwards the atoms
       east

The loop from the key registers through the compare, the pick and the select
to ``read_addr`` closes in one cycle with no timing exception. A read is
therefore redirected exactly three cycles after it was issued.

Visits
~~~~~~

A visit is the sweep of one box for one group. Every read carries a 2-bit
visit number that advances at every box change, group changes included.
Squash, redirect and the lookup of limits go by visit number, never by box
number, because one box is visited once in every group.

The visit planner works ahead of issue. For each group it reads the group's
home atoms, computes ``d(h, b)`` for every enabled box and keeps the largest
value as the visit's limit. It then walks the boxes in ascending number and
decides for each one:

- A box with no atoms, or whose first key exceeds the limit while its ORDER
  flag is clear, is skipped without a read.
- A box whose last key does not exceed the limit, or whose ORDER flag is set,
  ends by count. The planner knows the address of its last word, and the
  next visit's base is issued right after it, so no read is wasted and no
  key redirect is taken.
- Any other box ends by keys. Its reads run on until the key stage finds the
  first failing key.

Each visit has an entry that holds its limit, its start lane and the lane
mask of its last word. There are four entries, indexed by visit number. Four
are needed because a one-word box between two others puts three visits in
flight at once: when the first box's last word reaches the key stage, the
one-word box has been issued and the third box's first read is at issue, and
the entry of the visit after that must be filled before its first read.

When a visit ends by keys, the word with the first failing key redirects
``read_addr`` to the next visit's base. The two reads issued after it carry
the same visit number and are squashed, their lanes masked and their tests
not counted. If the failing word is among the box's last two, the slots
issued past the box's end are masked too. A redirect is taken only when the
visit at the key stage equals the visit at the issue stage. Both are
registers, so that compare runs beside the key compare and adds nothing to
the loop. A key failure in a visit that the issue pointer has already left
only masks lanes.

An order violation found by the ingest sets the box's ORDER flag, which
turns off early termination for that box, so it is swept by count.

Groups
~~~~~~

The first read of a group carries the group marker. Each row swaps in its
preloaded home atom when the marker reaches it, so the rows change group one
cycle apart, as the stream does. A row's preload register is written only
after the marker has passed that row, and every row is preloaded before the
next marker enters row 0. A group lasts at least ROWS + 1 issue slots for
that reason. A group that issues no read sends one masked slot with the
marker, so every row swaps exactly once per group. The last word of the sweep
carries a last flag and may carry no atom.

Hit credits
~~~~~~~~~~~

The array never stalls, so every word that enters it must find room in the
hit FIFO at the east end. The sweep keeps a credit counter that starts at the
FIFO depth. It takes a credit for each issued read and gets one back for each
squashed read, for each word that leaves the array without a hit and for
each FIFO entry that the compaction frees. The sweep issues only while it
holds a credit. Free entries then always exceed the reads in flight, whatever
the register delays on either side.

The comparator cell
-------------------

Each cell tests one streamed atom against its row's home atom in two stages.

- Stage 1 computes the three coordinate differences and their absolute
  values, and every term that depends on the home atom, ``d(h, b)``
  included, from the row's home atom and the word's offset.
- Stage 2 reads only stage-1 registers. It compares each absolute difference
  with the cutoff, the sum with the sum limit, and ``d(h, b)`` with the key,
  with the tie resolved by the word's ``stream_tie_ours`` bit.

Because stage 2 reads no home-atom register, a row can swap its home atom
while the last word of the previous group is still in stage 2. The sum limit
``rc + ceil(rc/2) + ceil(rc/4)`` is computed once from the CUTOFF register and
held in a register.

Each row holds its own copy of the cutoff and the sum limit, passed east from
row to row, and a row's hit bits wait in a delay line to meet their word at
the east end. The copies are clocked only from a change of CUTOFF until it
has reached the last row (ROWS − 1 cycles later), and in reset. A delay line
is clocked only while it holds a hit or takes one, and in reset. In both
cases a free clock would load the value that the registers already hold.

Compaction and pair output
--------------------------

Words leave the last row with their four lanes and a hit vector of ROWS bits
per lane. Words with no hit return their credit at once. Words with hits wait
in the hit FIFO, and the compaction extracts their pairs in lane order, then
row order, at up to two pairs per cycle, and packs them into pair words. The
pair queue holds 128 words. The pair output reads the queue and sends one
word per available credit. After the last word of the sweep the compaction
writes the final word, with the leftover pair or none, and the last flag.

At the workload's hit rate (about 0.11 pairs per cycle) the pair path is
lightly loaded. A burst of up to 4 × ROWS hits in one word is held in the hit
FIFO. With pair credits withheld the queue fills, the FIFO backs up, and the
hit credits then stop the sweep.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (µm)
     - Use
   * - ``u_shell_bank0`` to ``u_shell_bank3``
     - ``fakeram_256x64``
     - 16.72 × 42.00
     - 1,024 shell slots, slot ``m`` in bank ``m mod 4``
   * - ``u_home_bank0``, ``u_home_bank1``
     - ``fakeram_256x64``
     - 16.72 × 42.00
     - 512 home atoms, even and odd index
   * - ``u_pair_queue``
     - ``fakeregfile_128x64``
     - 8.36 × 33.60
     - pair words, one write and one read port

The ingest writes the shell banks only while importing and the sweep reads
them only while sweeping, so their single port is never contended. The macros
have a typical view only and are timed with a 10% derate, so every figure
through them is an estimate. The project keeps its own behavioural models
with the LEF's pins, because the shipped models OR their writes together.

Each memory is clocked through a clock gate of its own in its wrapper
(``ipu_memory_clock_gate``, an SLVT ICGx8DC cell), enabled by the access: the
bank enable of a single-port bank, and the write and the read enable of the
pair queue's two ports. The views charge the same energy on every clock edge,
selected or not, so an idle memory would otherwise draw its full clock power.
The enables come from registers through a few gates, and the gate's latch
takes them while the clock is low, so every access gets its edge as before. A
memory holds its read data without an edge, as it does on an edge with its
enable low, so no cycle at the ports changes. ``scan_en`` opens the gates in
the ``shift`` mode, and the memories are then clocked on every shift edge.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 0.909 ns (1.1 GHz), 0.833 ns (1.2 GHz) in the faster grade, 10 ns in
       shift
     - everything except the AHB-Lite slave
   * - ``hclk``
     - 2.5 ns (400 MHz), 10 ns in shift
     - AHB-Lite slave and its half of the bridge

The compute clock is the link's 35.2 Gb/s lane rate divided by 32, so four
lanes fill the import path without a rate-matching FIFO. Nodes whose lanes
run at 38.4 Gb/s take the faster grade, ``gyor_ipu_1200``, clocked at that
rate divided by 32. Both grades are built from the same RTL and flow, with
the period as the flow's only difference (``GRADE``), and fit the same slot:
the same outline, pins, supply pins, ports and behaviour at the ports. The clocks are
asynchronous. Every register of the block lives in the compute domain. The
slave holds a transfer stable and toggles a request, the compute half
performs it and toggles an acknowledge. Inside ``ipu_reg_bridge`` the
request toggle crosses three flops and the acknowledge two. The held address, data and
response cross as qualified signals.

Flip-flops use synchronous resets, since the ASAP7 scan flops have none.
``rst_n`` is synchronized by ``ipu_reset_sync``. ``hresetn`` is released by
the fabric on an ``hclk`` edge, so the slave's bus-facing registers take it
directly as a timed input, and only the bridge takes synchronized copies of
either reset.

We hold these rules in the bridge:

- While either reset is asserted, the compute half loads its acknowledge
  from its synchronized request and answers ERROR, so an old toggle never
  looks like a new request.
- While the synchronized compute reset is asserted, the ERROR rule wins.
  Wait states are inserted only between its release and ``bridge_ready``, so
  the bus never waits on a compute reset, in either order of release.
- The synchronized request is taken one ``clk`` stage later than the
  synchronized ``hresetn`` copy, and reset has priority. Since ``hresetn`` is
  low for at least two ``hclk`` cycles, a toggle caused by a fabric reset
  always reaches the compute half while its reset copy is still asserted, and
  no write is performed twice.
- After either reset ends, the slave toggles no request until
  ``bridge_ready``, so an access in the first cycle after a reset runs
  exactly once.

The credit links hold credits back for 8 ``clk`` cycles after ``rst_n``
rises, so a credit is never returned to a partner that is still in reset.

Modes and scan
--------------

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at
100 MHz on their own pins, ``scan_en`` is high and enables every clock gate,
the memories' gates included.
Every functional flip-flop is on a chain (the spare flops of revision 1 are
not, see Revision 1). Chains 0 to 6 are on ``clk`` and chain 7 on
``hclk``, so no chain mixes clocks. The chains are first stitched by location
after global placement, for a placement that sees them, and stitched again
once the clock tree is built. The compute flops are then taken leaf by leaf
from west to east and cut into seven chains of equal length, and each chain
passes all flops of one leaf in turn, down the west half of its band and back
up the east half to its pins on the north edge. Almost every shift path then
runs between two flops of one leaf net, where the clock skew is a few
picoseconds and no hold buffer is needed. No chain ends on a synchronizer's
first stage.

Floorplan
---------

The outline was sized once, at RTL freeze, from the netlist that enters
placement (scan flops in, no clock tree, repair buffers or taps) together with
the macros, at 53% utilization. It is now frozen. The floorplan takes the die
and core as fixed figures from the flow's settings (``DIE_AREA`` and
``CORE_AREA``), so that a new synthesis, a tool update or an ECO cannot move
the outline of the block or the node-top floorplan with it, and the floorplan
check fails when the layout differs from them. The plan's estimate is below,
and the derivation of the frozen figures follows it.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - standard cells (estimate)
     - about 7,000 µm²
   * - shell and home banks, 6 × 16.72 × 42.00 µm
     - 4,213 µm²
   * - pair queue, 8.36 × 33.60 µm
     - 281 µm²
   * - core area at 53%, (7,000 + 4,494) / 0.53
     - about 21,700 µm²
   * - core, 1.6:1, width √(1.6 × 21,700) and height width / 1.6
     - about 186 × 117 µm
   * - die, with a margin of 2.16 µm (eight rows) on each side
     - about 190 × 121 µm

.. list-table:: Frozen outline, derived from the netlist of the RTL freeze
   :header-rows: 1

   * - Item
     - Figure
   * - standard cells entering placement, scan flops in
     - 9,583.8 µm²
   * - macros
     - 4,494.3 µm²
   * - core area at 53%, 14,078.1 / 0.53
     - 26,562 µm²
   * - die, 1.6:1, the height of whole rows (0.27 µm) nearest that core whose
       width at 1.6:1 falls on the site grid (0.054 µm)
     - 211.68 × 132.30 µm (490 rows, 3,920 sites), 28,005.3 µm²
   * - core, 2.16 µm (eight rows, 40 sites) inside the die
     - 207.36 × 127.98 µm, 26,537.9 µm²
   * - utilization at the start of placement
     - 53.05%

The die-area goal of the limits (at most 28,006 µm²) holds this outline.

The width runs east-west. The placement is set by the data flow:

- The four shell banks stand as two columns of two at the west, 84 µm tall
  on the south edge. The west column is mirrored, so that both columns face
  their pins into a shared channel of about 20 µm. The sweep controller, the
  rotation and the key registers (roughly 4,000 cells or 560 µm², an
  estimate) sit in that channel at about a third of its 1,680 µm², which
  keeps the pointer loop and both read paths short.
- The ingest sits between the west edge and the banks, with the link's input
  registers at the pins.
- The array fills the middle, row 0 at the west and row ROWS − 1 at the east,
  with the four cell columns running north to south, so the stream flows east
  with the data.
- The two home banks sit on the south edge below the middle of the array,
  pins facing each other, with the home load logic between them.
- The compaction and the pair queue sit at the east, the queue's pins facing
  the compaction.
- The AHB-Lite slave and the register file sit on the north edge west of the
  middle, near the ingest and the sweep controller that read the table.

Macros are placed by script, found by query, on the placement grid, with a
halo of 2.16 µm and no rotation other than the west column's mirror. The
memory pins are M4 squares on one edge, which the router reaches only from an
M4 track through the pin, so each memory is then lowered by less than one M4
track until its pins sit on the tracks. In x the memories stay on the site
grid. The pins
follow the interfaces: the import link on the west edge (137 pins, which
the pin placer packs into 28 µm beside the ingest's input registers), the
home load on the south, the pair output on the east, and the
AHB-Lite bus, ``hclk``, ``hresetn`` and the scan ports on the north. ``clk``
and ``rst_n`` are at the southwest corner, next to the node spine and the
link adapter.

The clock enters at the southwest corner. A trunk on M6 and M7 with
double-width and double-spacing rules carries it to the balance point near
the centroid of all sinks, about 170 µm away in Manhattan distance. The tree
is built from there with strong buffers and a wire model of M5 and M6, and
clock gates drive their leaf clusters directly. The memories' clock gates
join the tree once it is built, each beside its memory and hung on a net of
the branch of its nearest leaf. A memory's inputs need 50 ps of hold against
about 40 ps from clock to output at the flops that launch them, so a memory
clocked at the flops' depth needs three or four hold buffers on every input,
and each stage nearer the root saves about one. The tap is chosen by arrival.
Every net of the branch is tried at SS on estimated wires, and the gate takes
the one that clocks the memory nearest 60 ps ahead of the latest flop. No
memory may run more than 70 ps ahead of it, which leaves 10 ps of the 80 ps
skew limit for the change to extracted wires, and a memory that the later
taps leave too early moves one stage down its branch. At 0.833 ns the read
paths from the memories' data pins keep about 190 ps and the paths into their
address pins about 90 ps with the memories about 40 ps ahead (the 1.2 GHz
grade before this change), so the lead is spent on hold.

Signals route on M1 to M7. M8 and M9 carry the power mesh and the block's
power pins, and feed M5 and M6 straps over the M1 rails. The strap pitch is
set from the IR budget below.

Budgets
-------

Pointer loop
~~~~~~~~~~~~

The cycle at SS is 909 ps less 27 ps of setup uncertainty, 882 ps (806 ps in
the 1.2 GHz grade). The loop
was budgeted as follows, with a 5% derate on every figure. The measured
column is the worst path from the key stage to ``read_addr`` (``issue_slot``)
on the routed layout of run 09, timed at SS with the sign-off run's
parasitics and both derates (``make records``).

.. list-table::
   :header-rows: 1

   * - Step
     - Budget (ps)
     - Run 09 (ps)
   * - key register clock to output
     - 45
     - 103
   * - 14-bit compare with the visit's limit (nibbles compared in the read
       stage, combined here with the lane mask)
     - 110
     - 244
   * - first-fail pick of four lanes and the visit compare
     - 50
     - 67
   * - redirect fanout to the select of ten address bits and the issue fields
     - (in the select)
     - 123
   * - two-way select of the next address or the next base
     - 40
     - 104
   * - wire inside the channel
     - 40
     - (in each step)
   * - ``read_addr`` setup
     - 25
     - 35
   * - total, derated by 5%
     - about 325
     - 676
   * - slack at SS, with the capture clock 8 ps earlier after pessimism removal
     -
     - +198.3

The loop closes in one cycle with no timing exception, and no exception of
either mode's SDC reaches it: the own check ``pointer_loop`` finds all 29
endpoints that the key stage reaches timed ``clk`` to ``clk`` over one
period. It takes twice its budget, since the compare and the pick map to
complex gates in series and the redirect drives every select of the issue
stage, and still leaves 198 ps. The worst endpoint of the loop is the word
count of the issue stage, behind the same select, at +165.8 ps, and the pop
of the visit planner's queue has +148.0 ps.

The loop's registers outside clock gates (72 of them) are now clocked from
one leaf buffer of their own, hung from the net of the tree that brings them
nearest their former mean arrival, so launch and capture share the whole
tree. The clock gates of the visit planner's queue head and of the issue
fields, whose registers launch into the loop's registers, hang on a net of
that buffer's branch, straight or through a clock buffer of their own. Of
the taps that do not clock their registers ahead of the loop's at FF, each
takes the one that clocks them earliest at SS, because a gate's delay grows
more from FF to SS than the buffers' and the latest tap at SS sets the skew
(at 1.2 GHz the queue head had run 33.9 ps after the loop at SS, for 82.5 ps
of skew, run 32). Hold repair, which runs on estimated wires, can still put
a buffer on a loop path, so the ECO stage removes every such buffer whose
paths keep the 15 ps hold margin at FF without it, and the own check
``pointer_loop`` fails on any that remains. In release 1.1 the queue head ran
about 30 ps ahead of the loop at FF, and the word count's path ended in a
hold buffer.

.. list-table:: Pointer loop at SS on the routed layouts of run 20 (own check ``pointer_loop``)
   :header-rows: 1

   * - Path
     - 1.1 GHz (909 ps)
     - 1.2 GHz (833 ps)
   * - worst endpoint of the issue stage (word count)
     - +161.3 ps
     - +157.5 ps
   * - key stage to ``read_addr``
     - +193.6 ps
     - +179.2 ps
   * - pop of the visit planner's queue
     - +162.3 ps
     - +132.8 ps
   * - hold buffers on loop paths
     - 0
     - 0
   * - loop endpoints timed ``clk`` to ``clk`` over one period
     - 29 of 29
     - 29 of 29

The read paths fit one cycle too. From ``read_addr`` to the bank address
pins, the word-or-next increment and select take 545 ps from the clock,
against the memories' 50 ps setup and a memory clock that runs about 80 ps
ahead of the flops, and leave +218.7 ps (budget about 200 ps of logic and
wire). From the bank data pins to the key stage, the access of 240 ps (the
0.22 ns of the typical view with its 10% derate), the rotation and the nibble
compare take 586 ps from the memory clock and leave +303.3 ps (budget about
400 ps). On run 20 they leave +178.7 ps and +274.1 ps at 1.1 GHz, and
+126.3 ps and +170.6 ps at 1.2 GHz. Both read paths rest
on the memories' typical-only view and are estimates. The limit entry that a key needs is selected by the visit number
one cycle earlier and registered, so it adds no delay to the loop.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The limit is 350 ps at SS with a skew of at most 80 ps. The trunk of about
170 µm on double-width M6 and M7 with two repeaters is budgeted at 60 ps, and
the tree, from its root buffer through three buffer levels and the clock gates
to the leaves, at 260 ps. That leaves 30 ps of margin. On the routed layouts
of run 20, with extracted wires, the insertion delay is 300.4 ps at SS
(207.0 ps at FF) at 1.1 GHz and 298.0 ps (201.3 ps) at 1.2 GHz. The skew
over every sink, the memory clock pins included, is 70.3 ps at SS (52.2 ps
at FF) at 1.1 GHz and 58.1 ps (37.1 ps) at 1.2 GHz. Each memory's clock gate
takes the tap of its nearest leaf's branch whose arrival at SS lies nearest
60 ps ahead of the latest flop, and the memories set the early end. The
tree stage reads these figures on estimated wires, 369.6 ps late over every
sink at 1.1 GHz and 366.0 ps at 1.2 GHz, about 70 ps above the extracted
ones, so only the own clock check on the routed layout decides the limit.

IR drop
~~~~~~~

The limit is 2% of the supply on each rail at the typical corner, 14 mV at
0.7 V, measured from the block's M9 power pins. The node grid adds its own
drop ahead of those pins, so the integration notes give the measured figure.

Power was first estimated at 1 to 2 mW per thousand cells in the array
(35 to 70 mW), about 15 mW for the other 15,000 cells, and 3 mW for each of
the seven macros (21 mW), so 70 to 105 mW in all, or 100 to 150 mA. We share
the 14 mV as 3 mV for the M8 and M9 mesh, 5 mV for the M5 and M6 straps and
6 mV for the M1 rails and their vias. These are estimates. The sign-off IR
check at 2% decides. On the routed layouts of run 20 it measures a worst
drop of 8.4 mV (1.19%) at 1.1 GHz, with 54.3 mW on the workload, and
10.5 mV (1.50%) at 1.2 GHz, with 57.8 mW. Release 1.0 measured 0.91% and
release 1.1 1.04%. The
memories have their own M5 to M7 straps, and the M8 and M9 straps stand at a
10.8 um pitch, because the pair queue at the east edge drew its current
through a single strap at first (run 06).

Power
~~~~~

The block's own power on the workload at TT is held to at most 42.0 mW. The
sign-off power check adds 3 mW for each of the seven memories on top of what
their views draw, the figure that the IR drop requirement takes for an active
memory, so it reports 21.0 mW more, against a goal of 63.0 mW.

Each memory is clocked only in the cycles in which it is accessed (see
Memories), and the array's cutoff copies and hit alignment lines are clocked
only while their contents change. On the workload run of the testbench,
broken down by ``scripts/power_breakdown.py`` from the sign-off run's
instance power:

.. list-table:: Workload power at TT, mW, estimates
   :header-rows: 1

   * - Part
     - Release 1.0 (run 11)
     - Release 1.1 (run 16)
     - Run 20, 1.1 GHz
     - Run 20, 1.2 GHz
   * - memories
     - 24.69
     - 10.67
     - 10.67
     - 11.64
   * - registers
     - 13.28
     - 12.62
     - 12.63
     - 13.86
   * - clock tree and clock gates
     - 6.41
     - 6.14
     - 6.07
     - 6.90
   * - combinational logic
     - 4.02
     - 3.98
     - 3.97
     - 4.41
   * - the block's own power
     - 48.40
     - 33.41
     - 33.33
     - 36.81
   * - as the sign-off run reports it
     - 69.40
     - 54.41
     - 54.33
     - 57.81

The 1.2 GHz grade draws 10% more, since the same workload runs at a 9%
higher clock on a netlist with 1,351 more cells at synthesis. Release 1.1 saved
14.02 mW in the memories and 0.97 mW in the logic against release 1.0. The
memories' share rests
on their typical view, which charges 1.345 pJ on every clock edge whether the
macro is selected or not. A real macro draws less on an edge without an
access, so its saving from the gates would be smaller. The shell banks keep
9.7 mW, because the sweep reads them on 77% of the cycles.

Vt mix
~~~~~~

LVT is the base flavour. SLVT is used only on critical paths and clock
buffers, at most 25% of cells, and RVT may take paths with slack to spare.

Throughput
~~~~~~~~~~

The goal holds both at least 24 tests per cycle and at least 75% of the peak
of 4 × ROWS, over the whole timestep from the first import beat to the last
pair word, with the output not back-pressured.

The workload is a middle slab of the home box, one twelfth of its height,
with 512 home atoms placed uniformly. Shell atoms are placed at the same
density in the eight lateral neighbour boxes, keeping those within 256 units
of the slab. Each box's atoms are sent in ascending key order, two records
per beat. The reference model's generator gave these shell counts for seeds
0 to 4:

.. list-table::
   :header-rows: 1

   * - Seed
     - 0
     - 1
     - 2
     - 3
     - 4
   * - Shell atoms
     - 926
     - 937
     - 913
     - 951
     - 920

We estimate the cycles from the model's count of reads, with one read issued
per cycle, two squashed reads per visit that ends by keys, one slot for a
group with no read, and at least ROWS + 1 slots per group. The load takes
one beat and one home atom per cycle in parallel (512 cycles here), and the
pipeline, compaction and output add ROWS + 9 cycles at the end. The figures
below are means over seeds 0 to 4 and are estimates from the model, not
measurements.

.. list-table::
   :header-rows: 1

   * - Home order
     - ROWS
     - TESTS_ISSUED
     - Reads
     - Squashed
     - Cycles
     - Sweep (% of peak)
     - Tests per cycle
     - Timestep (% of peak)
   * - random
     - 7
     - 475,853
     - 17,434
     - 0
     - 17,962
     - 97.5
     - 26.5
     - 94.6
   * - random
     - 8
     - 475,853
     - 15,078
     - 0
     - 15,607
     - 98.6
     - 30.5
     - 95.3
   * - random
     - 10
     - 475,853
     - 12,251
     - 0
     - 12,782
     - 97.1
     - 37.2
     - 93.1
   * - random
     - 12
     - 475,853
     - 10,131
     - 0
     - 10,664
     - 97.9
     - 44.6
     - 93.0
   * - spatial
     - 7
     - 464,555
     - 16,971
     - 37
     - 17,536
     - 97.6
     - 26.5
     - 94.6
   * - spatial
     - 8
     - 464,819
     - 14,727
     - 31
     - 15,287
     - 98.4
     - 30.4
     - 95.0
   * - spatial
     - 10
     - 465,207
     - 11,938
     - 26
     - 12,495
     - 97.2
     - 37.2
     - 93.1
   * - spatial
     - 12
     - 465,638
     - 9,898
     - 22
     - 10,453
     - 97.8
     - 44.6
     - 92.8

With random home order every group reaches far from every face, so no visit
ends early and every shell atom is tested against every home atom
(512 × 929 on average). Spatial order lets the boxes on the x faces end early,
or be skipped, in the groups that lie close to the box's own face, which saves about 2% of the
tests at a cost of a few dozen squashed reads. The loss below the peak comes
from the partly filled last word of each box, from the partial last group
when ROWS does not divide 512, and from the load phase. At 12 rows the
estimate is about 44.6 tests per cycle (93% of the peak), and every row count
from 7 to 12 meets both parts of the goal. The bench's workload run measured
43.95 tests per cycle, 91.6% of the peak, at 12 rows.

RTL freeze
----------

The RTL is frozen at commit a8d09dd, after the first whole sign-off run
called for one change (the registered ready level of the bridge). From there
on, an RTL change needs a reason from a report, a review or a failing test,
and coverage joins the CI run of the sign-off command.

ECO 1
-----

Release 1.2 is frozen at both grades: its RTL is locked, and its layouts are
rebuilt byte for byte by the same flow. ECO 1 changes two registers as a
functional ECO on those routed databases, and release 1.3 is the result.
From release 1.4 on its change is part of the RTL (see Revision 1), and this
section and ``eco/eco1/`` are its record; release 1.3 builds from its own
commit.

The change
~~~~~~~~~~

ERRORS becomes write-one-to-clear and REVISION is added at 0x02C, as the
interface note describes for revision 1 of the register map. The RTL patch
(``eco/eco1/rtl.patch``) touches only the register file and the address
list. A clear is decoded from ``write_ok`` and the ERRORS address, so it acts
in the one cycle in which the access is performed, and a set in that cycle is
assigned after the clear and wins (review row E1). The patch adds no
flip-flop and no clock gate, so the scan chains and the clock tree keep their
sinks.

The patches apply to a copy of ``rtl/``, ``tb/``, ``tests/cases/`` and
``model/`` under ``build/eco1/source``, whose design descriptions name the
copy (``scripts/eco_source.py``). The checkout's own copies stay equal to the
lock.

Changed cones
~~~~~~~~~~~~~

The patched copy is synthesized with the release's settings at each grade.
An end point is a register's data pin, a clock gate's enable, a memory input
or an output port. The changed end points are found by proof. Each round
copies the cones of the end points found so far into the release's routed
netlist and proves it against the patched synthesis, registers paired by name
and ``scan_en`` held low. The points that still differ join the list, and the
search ends only when the two are proved equal. The search ended in its
third round at 1.1 GHz and in its second at 1.2 GHz, in runs 23 and 24, with
the same seven end points at both grades: ``errors[4:0]``,
``access_error`` and ``access_rdata[0]`` of ``u_regs``. Which points a round
names depends on the checker's counterexamples, which differ from run to
run, but the copy depends only on the final set. The other 31 bits of
the read data keep their function, because an ERROR response and a write
both return zero.

.. list-table:: Cones of the seven end points
   :header-rows: 1

   * - Figure
     - 1.1 GHz
     - 1.2 GHz
   * - cells in the new cones of the patched synthesis
     - 588
     - 579
   * - cells in the old cones of the release's routed netlist
     - 824
     - 823
   * - nets of the routed netlist reused by the copy
     - 99
     - 79
   * - cells copied
     - 487
     - 497
   * - cells swept, that drive nothing after the copy
     - 408
     - 436

Method
~~~~~~

A copy stops at register and memory outputs and at input ports, which have
the same names in both netlists, and at any net of the patched synthesis whose
cone has the same structure as a net of the routed netlist. The structure is
compared with drive strength and threshold flavour left out and buffers passed
through, so equal structure means the same function of the same leaves. The
patch stage (``flow/eco_patch.tcl``) then works on the release's routed
database:

- It builds the copied cells and nets, moves each end point onto its new
  cone, and sweeps back from the released nets every gate that drives
  nothing.
- Each new cell starts at the mean place of the cells that it connects to,
  and the placer legalizes the new cells alone, with every start cell locked.
- Every net whose pins changed loses its wires and is routed again
  incrementally on global routes.
- Slew, load and setup of the new cones are repaired on global routes, with
  every start cell locked and held and every untouched net held. The copied
  gates come at synthesis sizes and unbuffered, and some sit rows away from
  their drivers, so setup on global routes was -294.8 ps (1.1 GHz) and
  -460.1 ps (1.2 GHz) before this repair and +21.2 and +21.0 ps after it.
- Detailed routing, the antenna check and fill follow, and then the flow's
  ECO repair round on extracted wires, which found nothing to repair at
  either grade.

What stays frozen
~~~~~~~~~~~~~~~~~

The sign-off configurations of the ECO levels keep the ports, the pin shapes
and their order, the outline, the clock tree and the placement of the
release database. The placement check lets through only the swept cells,
which the patch stage lists in ``eco/eco1/frozen.toml`` and
``eco/eco1/frozen_1200.toml``, and a build fails if it sweeps other cells.
The ECO's goals bound the cells added by the new cones and a tenth more for
their repair (647 and 637), the cells removed by the old cones (824 and 823),
and the start cells moved (none).

Figures
~~~~~~~

Run 23 signed off both ECO levels. Setup and hold at sign-off are the
release's to a tenth of a picosecond (+31.9 and +13.5 ps at 1.1 GHz, +30.5
and +14.1 ps at 1.2 GHz), since the worst paths lie outside the register
file. The pointer loop keeps +161.1 and +157.3 ps with no hold buffer, the
clock insertion and skew over every sink at SS are 300.8 and 70.7 ps, and
298.6 and 58.3 ps, the power as sign-off reports it is 54.34 and 57.82 mW,
and the IR drop 1.20% and 1.50%. The ECO added 545 and 562 cells, removed
408 and 436, and resized and moved none. Run 24, the release run of release
1.3 from a clean checkout, built the same ECO layouts byte for byte from
release 1.2's rebuilt databases and gave SIGNOFF PASS for both ECO levels
and both base levels under the release bars, with the same figures.

Revision 1
----------

Revision 1 is the respin of both grades on new base layers. ECO 1's function
is now part of the RTL (the lock holds ``rtl/`` of release 1.2 with ECO 1's
RTL patch applied, and the bench with its bench patch), and each layout gets
spare cells, so that a later fix of a few gates and a flop or two can be made
in the metal and via layers alone. No other RTL change goes into it. Both
grades are laid out again in the same slot, and every target of release 1.2
holds on the new layouts.

ECO 1's patches stay in ``eco/eco1/`` as its record. No level builds them
any more, since they are part of the RTL, and release 1.3 builds from its
own commit. The ECO stage, the cone search and the ``[frozen]``
configuration stay in the flow for later ECOs.

Spare cells
~~~~~~~~~~~

Spare cells are the one class of cell that serves no function of revision 1.
They are there for the next metal-only change, which can only rewire cells
that the base layers already hold. Every spare input is tied low by the tie
cell of its group and every spare output is left open, so a spare switches
nothing. The gates only leak, and each flop draws its clock pin's internal
energy, about 0.9 uW at 1.1 GHz (below 0.1 mW for all of them).

A metal-only fix of this block needs the cells below, and a group holds one
register-bit fix and one small fix beside it. The register-bit fix is the
largest that we plan for. A new read-write bit at an existing address takes
five gates on the write side (the enable and clear terms, the data's
complement and an ``AOI22`` load select into the flop, which then stores the
complement) and three on the read side (a ``NAND2`` of the address hit and
the bit, an inverter on the old read term and a ``NAND2`` that merges them),
eight gates and one flop in all. A new address also needs its decode, nine to
eleven more gates with three-input terms, so it takes a second group.

.. list-table:: Contents of one spare group
   :header-rows: 1

   * - Cell
     - Count
     - Serves
   * - ``SDFHx1`` (RVT)
     - 2
     - a register bit, a state bit or a pipeline stage
   * - ``AOI22x1``
     - 2
     - the load select of each new bit
   * - ``NAND3x1``
     - 1
     - a three-input decode term (an address, a state)
   * - ``NOR2x1``
     - 2
     - decode terms, the enable and clear terms
   * - ``NAND2x1``
     - 3
     - enables, read-back terms into a NAND-NAND read path
   * - ``OAI21x1``
     - 1
     - a qualified enable or clear
   * - ``INVx2``
     - 3
     - an inversion, the complement for a select
   * - ``BUFx4``
     - 1
     - a buffer for a longer wire, or a hold delay
   * - ``TIELOx1``
     - 1
     - ties every spare input of the group
   * - ``TIEHIx1``
     - 1
     - drives nothing yet, and gives a fix its constant one (an ``AOI22``
       used as ``AOI21``, a ``NAND3`` used as ``NAND2``)

The gates are LVT, the base flavour, so that a fix's gate is at least as
fast as its mostly RVT neighbours, and the flops are RVT like 96% of the
design's flops, so that a new register bit has the same clock-to-output and
hold as the ones beside it. The spares add no SLVT cell and so lower the SLVT
share by about 0.1 point.

The spares are built after global placement by the spare stage
(``flow/spares.tcl``) and legalized with the rest in the placement stage. A
group's cells start on a grid of 1.5 by 0.54 um around its place, with the
gates that a group holds once and the two flops in the middle. The
combinational spares and the tie nets are dont_touch, so that no repair
buffers or removes them. The spare flops are not, because a dont_touch flop
stops the tree builder.

- The spare flops are clock-tree sinks from the start, each on the root net
  of its clock ahead of every clock gate, so that a later change touches no
  tree. A group that serves any ``hclk`` control register gets one flop on
  ``hclk`` and one on ``clk``, the others two on ``clk``. A fix for a
  register behind a clock gate uses the ``AOI22`` load select in place of a
  gate.
- The spare flops are on no scan chain. Every spare output stays open, so an
  untaken spare adds no shift path, needs no hold repair between leaves and
  cannot break a chain. A spare that a fix takes is a functional flop and
  must join a chain in the same metal change: one link of a nearby chain is
  cut and its two ends run through the spare's SI and QN, with SE moved from
  the tie net to ``scan_en``, and the new shift path's hold is checked. The
  floorplan check judges spares by their wiring: a spare flop with every
  input but its clock tied and its output open may be off the chains, and
  any other flop must be on one.

Places
~~~~~~

The groups are placed by ``scripts/spare_plan.py`` from the places of the
registers after global placement. The control registers are found by query:
every register of the register block and the bridge (``u_regs``,
``u_reg_bridge``, ``u_ahb_slave``), the sweep controller with the visit
planner (``u_sweep``), the ingest (``u_ingest``), the compaction
(``u_compact``) and the pair output (``u_pair_out``), less the stores
(generate arrays such as the box table, the hit FIFO and the input buffer),
less the synchronizers (``u_*sync``), where no fix may go, and less data
words wider than 64 bits (such as the streamed atom). The compaction's
64-bit queue word and the pair word count, since the packing logic writes
them. That is 1,770 control registers at either grade. A greedy cover puts
each new group where it brings the most uncovered control registers within
the planned reach, until every control register is covered. The other
registers, the array's above all, are then covered the same
way at a coarser reach, counting the control groups. No group starts on a
memory or within 3 um of its halo.

The one number that bounds the plan is the farthest Manhattan distance from a
control register to the nearest spare of each type, 15 um. A fix through a
spare at distance d adds about d of wire on the existing driver and d on the
spare's output. At SS, with the mostly RVT driver (6.4 ps/fF on a rising
output), the slower slews into the spare and into the end point, the larger
setup time that the end point's slew brings, and the 5% derate, one gate
costs about 19 ps plus 3.3 ps per um of d, 68 ps at 15 um. In release 1.2's
1.2 GHz layout, 95% of the end points of the 1,333 ``clk`` control
registers of the first plan's query (words of at most 32 bits) hold at
least 89.9 ps at SS, so a one-gate fix within 15 um meets setup on them with
about 20 ps left for the detour around the neighbours. The tightest
twentieth (the compaction's pair registers, the ingest's occupancy, the
planner's limit stages, the register read data, down to 36 ps) can take a fix
only through a nearer spare or by moving logic off the path. The plan aims at
10 um, which leaves 5 um for the spread of a group's cells and for the moves
of the registers between the spare stage and the final layout. Those moves
reach 5 um (``u_compact.queue_write`` in run 26, whose plan at 11 um left it
15.6 um from its nearest ``NAND3``).

The other registers are covered within 40 um (planned at 35 um). At that
distance a gate costs about 150 ps, more than a quarter of the array's
registers hold at 1.2 GHz, so the background groups promise a spare of each
type nearby, not that a fix there meets setup.

``scripts/spare_check.py`` reports, on the placed and on the final layout,
for each spare type the farthest distance from any control register to the
nearest spare of that type, and from any register at all, and fails above 15
and 40 um. A flop type is judged against the registers of its own clock. The
check also fails a spare whose inputs are not on its group's tie net, whose
output drives a net, whose clock is not the one its name gives, or a group
without its tie-high cell. It is seen to fail on the layout from before the
spare stage (no spares) and on the final layout with the groups
``spare_000`` to ``spare_049`` moved 40 um east.

Each grade's plan follows its own placement, so the two grades' groups have
different places and names, and a later fix is designed for each grade, as
ECO 1 was.

What a metal-only change cannot do
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Use another threshold flavour or a larger drive than the spares hold (one
  ``BUFx4`` and three ``INVx2`` a group), or resize an existing cell.
- Add a clock gate, an asynchronous reset (no scan flop of the kit has one)
  or a port, or change a memory or a memory's clock gate.
- Take more than two flops from one group. A fix of more bits takes
  neighbouring groups, which at the east end lie further out.
- Repair hold beyond the group's one ``BUFx4``.
- Meet setup on a path with less slack than the fix's gate and wire cost.

The ECO stage that the flow keeps from ECO 1 (the cone search, the patch
stage and the ``[frozen]`` configuration) makes base-layer ECOs: it creates
cells, legalizes them and repairs timing. A metal-only ECO needs a small
patch mapped onto the spare types, each patch gate bound to the nearest free
spare of its type, no new, resized or moved cell, and a ``[frozen]`` table
that keeps the base layers. ECO 2 is the first such change (see ECO 2).

Sign-off with spares
~~~~~~~~~~~~~~~~~~~~

The sign-off command's equivalence, LVS and power checks run on the final
netlist with the spares (run 25, and runs 27 and 28 at both grades). The
equivalence check proves the function register by register. The spare
flops drive nothing, so no compared cone reaches them, and they are counted
neither among the registers proved (15,784) nor among the clocks and resets
(15,776). That is right for cells that serve no function, and the spare
check stands for their wiring (tied inputs, open outputs, the clock that
each flop's name gives). LVS traces every net of the layout, the tie nets
among them (61,492 nets at 1.1 GHz in run 25, no open or short). The power
check counts the spares' leakage and the spare flops' clock pins. The
structure check finds no open spare output or tie net to list. No item of
the command stands open for a spare.

Figures
~~~~~~~

Run 27 signed off both grades of revision 1 with the record written, and
run 28, the release run, rebuilt the same layouts.

.. list-table:: Revision 1 against release 1.2 (runs 20 and 27)
   :header-rows: 1

   * - Figure
     - 1.1 GHz, 1.2 to 1.4
     - 1.2 GHz, 1.2 to 1.4
   * - setup at SS, hold at FF (sign-off)
     - +31.9, +13.5 to +32.0, +14.7 ps
     - +30.5, +14.1 to +28.1, +14.0 ps
   * - pointer loop at SS, hold buffers on loop paths
     - +161.3, 0 to +143.6 ps, 0
     - +157.5, 0 to +148.0 ps, 0
   * - ``clk`` insertion and skew at SS, every sink
     - 300.4, 70.3 to 287.0, 63.3 ps
     - 298.0, 58.1 to 306.9, 64.9 ps
   * - workload power, the block's own
     - 33.33 to 33.94 mW
     - 36.81 to 36.91 mW
   * - static IR drop, worst rail
     - 1.19% to 0.83%
     - 1.50% to 1.41%
   * - cells at synthesis
     - 49,221 to 49,285
     - 50,572 to 50,011
   * - placed cells, of which spares with their tie cells
     - 56,683 to 56,572, 1,156
     - 57,341 to 58,459, 1,122
   * - spare groups, farthest control register from a spare of each type
     - 68, 13.0 um
     - 66, 12.4 um
   * - SLVT share
     - 8.3% to 10.6%
     - 10.2% to 8.9%

The spares take about 2% of the placed cells. The 1.2 GHz synthesis of
revision 1 has 561 cells fewer than release 1.2's for a change of about ten
gates, so the respin's paths are its own, and the margins moved by a few
picoseconds either way.

ECO 2
-----

Release 1.5 is ECO 2 on release 1.4's routed layouts of both grades, made in
the metal and via layers alone, on the spare cells of revision 1. Its levels
are ``gyor_ipu_eco2`` and ``gyor_ipu_1200_eco2``. The RTL, the bench and the
scripts of release 1.4 stay as the lock holds them, so the same flow
rebuilds each grade's release 1.4 layout byte for byte, and that layout is
the ECO's start.

The change
~~~~~~~~~~

STATUS gets bit 7, PAIR_WAITED, and REVISION reads 2, as the interface note
gives them for revision 2 of the register map. Node firmware learns from
the flag whether a timestep's sweep was held back by the force pipelines'
credits, since the throughput figure holds only with the pair output not
back-pressured.

The RTL patch (``eco/eco2/rtl.patch``) adds one output to the pair output,
``waiting = (count != 0) && (credits == 0)``, the case in which a queued word
is not read in the cycle, and one flip-flop to the register block:
``pair_waited`` is cleared by ``rst || start_accept``, which wins, and set
when ``waiting`` is high. The flop is read in STATUS bit 7, and the
REVISION constant is 2. The patch adds no clock gate and no port. The bench
patch (``eco/eco2/bench.patch``) keeps every check of revision 1 that still
holds and adds the run ``test=pair_waited`` and checks of the flag and of
REVISION in ``test=credits``, ``test=reset_compute``, ``test=reset_fabric``,
``test=reset_both`` and ``test=ahb`` (review rows N2, N8 and N10). As with
ECO 1, the patches apply to a copy under ``build/eco2/source``, and the
checkout's ``rtl/``, ``tb/`` and ``tests/cases/`` stay equal to the lock.

The patch on the spares
~~~~~~~~~~~~~~~~~~~~~~~

The logic is not synthesized again. Each grade has a gate patch
(``eco/eco2/gates.json`` and ``gates_1200.json``) written on nets that its
routed netlist already holds, with only the spare types: the pair output's
read enable and count-zero term, the register block's clear of the flags
and counters, the STATUS address decode and the old read term of bit 7, and
the REVISION read terms. The nets are the grade's own, since each grade's
synthesis named and shaped its terms differently (review rows N7, N8 and
N10).

.. list-table:: Gate patches
   :header-rows: 1

   * - Function
     - 1.1 GHz
     - 1.2 GHz
   * - ``waiting``
     - ``NOR2`` of the read enable (``_016403_``) and count zero
       (``_016401_``), then an ``INVx2``
     - ``NOR2`` of the read enable (``net2380``) and ``_016401_``, then an
       ``INVx2``
   * - next flag
     - ``AOI22(QN, ~waiting, clear, clear)``, clear ``net2560``
     - the same, clear ``net5378``
   * - flag
     - spare ``SDFHx1`` on ``clk``, storing the flag; QN is its complement
     - the same
   * - STATUS bit 7
     - ``INV(OAI21(_017208_, QN, _019191_))`` takes the old term's place at
       ``_057373_/A1``: the old term and not (STATUS hit and flag)
     - ``INV(OAI21(_018601_, QN, _018992_))`` at ``_057796_/A``
   * - REVISION bit 0
     - the read term ``_018945_`` leaves bit 0: its ``OR3`` pin
       ``_057107_/C`` goes to the group's tie-low net
     - ``NOR2`` of ``_018668_`` and the REVISION read into
       ``access_rdata[0]``'s D
   * - REVISION bit 1
     - ``INV(NOR2(_018993_, _018945_))`` into ``access_rdata[1]``'s D
     - ``INV(NOR2(_018751_, revision read))``, with the REVISION read
       ``INV(NAND3(_017020_, _016958_, _018945_))``
   * - spares taken
     - 7 gates (1 ``AOI22``, 3 ``INVx2``, 2 ``NOR2``, 1 ``OAI21``) and 1
       flop
     - 10 gates (1 ``AOI22``, 4 ``INVx2``, 1 ``NAND3``, 3 ``NOR2``, 1
       ``OAI21``) and 1 flop

The flag's next state is ``(flag or waiting) and not clear``: the
``AOI22`` gives the complement of ``(~flag and ~waiting) or clear``, so the
flop stores the flag itself and needs no tie-high input. With the group's
tie-high cell in use as a constant input, the sign-off command counted one
cell added, so the patch uses none. The ECO stage proves each grade's
rewired netlist against the patched RTL's synthesis at that grade, with the
taken flop paired with ``u_regs.pair_waited`` and ``scan_en`` held low, and
the sign-off command's equivalence and RTL checks prove it again.

Binding
~~~~~~~

The ECO is one stage, ``6_eco_spares``, with the grade as its variable and
the router's threads pinned. ``scripts/eco_bind.py`` reads the start
layout's netlist and DEF and finds the free spares by query: cells
``spare_NNN_*`` whose inputs but the clock are on their group's tie net and
whose outputs are open. Each patch gate gets a place, the mean of the places
of the start cells that drive its inputs and read its output and of the
patch gates beside it (30 passes, so that a chain of patch gates spreads
between its ends), and is bound to the free spare of its type nearest to
that place. The taken flop joins a chain in the same
change: the nearest chain link with both ends on the flop's own clock leaf
and no synchronizer at either end is cut, its net feeds the flop's SI, the
flop's output drives the link's far end, and SE moves from the tie net to
``scan_en`` (review row N5). The script writes a binding report (patch
cell, spare, distance, slack of its path) and the rewiring.

``flow/eco_spares.tcl`` then works on the start database. It moves only
pins: each spare input leaves the tie net for its patch net, and each moved
pin of a start cell leaves its old net. It lifts ``dont_touch`` only on the
nets and cells whose pins change, destroys the wires of every touched net,
and routes those nets again on incremental global routes and then in
detailed routing. It creates, removes, moves and resizes no cell, and fill
and taps stay. No new path missed hold in the stage's timing, so no repair
spare was taken.

.. list-table:: Binding reports (run 31; the slack is the ECO stage's, at SS and FF on its own extraction)
   :header-rows: 1

   * - Patch cell
     - 1.1 GHz spare, distance
     - setup, hold
     - 1.2 GHz spare, distance
     - setup, hold
   * - ``waiting`` (``NOR2``)
     - ``spare_053_nor2x1_0``, 11.1 um
     - +248.3, +111.2 ps
     - ``spare_040_nor2x1_0``, 0.7 um
     - +235.4, +99.8 ps
   * - ``waiting_n`` (``INVx2``)
     - ``spare_035_invx2_2``, 4.0 um
     - +248.3, +111.2 ps
     - ``spare_033_invx2_2``, 9.4 um
     - +235.4, +99.8 ps
   * - ``flag_next`` (``AOI22``)
     - ``spare_003_aoi22x1_0``, 9.5 um
     - +248.3, +60.6 ps
     - ``spare_017_aoi22x1_1``, 5.8 um
     - +235.4, +63.2 ps
   * - ``pair_waited`` (``SDFHx1``)
     - ``spare_027_flop_clk_0``, 6.8 um
     - +569.6, +52.0 ps
     - ``spare_044_flop_clk_0``, 8.4 um
     - +460.4, +51.0 ps
   * - ``status_term`` (``OAI21``)
     - ``spare_039_oai21x1_0``, 6.7 um
     - +80.1, +84.6 ps
     - ``spare_032_oai21x1_0``, 11.0 um
     - +3.2, +82.4 ps
   * - ``status_term_n`` (``INVx2``)
     - ``spare_039_invx2_2``, 7.9 um
     - +80.1, +84.6 ps
     - ``spare_056_invx2_2``, 9.4 um
     - +3.2, +82.4 ps
   * - ``revision_read`` (``NAND3``)
     -
     -
     - ``spare_032_nand3x1_0``, 4.7 um
     - +175.0, +63.5 ps
   * - ``revision_read_n`` (``INVx2``)
     -
     -
     - ``spare_032_invx2_1``, 4.0 um
     - +175.0, +63.5 ps
   * - ``revision_bit0`` (``NOR2``)
     -
     -
     - ``spare_032_nor2x1_0``, 2.6 um
     - +84.9, +63.5 ps
   * - ``revision_bit1`` (``NOR2``)
     - ``spare_022_nor2x1_1``, 3.7 um
     - +58.9, +59.4 ps
     - ``spare_013_nor2x1_1``, 5.3 um
     - +29.8, +65.9 ps
   * - ``revision_bit1_n`` (``INVx2``)
     - ``spare_022_invx2_1``, 2.0 um
     - +58.9, +59.4 ps
     - ``spare_032_invx2_2``, 8.4 um
     - +29.8, +65.9 ps
   * - scan link cut for the flop
     - ``_015480_`` to ``u_pair_out.pairs_sent_valid``, 2.6 um
     -
     - ``_002252_`` to ``u_regs.home_count[2]``, 14.5 um
     -

The distance is Manhattan, from the spare to the place that the binding gave
its patch cell, and for a scan link the flop's distance to both of the
link's ends. The 1.2 GHz grade's STATUS term holds only +3.2 ps in the
stage's timing on the flow's own extraction; on the sign-off command's
parasitics its worst path holds +19.7 ps (see Figures). The binding takes the nearest
free spare and does not weigh slack or the cover that it leaves; a binding
that does was not written.

Masks
~~~~~

The masks that change are M1 to M7 and V1 to V6 at both grades; V0, V7, M8,
V8, M9 and V9 hold, with the base layers. A spare's input pins lie on M1,
so each taken spare and each moved pin changes M1 and V1. Above that, the
router takes every touched net's wires out whole and routes it again, and
the nets that the patch taps (``_017208_``, ``_016403_`` and ``_019191_`` at
1.1 GHz among them) ran on M5 to M7 from the register block to the pair
output, so their new routes change every signal layer. A route that kept
the old wires of the tapped nets and added only the new branches could
hold the upper signal metals. It was not tried.

``scripts/eco_layers.py`` finds the held layers by comparing the wires,
vias and fill of the start and final DEFs layer by layer, and each build
compares them with the ECO's committed list (``eco/eco2/frozen.toml``,
``frozen_1200.toml``). The sign-off configurations include that list as
the ``[frozen]`` table's ``layers``, which are the layers whose wires, vias
and fill the sign-off command compares with the start, and keep the base
layers, ports, pins, pin order, outline and clock tree. Their goals bound
cells added, removed, resized and moved at 0.

Figures
~~~~~~~

Run 29 signed off both ECO levels with the record written, and run 31, the
release run, rebuilt release 1.4's layouts and the ECO layouts from them and
signed off all four levels with the same figures. Every target of release
1.4 holds on each ECO layout at its grade.

.. list-table:: ECO 2 against release 1.4 (runs 27 and 29)
   :header-rows: 1

   * - Figure
     - 1.1 GHz
     - 1.2 GHz
   * - setup at SS, hold at FF (sign-off)
     - +32.0, +14.7 ps, unchanged
     - +28.1, +14.0 to +19.7, +14.0 ps
   * - pointer loop at SS, hold buffers on loop paths
     - +143.6 ps, 0, unchanged
     - +148.0 ps, 0, unchanged
   * - ``clk`` insertion and skew at SS, every sink
     - 287.0, 63.3 ps, unchanged
     - 306.9, 64.9 ps, unchanged
   * - workload power as sign-off reports it
     - 54.94 to 54.90 mW
     - 57.91 to 57.87 mW
   * - static IR drop
     - 0.83%, unchanged
     - 1.41%, unchanged
   * - cells added, removed, resized, moved (frozen check)
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted (frozen check)
     - 25
     - 31
   * - spares taken
     - 7 gates and 1 flop
     - 10 gates and 1 flop
   * - scan chain that the flop joins, and its new length
     - chain 1, 2,244 flops
     - chain 1, 2,244 flops

At 1.2 GHz the worst setup path now runs from ``access_addr[8]`` to
``access_rdata[7]`` through the STATUS read term's ``OAI21`` and inverter,
and holds 8.4 ps less than release 1.4's worst path. At 1.1 GHz the fix's
paths hold more than the worst path, which is release 1.4's. The ECO stage
left no router marker and no antenna violation at either grade. The
workload power as sign-off reports it fell by 0.04 mW at each grade.

Spare cover left
~~~~~~~~~~~~~~~~

The own check ``spares_final`` runs on each ECO layout with the binding
report: it judges the taken spares as functional cells, leaves them out of
the cover, and reports the farthest control register, and the farthest
register of any kind, from the nearest free spare of each type. The cover
that ECO 2 leaves is a cost of the change:

.. list-table:: Farthest control register from a free spare, release 1.4 to ECO 2 (run 31)
   :header-rows: 1

   * - Type
     - 1.1 GHz
     - 1.2 GHz
   * - ``INVx2``
     - 10.2 um, unchanged
     - 10.4 um, unchanged
   * - ``NAND2x1``
     - 9.7 um, unchanged
     - 10.4 um, unchanged
   * - ``NOR2x1``
     - 10.9 um, unchanged
     - 10.6 um, unchanged
   * - ``NAND3x1``
     - 11.7 um, unchanged
     - 12.0 to 13.0 um
   * - ``AOI22x1``
     - 11.8 um, unchanged
     - 11.9 um, unchanged
   * - ``OAI21x1``
     - 12.9 to 15.4 um, above the 15 um bound
     - 12.4 to 14.1 um
   * - ``BUFx4``
     - 13.0 um, unchanged
     - 11.2 um, unchanged
   * - ``SDFHx1`` on ``clk``, on ``hclk``
     - 11.0 and 11.4 um, unchanged
     - 10.4 and 10.4 um, unchanged

Every register of any kind stays within 36.5 um of a free spare of each
type at both grades (bound 40 um); at 1.1 GHz the ``INVx2`` figure rose from
33.9 to 34.2 um and at 1.2 GHz the ``NOR2x1`` figure from 34.4 to 35.0 um.

At 1.1 GHz the STATUS term took ``spare_039_oai21x1_0``, the nearest
``OAI21`` to the register block, and ``u_sweep.u_planner.p1_box[0]`` is now
15.4 um from the nearest free one. That miss stands open in
``signoff/pending`` as ``gyor_ipu_eco2/spares_final``. A fix at that
register with an ``OAI21`` now costs about 70 ps by the estimate, or is
built from a ``NOR2``, an inverter and a ``NAND2`` of a nearer group. A
binding that took another ``OAI21`` for the STATUS term, at the cost of a
longer wire on a read path that holds +100.1 ps at 1.1 GHz, might have kept
the bound. The binding weighs no cover, and that was not tried.

Delay of the fix
~~~~~~~~~~~~~~~~

The records of each ECO level (``make records``, ``scripts/eco_delay.tcl``)
time the start layout and the ECO layout at SS in the functional mode, each
with its own sign-off run's parasitics, and give the latest arrival and the
worst slack at each pin that the fix moved and at the read data register
behind the STATUS term. The spare plan estimates one gate at distance d at
19 ps plus 3.3 ps per um of d (section Revision 1, Places); the estimate
below adds that over the gates on the path into the pin, at the distances of
the binding report.

.. list-table:: Delay of the fix, run 31 (the same as run 29)
   :header-rows: 1

   * - Pin
     - Gates on the path (distance)
     - Estimate
     - Arrival added
     - Slack, start to ECO
   * - 1.1 GHz, STATUS term ``_057373_/A1``
     - ``OAI21`` (6.7 um), ``INVx2`` (7.9 um)
     - 86.2 ps
     - +68.6 ps
     - +165.1 to +100.1 ps
   * - 1.1 GHz, ``access_rdata[7]`` D, behind it
     -
     -
     - +31.1 ps
     - +131.1 to +100.1 ps
   * - 1.1 GHz, ``access_rdata[1]`` D
     - ``NOR2`` (3.7 um), ``INVx2`` (2.0 um)
     - 56.8 ps
     - +33.2 ps
     - +110.7 to +79.7 ps
   * - 1.1 GHz, ``access_rdata[0]`` D (an input tied low)
     -
     -
     - +0.2 ps
     - +168.7 to +168.6 ps
   * - 1.2 GHz, STATUS term ``_057796_/A``
     - ``OAI21`` (11.0 um), ``INVx2`` (9.4 um)
     - 105.3 ps
     - +91.1 ps
     - +110.0 to +19.7 ps
   * - 1.2 GHz, ``access_rdata[7]`` D, behind it
     -
     -
     - +87.1 ps
     - +106.9 to +19.7 ps
   * - 1.2 GHz, ``access_rdata[1]`` D
     - ``NOR2`` (5.3 um), ``INVx2`` (8.4 um)
     - 83.2 ps
     - +51.3 ps
     - +101.3 to +49.1 ps
   * - 1.2 GHz, ``access_rdata[0]`` D
     - ``NOR2`` (2.6 um)
     - 27.6 ps
     - +16.5 ps
     - +120.1 to +101.4 ps

At every moved pin the arrival rose by less than the estimate, by 11 to
32 ps (13% to 42%), so the plan's figure held as a bound on this fix. Two
things make the comparison loose. The arrival added is the change of the
latest arrival at the pin, which may come through another input of the new
gates than the one whose wire the estimate charges; and at 1.2 GHz the
REVISION bits' ``NOR2`` gates also take the REVISION read from its own
``NAND3`` and inverter, which the estimate leaves out. The STATUS term cost
the 1.2 GHz grade 87.1 ps at ``access_rdata[7]``, which is now its worst
path at +19.7 ps: a second fix on that read path would need a nearer spare
or logic moved off the path, as the spare plan says of the tightest
twentieth of the control registers.

Revision 2
----------

ECO 2 (STATUS.PAIR_WAITED and REVISION 2) is part of the RTL from release
1.6 on: the lock holds release 1.4's ``rtl/`` and ``tb/`` with ECO 2's RTL
and bench patches applied, and the bench's run list of ECO 2 (with
``+then=pair_waited``) is the levels' own. The only other RTL change holds
STATUS.HOME_DONE from the end of the home load until the next START or a
compute reset, and the run list adds ``+then=home_done_held``. Both grades are laid out again from it in release 1.2's slot, with the
frozen outline and pin table, new spares by the same plan, and every
target of release 1.4, and the small slot carries the same RTL. The gate
patches on the spares stay in ``eco/eco2/`` as ECO 2's record, and no level
builds them. The metal-only ECO stage, its binding and its proof stay in the
flow for the next metal-only change. Release 1.5 builds from its own
commit.

The first layouts of revision 2 (run 32) met every sign-off check. The own
checks found the 1.2 GHz skew over every sink at 82.5 ps and one hold buffer
on a loop path at 1.1 GHz, which the tap rule of the loop sources and the
ECO stage's removal of loop hold buffers cleared (run 34, section Pointer
loop).

.. list-table:: Revision 2 against release 1.5, the layouts of run 37 (release 1.5: run 31)
   :header-rows: 1

   * - Figure
     - 1.1 GHz
     - 1.2 GHz
   * - worst setup at SS, hold at FF (sign-off)
     - +32.0, +14.7 to +25.2, +14.0 ps
     - +19.7, +14.0 to +39.8, +12.6 ps
   * - pointer loop at SS, hold buffers on loop paths
     - +143.6 ps, 0 to +144.9 ps, 0
     - +148.0 ps, 0 to +148.0 ps, 0
   * - ``clk`` insertion and skew at SS, every sink
     - 287.0, 63.3 to 306.8, 65.4 ps
     - 306.9, 64.9 to 298.2, 61.8 ps
   * - static IR drop, worst rail
     - 0.83% to 0.91%
     - 1.41% to 1.22%
   * - workload power, as sign-off reports it
     - 54.90 to 54.85 mW
     - 57.87 to 58.22 mW
   * - farthest spare of a type from a control register
     - 15.4 um (the open item of ECO 2) to 12.3 um
     - 14.1 to 11.7 um

The 1.1 GHz grade's worst setup path is the input budget of ``imp_valid[1]``
into the ingest's buffer occupancy (+25.2 ps). Its worst internal path has
+33.2 ps.

Small slot
----------

A smaller node derivative places twelve copies of this unit in a slot of at
most 24,500 µm², one eighth below the product slot's 28,006 µm². The level
``gyor_ipu_small`` carries revision 2 at 1.1 GHz in that slot. It keeps the
1.6:1 aspect with the long side east-west, the same edge for each interface
and every target of the 1.1 GHz grade, and it holds the same RTL, constraints
and sign-off limits as that grade but for the die-area goal. Only the
floorplan, and the settings that follow from it, are its own
(``flow/slot_small.mk``, read with ``SLOT=small``).

Plan
~~~~

The plan below was written before the small slot's floorplan was scripted
and then reviewed. It stands here with the review's corrections (rows D1 to
D7 of the design review).

*Outline.* At 1.6:1 on the placement grid a die of R rows is 0.27 R tall and
8 R sites (0.432 R µm) wide, so its area is 0.11664 R² µm². The largest at
most 24,500 µm² has 458 rows: 197.856 × 123.660 µm, 24,466.9 µm². With the
product slot's margin of 2.16 µm (eight rows, 40 sites), the core is
193.536 × 119.340 µm, 23,096.6 µm². The revision 2 netlist that enters
placement (scan flops counted at their scan twins' size, no clock tree,
repair buffers or taps) has 9,578.7 µm² of standard cells and 4,494.3 µm²
of macros, so the starting utilization is 60.93%, against 53.03% in the
product slot. The slot's area bound thus replaces the 53% start of the
product slot, which at this netlist would need a core of 26,553 µm², the
product slot's own. The check of the floorplan holds the small slot to 61%
with the product slot's tolerance of one point.

*Where the area goes.* In the product slot's placed layout of release 1.5
(run 31, 1.1 GHz) the standard cells fill 0.43 of the free area in the
west strip of the ingest, 0.51 in the sweep channel, 0.49 to 0.54 across
the array and 0.50 in the compaction's strip, so the placer spreads them
evenly at about half. In the small slot the core loses 6.75% of its height
and 6.7% of its width, and the macros with their halos keep their 6,065 µm²,
so the free area falls from 20,473 to 17,032 µm² (−16.8%) and the even fill
rises to about 0.59. Global placement's target density goes from 0.60 to
0.70, which leaves the placer about a tenth above the even fill to spread
into.

*Floorplan.* The data-flow floorplan of the product slot stands: the shell
banks as two columns of two at the southwest, facing a shared channel, the
ingest between them and the west edge, the array in the middle, the home
banks on the south edge below the array's middle, the compaction and the
pair queue at the east, the AHB-Lite slave and the register file on the
north edge west of the middle. The 13.8 µm of width that the core loses
come out of the strips whose contents allow it:

- the ingest strip goes from 18 to 16.2 µm: it held 912 µm² of cells at
  0.43 of its free area, and its 14.0 µm of free width (the shell column's
  halo takes the rest) over the lower height hold them at 0.51 to 0.54,
  below the even fill;
- the sweep channel keeps its 20 µm: the tightest spot of the product
  slot's global route (106% of what detailed routing can fill, at 58 µm,
  38 µm) lies on the east bank column's pins in that channel, and the
  pointer loop, which crosses it, keeps +143.6 ps at 1.1 GHz, so nothing is
  gained there and a narrower channel would crowd the bank pins;
- the compaction strip goes from 20 to 18 µm, since the compaction's cells
  lie mostly along the north edge above the array and the east strip held
  its cells at 0.50;
- the array takes the rest, 97.5 µm in place of 107.6 µm, and the home
  gap keeps its 19.44 µm, since the home load's 41 pins stand in it.

The shell columns keep their height of 84.2 µm from the south edge. With
their halo they end at 88.4 µm, which leaves a strip 33.1 µm tall and
71.8 µm wide above them (41.7 µm tall in the product slot), 2,375 µm² of
free area in place of 3,069 µm². In the product slot that strip holds
1,634 µm² of cells at placement (most of the register file's 2,282 flops
and 422 of the visit planner's), so in the small slot it would fill to 0.69
at placement and 0.73 at the end, against 0.59 to 0.63 elsewhere. Revision
2's one global-route edge over capacity in the product slot already lies
there, among the clock gates of the source-box table. The register file's
cells are therefore padded by one site on each side at global placement, so
that part of the table spreads east over the north of the array's first
rows, and the register read paths are read at placement. The pair queue
stays flush with the east edge at mid height. Macros are placed by the
same script from the settings, with the same halo of 2.16 µm, and the pins
by side and band with the pin placer in the first floorplan, as release 1.0
placed the product slot's. Those places are then written into the small
slot's own pin table by ``scripts/pin_places.py``, which the slot's settings
name from then on, so that the pins no longer move with the netlist and the
node top's routes to the twelve copies stay valid. The sides are: the import
link on the west, with
``clk`` and ``rst_n`` in the southern 4 µm of that edge, the home load on the
south between the home banks, the pair output on the east above the queue,
and AHB-Lite, ``hclk``, ``hresetn`` and the scan ports on the north, each
compute chain's pins above its band of the core. The west edge is 119 µm
of core, against the 28 µm into which the pin placer packed the link's 137
pins.

*Power grid.* The grid keeps its layers, widths and pitches. Its M9 straps
are the block's pins over the whole area, so the static drop is local and
follows the current that each strap pitch draws. The same power over 13%
less core raises the current density by about 1.15, so the product slot's
worst drop of 5.8 mV (0.83% at 1.1 GHz with 54.9 mW, in the sweep channel
beside its one M7 ``VDD`` strap) becomes about 6.7 mV (0.95%), against the
limit of 2%. Each memory's own M5 to M7 straps carry its 3 mW as before.

*Clock tree.* The clock enters at the southwest corner as before. The
centroid of the sinks moves in with the outline, so the trunk shortens from
177 µm in release 1.5 to about 165 µm, and the tree, its
buffers, the 60 ps memory lead and its 70 ps cap stay as they are. The
product slot measures 287.0 ps of insertion and 63.3 ps of skew at SS over
every sink, against 350 ps and 80 ps. The shorter trunk and shorter leaf
wires lower the insertion; the denser leaves load each clock gate and
buffer with the same flops, so the skew is expected to stay about where it
is.

*Spares.* The spare plan keeps its types, its group contents and its bounds
(a spare of each type within 15 µm of every control register and 40 µm of
every register, planned at 10 µm and 35 µm). The product slot leaves only
2.0 µm of the 15 µm bound (13.0 µm from ``u_sweep.u_planner.p2_count[9]``
to its nearest ``BUFx4``), and at the higher fill legalization moves a
group's cells further. The spare check is read on the first attempt's
placement, and if any control register's cover there exceeds 13 µm the plan's
reach drops from 10 µm to 9 µm.

*Timing and routing.* The 1.1 GHz grade's worst path (+32.0 ps in release
1.5) runs from the sweep controller in the channel to row 0 beside it, both
of which keep their places, and its delay is mostly logic, so the margin
rests on the clock tree and hold repair of the denser layout rather than on
the outline, and can move by some tens of picoseconds either way. The product slot's global route
uses 21% of the tracks on M2 to M7, with 0.6% of the die above 100% at its
tightest spot, so the 16.8% denser placement leaves room. The broadcast of
four shell atoms to the array's 48 cells runs from the channel east across
the array on M4 to M7 and does not grow with density. Hold at FF is fixed by
the same repair; the memories' clock gates keep their taps by arrival.

*Attempts.* The first floorplan is judged at placement and global route by
the congestion map, the worst paths and the picture. If it does not close,
up to two further well-founded attempts follow, each with its cause, for
example cell padding where the map shows congestion, another arrangement of
the macros, or another layer plan for the broadcast. A miss then stays open
in the pending list with its best figure and cause.

Floorplan as built
~~~~~~~~~~~~~~~~~~

The first floorplan of the plan closed (run 33), so it stands. Its settings
are in ``flow/slot_small.mk`` and replace the product slot's; everything
else in the flow is shared.

.. list-table:: Settings of the small slot against the product slot
   :header-rows: 1

   * - Setting
     - Product slot
     - Small slot
     - Why
   * - die, core
     - 211.68 x 132.30, 207.36 x 127.98 um
     - 197.856 x 123.660, 193.536 x 119.340 um
     - the largest die of whole rows and sites at 1.6:1 within 24,500 um2
   * - utilization at the start
     - 53% (53.03%)
     - 61% (60.93%)
     - follows from the outline
   * - ingest strip
     - 18 um
     - 16.2 um
     - its cells stay below the even fill
   * - sweep channel, home gap
     - 20, 19.44 um
     - the same
     - the bank pins and the home pins stand in them
   * - compaction strip
     - 20 um
     - 18 um
     - the compaction's cells lie mostly north of the array
   * - placement density
     - 0.60
     - 0.70
     - a tenth above the even fill of 0.59
   * - register file's flops
     - no padding
     - one site on each side at global placement
     - review row D1, which cleared the array's north rows
   * - pins
     - ``flow/pin_places.txt``, release 1.0's
     - ``flow/pin_places_small.txt``, from the slot's first floorplan
     - frozen for the node's routes to the twelve copies

The macros stand as in the product slot, shifted with the strips: the shell
columns at x = 18.36 um (mirrored) and 55.08 um, each of two banks at
y = 2.16 and 44.26 um, the home banks at x = 94.12 um (mirrored) and
130.30 um on the south edge, and the pair queue at (187.33, 45.07) um, flush
with the east edge. The grid, the tree settings and the spare plan are the
product slot's. The clock trunk runs 168 um from the pin at (3.1, 6.0) um to
the root at the sinks' centroid, (103.5, 73.4) um, against 178 um in the
1.1 GHz grade. Revision 2's tap rule for the loop sources hangs the queue
head's clock gate on ``clknet_3_4_0_clk_root`` through a buffer of its own
(+1.1 ps from the loop at FF, +8.2 ps at SS) in the layout of run 37, and
the ECO stage removed 2 hold buffers from loop paths.

Figures
~~~~~~~

.. list-table:: The small slot against the 1.1 GHz grade, run 37
   :header-rows: 1

   * - Figure
     - ``gyor_ipu``
     - ``gyor_ipu_small``
   * - outline, utilization at the start of placement
     - 211.68 x 132.30 um, 53.03%
     - 197.856 x 123.660 um, 60.93%
   * - worst setup at SS, hold at FF (sign-off)
     - +25.2, +14.0 ps
     - +38.8, +14.7 ps
   * - worst internal setup, views' SPEF and sign-off's extraction
     - +29.2 and +33.2 ps, gap 4.1 ps
     - +37.9 and +44.2 ps, gap 6.3 ps
   * - pointer loop at SS, hold buffers on loop paths
     - +144.9 ps, 0
     - +148.6 ps, 0
   * - ``clk`` insertion and skew at SS, every sink
     - 306.8, 65.4 ps
     - 300.9, 64.2 ps
   * - static IR drop, worst rail
     - 0.91% (6.39 mV)
     - 0.78% (5.47 mV)
   * - workload power, the block's own and as sign-off reports it
     - 33.85, 54.85 mW
     - 33.57, 54.57 mW
   * - placed cells without taps and fill, spares among them
     - 58,065, 1,088
     - 57,242, 1,054
   * - SLVT share of placed cells
     - 8.8%
     - 8.2%
   * - wire length (sign-off)
     - 455,921 um
     - 429,740 um

Verification plan
-----------------

The reference model (``model/ipu_model.py``) gives, for one timestep, the pair
words, the pairs in order, TESTS_ISSUED, ERRORS and the fill fields of the
source-box table, bit for bit as the interface note defines them. Its own
unit tests (``tests/test_model.py``) pin hand-computed cases to typed-in
figures. The workload generator (``model/workload.py``) builds the timestep
above, in random or spatial home order and in any box order.

The testbench is written from the interface note and checks the block
against the model. Its runs cover the features as follows.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``test=workload``
     - sustained throughput with random home order (``FIGURE
       tests_per_cycle``, ``FIGURE issue_pct``), pair stream and counters
       against the model, activity for power
   * - ``test=spatial``
     - home atoms in spatial order: early ends, skipped boxes, group markers,
       squash and redirect in both end positions
   * - ``test=directed``
     - one-word box between two others, failing key in the last and
       second-last word, next box mid-group and as a group's first box, box
       skipped in one group and swept in the next, ownership flipping at every
       row across a group change, boxes out of ascending order
   * - ``test=full_shell``
     - 1,024 atoms in 32 boxes with counts that are not multiples of four,
       then the 1,025th record
   * - ``test=errors``
     - equal node IDs, disabled box, interleaved boxes, key order errors,
       shell overflow with ``imp_last`` on a dropped beat
   * - ``test=limits``
     - ties, cutoff edges, coordinates at their limits, HOME_COUNT 0, partial
       last group, the final-word rule
   * - ``test=credits``
     - pair credits withheld during a hit burst, hit FIFO credits, import
       credits after reset
   * - ``test=reset_compute``
     - compute reset alone in mid-traffic, partners released at −1 to +2
       cycles, an access in the first cycle after it
   * - ``test=reset_fabric``
     - fabric reset alone in mid-traffic after odd and even numbers of
       accesses, an access in the first ``hclk`` cycle after it
   * - ``test=reset_both``
     - both resets overlapping, released in either order
   * - ``test=ahb``
     - IDLE and BUSY zero-wait OKAY, read after write, back-to-back
       accesses, every ERROR case with its two-cycle response
   * - ``test=two_steps``
     - two timesteps, a box that sends only in the first, atoms and beats
       offered before START
   * - ``test=home_done_held`` (after ``test=two_steps``)
     - STATUS, ERRORS and the counters after a timestep through writes in
       idle of HOME_COUNT (its value, one more, one less, 0 and 512), CUTOFF,
       NODE_ID, BOX_CFG, ERRORS and CTRL, and the done bits and counters
       cleared by the next START

ECO 1's bench patch (``eco/eco1/bench.patch``) keeps these runs and their
checks, with ERRORS and 0x02C checked as revision 1 defines them, and adds
one run. The bench allows twelve runs, so ``test=reset_both`` now follows
``test=reset_fabric`` from its own power-up in one run
(``+test=reset_fabric +then=reset_both``). The run list is
``eco/eco1/bench_runs.json``.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers in ECO 1
   * - ``test=errors_clear``
     - a clear and a set of each flag (BOX_DISABLED, KEY_ORDER, BOX_REPEAT,
       SHELL_OVERFLOW) with the beat one cycle early, on the edge of the
       clear and one cycle late, one flag cleared as another is set, each
       bit alone, bits 31:5 ignored, refused accesses to both addresses with
       every flag set, clears and REVISION reads in every phase, START then
       a clear, a fabric reset that keeps the flags, a compute reset with a
       clear waiting, and REVISION and a clear as the first accesses after it
   * - ``test=errors``
     - each flag-setting beat's flags worked out by the bench and checked
       against the vectors, ERRORS read and written back after up to four
       such beats of a case, the flag set again by the next beat of its
       cause, and NODE_EQUAL cleared right behind START
   * - ``test=ahb``
     - REVISION reads 1, a write to it and every refused size or alignment at
       both addresses end ERROR, word writes to ERRORS end OKAY
   * - reset runs
     - REVISION and a clear as the first accesses after each reset, both
       refused during a compute reset, and a clear waiting at a fabric reset
       at both access parities

The project's own scripts measure what the sign-off command does not: scan
shift through every chain, a four-state run with no unknown control output
after reset, every shell-bank read against the model's visits, clock
insertion delay and skew, the Vt mix, the outline, utilization, pin sides,
macro orientation and routing layers.

Known weaknesses
~~~~~~~~~~~~~~~~

The mutation check of the sign-off command catches 28 of 30 mutants over all
modules (93.3%) and 17 of 20 in control logic (85%), in the whole sign-off
runs of all three levels in run 37, on the sign-off testbench, which has no view of the
shell-bank reads or of the memories' clock pins.

The inverted test enable of a memory's clock gate survives that bench. With
it the gate stays open in the functional mode, so the memory takes every
clock edge again. Its outputs do not change, since the memory's own enable
still selects it, and only the power rises. Our own white-box check
``memory_clocks`` (``scripts/memory_clocks/run.py``) catches it. It runs the
sign-off bench's 12 runs with a probe bound to every memory clock pin, and
fails on a clock edge in a cycle without an access. It passes with 161,326
memory clock edges in all, and its must-fail case
``memory_clocks_bad_input`` applies this mutant as a patch
(``tests/cases/memory_gate_open_mutant.patch``), after which all 12 runs
fail.

The lane clear of reads issued past a box's end (``issue_lanes`` in
``ipu_sweep``) survives that bench. Without the clear, a visit that ends by
keys in one of the box's last two words still reads the banks at the slots
past the box's end until the redirect. Only the count and the addresses of
the shell-bank reads change. No port shows them, and the sign-off bench may
not reach inside the design to watch them.

Our own white-box check ``shell_reads`` (``scripts/shell_reads/run.py``)
catches it. It runs the sign-off bench's 12 runs at the grade's period with a probe
(``tb/gyor_ipu_bank_probe.sv``) bound into the bank macro, whose pins the RTL
and the netlists share. Every read of a timestep must follow the model's
visits: the counted reads from the box's first slot in steps of four, then at
most two squashed reads of a visit that ends by keys, each still starting
inside the box. Each run must pass and report its reads as checked on all four
banks. In a ci run of the own checks it passes with 27,331 reads in all. Its
must-fail case ``shell_reads_bad_input`` applies the mutant as a patch
(``tests/cases/lane_clear_mutant.patch``), and 11 of the 12 runs then fail,
the first of ``test=directed`` at the read of slot 12 past box 10 (three words
from slot 0). Only the workload run passes, since none of its visits ends by
keys.

The other three survivors cannot be told from the design at the ports by any
input sequence that keeps to the interface note, for the reasons below. Two of
them rest on the length of the compute reset. ``rst`` is the output of a
two-flop synchronizer on ``rst_n``, and the interface note keeps ``rst_n`` low
for at least four ``clk`` cycles with ``clk`` running, so ``rst`` is high at
three or more consecutive ``clk`` edges. We call the first two E1 and E2.

- The clear by ``rst`` of ``p6_valid`` in the visit planner, with the clear
  by START kept. The mutant loads ``p5_valid`` into ``p6_valid`` whenever the
  planner moves, in reset too. At E1 the reset clears ``p5_valid``, the queue
  pointers, the queue count and ``head_valid``, so the queue is not full and
  the planner moves. At E2 ``p6_valid`` therefore loads a cleared
  ``p5_valid`` and stays low from then on, as in the design. In the cycle
  before E2 it can push one stale entry, but that only writes an entry
  register and the head register. The pointers, the count, ``head_valid``
  and ``group_pushed`` are cleared again at E2, an entry is read only after a
  later push has written it, and the head register counts only while
  ``head_valid`` is set. Nothing else reads ``p6_valid``.
- The whole clear of ``key_valid`` in the sweep controller, by ``rst`` and by
  START. The mutant loads ``read_valid`` into ``key_valid`` in every cycle.
  ``read_valid`` is cleared at every reset edge, so ``key_valid`` is low from
  E2 on. In the cycle before E2 a stale word at the key stage can redirect,
  squash or stream, but every register that these reach is cleared at E2
  with the reset taking priority (``issue_active`` and the issue visit
  number, the hit credits, ``kill_valid``, the stream valid bits and
  ``tests_valid``). The issue fields without a reset are loaded from the
  planner again before the issue stage turns active. START is accepted only
  in the idle phase, and a START write in any other phase gets ERROR. In idle
  ``read_valid`` is already low. After a reset nothing is issued before the
  sweep starts, and a timestep ends with the last pair word, which leaves
  the array and the compaction well after the sweep's end slot, the last
  issue of the timestep. Loading ``read_valid`` at START thus gives the same
  zero as the clear.
- The hold of ``release_pending`` in the bridge. The mutant clears it at the
  first ``hclk`` edge after the slave's reset, without waiting to see
  ``ready_seen`` low. ``bridge_ready`` can then rise early only if
  ``ready_seen`` is high at the second edge after the reset, that is, if the
  compute half's ``ready_level`` was still high when the ``hclk`` half
  sampled it at the last edge of its reset. Either reset clears
  ``ready_level`` at the third ``clk`` edge after its pin falls (two
  synchronizer flip-flops and the register), 2.7 ns later at 1.1 GHz
  (2.5 ns at 1.2 GHz), or 3.6 ns (3.3 ns) if a synchronizer takes one more
  edge. The last reset edge of the
  ``hclk`` half comes at least 5 ns after the pin falls, because ``hresetn``
  is low for at least two ``hclk`` cycles and released on an ``hclk`` edge,
  and ``rst_n`` reaches that half through two ``hclk`` flip-flops of its own.
  ``ready_level`` rises again at the eleventh ``clk`` edge after the later
  reset is released, at least 9.1 ns later (8.3 ns at 1.2 GHz), while the ``hclk`` half leaves its
  reset within two ``hclk`` edges (5 ns) of that release. So ``ready_seen``
  is always low where it matters. The mutant differs only with a compute
  clock below about 600 MHz (800 MHz with the extra synchronizer edge), where
  the clear comes after the shortest fabric reset, above about 2.2 GHz, where
  ready returns before the ``hclk`` half leaves its reset, or with ``clk``
  stopped during a fabric reset. The interface note fixes ``clk`` at 1.1 GHz,
  or 1.2 GHz in the faster grade, both inside that range, and requires it to
  run through a fabric reset, so no bench run tests it.

Two behaviours rest on reasoning rather than on a run that could fail them.
The bridge's protection against repeating an old write after a fabric reset
(S6 in the review table) depends on ``hresetn`` being low for at least two
``hclk`` cycles, which the bench respects but cannot violate meaningfully in
a zero-delay simulation. An access that the compute domain completes as
``rst_n`` falls may end OKAY although the reset then clears its effect, as
the interface note states.

Weaknesses found in the closure work of run 09:

- ``shell_reads`` runs on the RTL only, not on the netlists, and its probe
  finds the shell banks by the text ``shell_bank`` in their instance names. A
  renamed bank leaves the sign-off bench silent about the reads, and the own
  check then fails.
- The skew limit is held on the late arrivals at one corner, over every sink
  with the memory clock pins, as the own clock check measures it (71.5 ps at
  SS). With the 5% derates, from the earliest early arrival to the latest
  late one, the spread is 98.2 ps at SS, most of it the memories that run
  ahead of the flops on purpose.
- A timer without the sign-off command's handling of clock gates, such as
  plain OpenSTA, passes no rising edge through a gate that ``scan_en`` holds
  open. The stand-alone shift SDC of the hand-off therefore leaves
  ``scan_en`` free, and a plain timer times every register there. The path
  records of the shift mode, which read the sign-off SDC, still leave the
  registers behind the gates out.

Weaknesses found in the power work of runs 12 to 16:

- Every memory power figure, and so most of the saving, rests on the
  memories' typical view, which charges the same energy on every clock edge.
- Against release 1.0, run 16's setup slack fell from +41.1 to +21.2 ps and
  its worst IR drop rose from 0.91% to 1.04%, with the placement that the
  frozen pins and the new gates gave. Both stay within their limits.
- The hand-off shift SDC times ``scan_en`` against each clock with the
  ports' minimum delay of 0. The ECO now times it the same way, against
  ``clk`` for the ``clk`` flops and ``hclk`` for the ``hclk`` flops, and
  repairs hold on both to its 5 ps margin (on run 15 a path to an ``hclk``
  flop had held by only 1.3 ps). The sign-off run holds ``scan_en`` constant
  and does not time it.
- The memory clock tap is chosen by arrival on estimated wires, and the
  routed skew came out up to 5 ps above the tree stage's estimate. The own
  clock check holds it on every layout.

Weaknesses found in the work on the 1.2 GHz grade (runs 18 to 20):

- Shorter adders in the array's cells and the visit planner, and a faster
  pick of the compaction's hits, gave the array's stage-1 paths
  50 ps or more of slack at placement, but raised the utilization at the start of
  placement to 54.45%, above the 53% that the frozen outline is sized for
  (run 19). They were taken back, so the 1.2 GHz grade closes with the
  arithmetic of release 1.1, and its worst setup path lies in a cell of the
  array (+30.5 ps on run 20).
- The tree stage's estimate of the insertion over every sink (369.6 ps at
  1.1 GHz, 366.0 ps at 1.2 GHz) lies above the 350 ps limit, although the
  routed and extracted figure is 300.4 and 298.0 ps. The flow therefore
  cannot hold the limit before routing, and a change to the tree is judged
  only after routing by the own clock check.
- The clock gates of the visit planner's queue head and of the issue fields
  are placed on the pointer loop's branch by their timing at FF on
  estimated wires. A gate tried on its own branch looked 10 ps late there and
  was 23 ps early once extracted, so the choice can turn with the wires. The
  own check ``pointer_loop`` counts the hold buffers on loop paths on each
  routed layout (0 at both grades on run 20).
- At 1.1 GHz global routing leaves 24 tracks of overflow on 21 gcell edges
  after repair (15 on run 16), which detailed routing clears.

Weaknesses of the spares of revision 1 (runs 25 to 28):

- No metal-only fix has been tried on the new layouts, and the flow has no
  stage that binds a patch to the spares (review row P6).
- The floorplan check's rule for taken spare flops (on a chain once a fix
  uses them) has not been seen to fail on a case with a taken spare.
- The tightest twentieth of the control registers, down to 36 ps at
  1.2 GHz in release 1.2, cannot take a one-gate fix through a spare at the
  bound. No trial fix measured the cost on the routed layouts; it rests on
  the Liberty tables and the wire model.
- The two grades' groups have different places and names, so a later fix is
  designed for each grade.
- The spare check reads the same query as the spare stage. A register that
  both leave out by mistake is judged against the 40 um bound only.

Weaknesses found in ECO 1 (runs 22 to 24):

- A first form of the ECO stage took the old cones from the release's
  synthesis and reused its nets at gates of the same name in the database.
  The patch was proved at the netlist level, but the final netlist failed
  gatesim with bit 0 of the read data stuck at zero. The reused gates kept
  their functions in the database, and the cause there was not isolated.
  The stage now works from the routed netlist, whose gates the proof covers.
- The search for changed end points takes the equivalence checker's
  diagnosis of up to five differing points a round. It proves the patched
  netlist only once the list is whole, so a point that differs but is never
  named would end the search with a failure, not with a pass.
- The points that the checker names in a round follow its counterexamples,
  which differ from run to run. At 1.1 GHz the second round copied other end
  points in run 24 than in run 23. Both runs ended at the same seven points
  and the same layout, but the intermediate rounds are not reproducible.
- The bench stops at its first failure, so on release 1.2's RTL
  ``test=errors_clear`` and ``test=ahb`` stop at the REVISION read before
  they reach the clear checks.
- The pauses of ``test=errors`` assume that a beat's flags are set within
  8 ``clk`` cycles after its credit returns. The interface note gives the
  latency only for a beat that finds the input buffer empty.
- The model still gives ERRORS only as the total of a timestep. The bench
  works out each beat's flags by its own ingest rules and checks them
  against the vectors' totals (review row E9).
- The fabric reset case of row E7 cannot tell a clear that is replayed after
  the reset and lands before the next beat sets its flag.
- The timed accesses of ``test=errors_clear`` leave out the clock phases in
  which a ``clk`` edge falls within 50 ps of the ``hclk`` edge.
- The review's rows name ``test=reset_both``, which in ECO 1's bench runs
  after ``test=reset_fabric`` in one run, ``test=reset_fabric,then=reset_both``.
- With the sign-off command's seed 3, the mutation check draws 24 of 30
  caught (80%, under the 85% bar). Every mutant of the register file in that
  draw is caught, and the survivors lie in release 1.2's logic. The seed
  that the sign-off runs use draws 28 of 30 and 17 of 20.


Weaknesses found in ECO 2 (runs 29 to 31):

- Every signal mask changes, M1 to M7 and V1 to V6. The router takes each
  touched net's wires out whole, and the tapped nets ran on M5 to M7, so no
  signal layer is held. A route that kept the old wires and added only the
  new branches was not tried.
- The binding takes the nearest free spare of each type. It weighs neither
  the slack of the path nor the cover that it leaves, so at 1.1 GHz the
  ``OAI21x1`` cover misses the 15 um bound (15.4 um, open in
  ``signoff/pending``) and at 1.2 GHz the STATUS read path holds +19.7 ps
  at sign-off, 8.4 ps less than release 1.4's worst path.
- The stage's own timing and the hand-off views' parasitics give that read
  path +3.2 and +3.3 ps, against the sign-off command's +19.7 ps; the
  binding report's slacks are therefore the flow's extraction, not
  sign-off's.
- The gate patches are written by hand on the grade's nets and proved by
  the stage and by sign-off. They are not synthesized from the RTL patch,
  so a second fix needs the same work at each grade.
- The floorplan check judges spare flops by their wiring: a taken flop is
  one with an input off its tie net or a driven output. Its must-fail case
  (``floorplan_eco_unlinked_bad_input``) changes the connectivity of the
  ECO's DEF only, with no wire drawn.
- The bench cannot check at the ports which of START and a waiting word wins
  in one edge, nor a STATUS read in the edge at which the flag is set, and
  its check that the counter holds enough credits ahead of the words
  assumes fewer than 16 words in flight.
- The fix's measured delay lies below the spare plan's estimate on this one
  read path; the estimate stays a model, not a measurement, for other
  paths.

Weaknesses found in the work on revision 2 and the small slot (runs 32 to
37):

- The 1.1 GHz grade's setup margin went from +42.4 ps (run 35) to +25.2 ps
  (run 37) when the netlist with HOME_DONE held was laid out, and its worst
  path is now the input budget of ``imp_valid[1]`` into the ingest. We did
  not trace the change.

- The taps of the loop sources' clock gates are chosen on estimated wires at
  FF and SS, and only the own clock check on the routed layout decides the
  skew. The 1.1 GHz grade's skew over every sink was 75.8 ps in run 35, a
  few picoseconds under the 80 ps limit, and is 65.4 ps in run 37.
- The control registers are locked through the tree and global-route
  repairs, so that setup repair's cell moves can no longer carry them away
  from their spares (they had moved up to 13 um). Setup repair then cannot
  move them along late paths; we did not measure what that costs apart
  from the other changes of run 35.
- Hold repair before routing still puts buffers on loop paths, and the ECO
  stage removes those whose paths keep 15 ps of hold at FF without them. A
  buffer that is needed stays, and the pointer loop check then fails.
- A uniform spare reach of 9 um, tried on all three levels when the 1.2 GHz
  cover failed, gave the small slot three hold buffers on loop paths that the
  ECO stage could not remove and lowered its setup estimate, so it was not
  taken. The lock of the control registers took its place.
- The 1.2 GHz pointer loop has read from +112.4 to +184.1 ps over runs 32
  to 37 as the layouts and the loop-source taps changed (+148.0 ps in run
  37); we did not trace the cause.
- The small slot's pins are the pin placer's places from its first
  floorplan, frozen as they came, with no tuning of the bands.
- The hand-off notes explain a gap above 10 ps from the worst paths on each
  side only. The gap at every level of release 1.6 is below 10 ps, so no
  explanation was needed there; the method was checked on release 1.5's
  1.2 GHz ECO level, whose gap was 16.5 ps.

