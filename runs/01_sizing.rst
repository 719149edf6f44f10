Run 01: first synthesis and the choice of ROWS
==============================================

We synthesized the whole block at the SS corner (909 ps, LVT, SLVT and RVT
allowed, registers kept by name) before any layout, to set ROWS from a
measured count, as the plan asks.

.. list-table::
   :header-rows: 1

   * - ROWS
     - Cells
     - Registers
     - Cell area (um2)
     - Estimated worst slack (ps)
   * - 8
     - 37,696
     - 11,840
     - 10,760
     - -74
   * - 12
     - 49,324
     - 15,205
     - 12,691
     - -221

The array alone synthesized to 18,035 cells at 8 rows and 27,307 at 12, about
2,300 cells a row, against the plan's estimate of 35,000 for 8 rows. The rest
of the block is about 19,600 cells, above the plan's 15,000, mostly the
source-box table (2,100 flip-flops) and the visit planner.

We set ROWS to 12, the largest count that the plan accepts, which brings the
block nearest 50,000 cells. Peak throughput rises to 48 tests per cycle.

The estimated worst path at 12 rows ran from the array's group number
through the multiply by ROWS into all 20 hit-FIFO entries (-221 ps). The
array now registers the home-index base (group times ROWS) in its east stage.
The next worst was the compaction's extraction loop (-189 ps), where the zero
test of the remaining hits drove the load select of every hit bit. The work
register is now loaded only when it is empty, at the cost of one bubble per
FIFO entry.

.. list-table:: After both fixes, ROWS 12
   :header-rows: 1

   * - Cells
     - Registers
     - Estimated worst slack (ps)
     - Worst path
   * - 48,889
     - 15,207
     - -119
     - row 8, home atom to the box distance register

These slacks come from the synthesis estimate (ideal clock, fan-out wire
model, before repair). The bench passed every run on both changes (43.95
tests per cycle, 91.6% of the peak). Not run: placement of the 12-row
netlist, which is the next record.
