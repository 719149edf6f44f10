Runs 12 to 16: power recovery on the workload
=============================================

Run 11 showed that the block's own 48.4 mW on the workload at TT went mostly
to clock edges that do no work: 24.7 mW in the memories, whose views charge
their clock energy on every edge, and 13.3 mW in registers and 6.3 mW in the
clock tree. Each idea below was judged on the sign-off power check of a
routed run (``signoff run --only power`` on that layout), and broken down by
``scripts/power_breakdown.py``. Sign-off's figure carries 21.0 mW more than
the block's own, the 3 mW per memory that the limits add. Every memory figure
rests on the typical-only view and is an estimate.

.. list-table:: Workload power at TT, mW
   :header-rows: 1

   * - Run
     - Change
     - Sign-off figure
     - Own
     - Memories
     - Registers
     - Clock tree and gates
     - Combinational
   * - 11
     - release 1.0
     - 69.40
     - 48.40
     - 24.69
     - 13.28
     - 6.41
     - 4.02
   * - 12
     - memory clock gates
     - 55.44
     - 34.44
     - 10.67
     - 13.27
     - 6.50
     - 4.00
   * - 13
     - cutoff copies and hit lines gated
     - 53.93
     - 32.93
     - 10.66
     - 12.58
     - 5.82
     - 3.86
   * - 13, trial
     - BUFx6f added to the tree's buffers
     - 54.16
     - 33.16
     - 10.67
     - 12.61
     - 6.05
     - 3.83
   * - 14
     - hit lines open in reset, memory tap at the third stage
     - 54.70
     - 33.70
     - 10.67
     - 12.61
     - 6.49
     - 3.93
   * - 15
     - memory tap at the second stage
     - 54.66
     - 33.66
     - 10.67
     - 12.60
     - 6.46
     - 3.93
   * - 16
     - pins frozen at release 1.0's places, tap at the third stage
     - 54.41
     - 33.41
     - 10.67
     - 12.62
     - 6.14
     - 3.98

Memory clock gates (run 12)
---------------------------

Each memory now takes its clock through a gate of its own, enabled by its
access, which the review rows M1 and M2 shaped: a strong SLVT gate cell
(ICGx8DC) takes the place of the buffer that clocked each memory from the
tree, and the tree script moves the gate's clock pin, not the memory's, to the
tap. The memories fell from 24.69 to 10.67 mW. The shell banks keep most of
their power, since the sweep reads them on 76.9% of the cycles. The home banks
fell from 6.18 to 0.48 mW and the pair queue from 6.05 to 0.47 mW. The bench
kept its 10,916 cycles and 43.95 tests per cycle.

Register clock gates (run 13)
-----------------------------

The breakdown named about 1,500 registers on the free clock that seldom
change. Two groups hold exactly what a free clock would give them and could
be gated without changing a cycle: the array's per-row copies of the cutoff
and sum limit (300 registers), clocked now only while a new cutoff walks east,
and the hit alignment lines (264 registers), clocked only while they hold or
take a hit. Registers fell by 0.69 mW and the tree by 0.68 mW, since the leaf
buffers behind the new gates stop too. The planner's distance pipeline (0.9
mW) was left alone: it moves whenever its queue has room, so its enable is
nearly always true, and a gate on its valid bits would change what it holds.

The own four-state reset check then failed on run 13's netlist, with 6,479
unknown output samples, the first on ``pair_valid``. A hit line's gate was
enabled by the line's own contents, which are unknown before reset, so the
kit's cell models never passed a clean edge to reset them. The gates are now
also enabled in reset (run 14), and the check passes on the netlist.

Clock tree buffers (run 13, trial)
----------------------------------

The leaf buffers take 5.0 mW of the tree's power, 2.1 mW of it inside the
BUFx12f cells. With BUFx6f added to the list, the tree builder used it for
only 144 buffers and added 161 more buffers in all. The flops' insertion at
the tree stage rose from 335 to 345 ps at SS and their skew from 39 to 50 ps,
and the power rose by 0.23 mW, so the list stays as it was.

Memory clock tap and hold (runs 14 and 15)
------------------------------------------

With the gates in place the memory clock was taken again from the third
stage below the root, but in run 14's tree that tap lies deep, the memories
were clocked at about 269 ps at SS, near the flops, and their inputs took
1,558 hold buffers against 392 in release 1.0. Taps nearer the root, with the
own clock check over every sink on the routed layout:

.. list-table::
   :header-rows: 1

   * - Memory gates taken from
     - Hold buffers, memory inputs
     - Placed cells
     - Skew over all sinks, SS and FF
   * - the third stage below the root (run 14)
     - 1,558
     - 57,098
     - not measured
   * - the second stage (run 15)
     - 749
     - 56,288
     - 74.9 and 51.3 ps
   * - the first stage
     - 83
     - 55,769
     - 116.8 and 83.2 ps, both over the limit

In run 15's tree the second stage was the earliest tap that kept every sink
within 80 ps. It saved 810 hold buffers, but only 0.04 mW, since the buffers
sit on memory inputs that seldom switch. Run 15's tree also came out with 20
more leaf buffers than run 13's, which accounts for most of its 0.7 mW over
run 13.

Pins (run 16)
-------------

Run 15 passed sign-off, but a comparison of its pins with release 1.0's
showed that 299 of the 351 signal pins had moved along their edges (``hclk``
from x = 41.196 to 27.084 um, ``scan_en`` from 80.268 to 17.868 um). The pin
placer places them from the netlist, which the new gates had changed. The
floorplan now places every signal pin from a table written from release
1.0's floorplan (``flow/pin_places.txt``, by ``scripts/pin_places.py``), and
the floorplan check's ``frozen_pins`` compares the layout with that table. It
was seen failing on a table with ``hclk`` moved by 0.144 um.

With the pins back, the placement and the tree changed again, and the tap at
the second stage now clocked the memories 107.3 ps ahead of the latest flop
at SS, over the limit, with 13 hold buffers on memory inputs. The third
stage gives 73.7 ps at SS and 54.1 ps at FF, with 544 hold buffers on memory
inputs and 55,921 placed cells, and run 16 keeps it. The arrival that a depth
gives depends on the tree, so the tap is checked on every layout by the own
clock check, and a tap chosen by arrival would be the next step.

Scan enable hold
----------------

Once the stand-alone shift SDC left ``scan_en`` free, its own paths were
timed for the first time. On run 13's layout the scan input of
``u_sweep.u_planner.p4_distance[71]``, next to the port buffer, missed hold
by 25.4 ps at FF with the port's minimum delay of 0. The ECO now lifts the
case value on ``scan_en``, repairs hold on those paths and lets their setup at
1.1 GHz stand, which ``scan_en`` has no need of. On run 15 the worst
``scan_en`` hold at FF was +33.1 ps before the ECO, so the ECO had nothing to
do. On run 16 it was -47.4 ps, and the ECO round mended it: the hand-off's
shift mode then holds by +15.2 ps at FF, as the functional mode does. The
hand-off load found no untimed endpoint in either mode.

What was not done
-----------------

- Threshold voltage: leakage is 1.0 mW of the block's own power, 0.9 mW of
  it in the memories' views, so a swap of logic cells to RVT could save
  about 0.1 mW. SLVT is 10.9% of the cells in run 16.
- The array's stream and stage-1 registers (7.8 mW) load on every cycle of
  the sweep and change 12% of their bits. No gate saves anything there.

Run 16
------

Run 16's whole sign-off run gave SIGNOFF PASS (28 checks) and wrote
``runs/signoff.csv``. The own checks passed 14 of 14.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  clocks       16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   figures: ... power_mw=54.414 ... setup_slack_ns=0.021206 hold_slack_ns=0.01465
   SIGNOFF PASS gyor_ipu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 10)
     - Run 16
   * - setup at SS, hold at FF (sign-off)
     - +41.1, +12.7 ps
     - +21.2, +14.7 ps
   * - pointer loop, worst endpoint at SS (path records)
     - +165.8 ps
     - +110.8 ps
   * - insertion and skew over every sink, SS
     - 272.3, 71.5 ps
     - 300.8, 73.7 ps
   * - static IR drop
     - 0.91%
     - 1.04%
   * - placed cells, hold buffers
     - 55,569, 1,720
     - 55,921, 2,122
   * - SLVT share
     - 9.1%
     - 10.9%

The setup slack fell by 20 ps. The worst path is now the ``pair_credit``
input into the output credit counter, and the next ones lie in the
compaction and the array, so no single change caused it. The pointer loop
lost 55 ps. Its worst path, from ``key_nibble_greater[4]`` to
``issue_words_left[2]``, now launches 24 ps later than it captures, across
two branches of the tree, and ends in a hold buffer of 44 ps that the
endpoint's hold repair added. Every target still holds.
