Run 19: shorter logic, the tree's new rules, and the area they cost
===================================================================

Run 18 left 8 ps at the ports and 33 ps inside at 833 ps. Run 19 took three
sets of changes to both grades at once and was read by a whole sign-off run
at each grade.

RTL
---

Each class of run 18 was shortened at its cause, with no cycle moved at any
port and no stage added:

- The pair output forms its next credit count for both values of
  ``pair_credit`` from registers, so that the port only drives the last
  select (synthesis had folded the input into the count's adder, and both
  values are kept as nets).
- The ingest forms its next occupancy for both cases from registers, and the
  import link's beat selects between them.
- The comparator cell keeps each absolute difference as a part and a one from
  a carry-select add, and tests the sum by adding the complement of its limit
  in two carry-save rows, so that one carry decides.
- The box distance is added the same way in the rows and the visit planner.
- The compaction picks its two hits from one prefix tree.
- The first row selects its home atom by the group marker alone, the ingest
  looks its frame offset up one stage later, and the planner registers the
  tie order of every source box.

After the tree, at 833 ps on estimated wires, the cell's classes went from
-4.6 and +1.3 ps to -1.9 and +41.0 ps, the planner's distance from -4.4 to
+26.1 ps, the compaction's word from +3.5 to +39.5 ps, and both port classes
to above +80 ps. The bench gave the same cycles in every run (10,916 on the
workload), and the equivalence proof passed.

Clock tree and ECO
------------------

- Each memory's clock gate now takes the tap on its leaf's branch that clocks
  the memory nearest 60 ps ahead of the latest flop (``CTS_MEMORY_LEAD``),
  never closer than 10 ps to the skew limit, in place of a fixed depth. At
  833 ps the read paths out of the memories kept about 190 ps and the paths
  into their address pins about 90 ps, so the lead serves hold at their
  inputs.
- The ECO times ``scan_en`` against ``hclk`` as well, with the fabric inputs'
  budget, and repairs its hold toward both clocks.
- The pointer loop's ungated registers share one leaf buffer of their own,
  hung where they arrive nearest their old mean, and the clock gates of the
  planner's queue head and of the issue fields, whose registers launch into
  the loop, are hung on that buffer's branch at the net that clocks them
  just after the loop at FF.

.. list-table:: Pointer loop at SS on the routed layout (path report)
   :header-rows: 1

   * - Layout
     - Loop slack (ps)
     - Hold buffers on loop paths
   * - run 18, 1.2 GHz, release 1.1's flow
     - +57 after the tree
     - not counted
   * - run 19, 1.2 GHz, loop on one leaf
     - +123.2
     - 21
   * - run 19, 1.1 GHz, loop on one leaf
     - +158.4
     - 0
   * - trial, 1.2 GHz, gated sources on the loop's branch
     - +135.2
     - 0
   * - trial, 1.1 GHz, gated sources on the loop's branch
     - +238.6
     - 0

The 21 hold buffers of run 19 sat on the issue stage's inputs, on short
paths from the planner's queue head, which is behind a clock gate and ran
about 30 ps ahead of the loop's leaf at FF. Hung on the loop's branch, the
gate clocks the queue head after the loop, and hold repair puts nothing into
the loop.

Sign-off
--------

.. list-table:: Run 19, whole sign-off runs
   :header-rows: 1

   * - Figure
     - 1.1 GHz
     - 1.2 GHz
   * - verdict
     - SIGNOFF PASS (record written, not compared)
     - 28 passed, record failed (no rows yet)
   * - setup WNS at SS, ps
     - +39.8
     - +28.6
   * - hold WNS at FF, ps
     - +13.2
     - +14.3
   * - power, sign-off figure and the block's own, mW
     - 55.12 and 34.12
     - 58.87 and 37.87
   * - cells at synthesis
     - 53,035
     - 52,926
   * - mutants, all and control
     - 90.0% and 85%
     - 90.0% and 85%

Two mutants of the new adders survived the bench (a carry of the planner's
first carry-save row, and one carry term of a cell's low segment). An own
check of the adders against the arithmetic sum, with both mutants as
must-fail cases, caught them.

The own floorplan check failed at both grades: the starting utilization was
54.45% in the frozen outline, against the 53% target and its 1% tolerance
(53.02% in release 1.1, 53.32% for release 1.1's RTL at 833 ps in run 18).
The new arithmetic added 3.1% of cell area, about 300 um2, most of it in the
48 cells, and the outline cannot grow, since both grades must fit the same
slot. Removing the tie-order registers and the later frame-offset lookup gave
back only 12 um2 at synthesis.

Decision
--------

The outline and its starting utilization are fixed targets, while run 18
showed that the flow's repair closes the array, the planner and the
compaction at 833 ps with about 33 ps to spare. We therefore took back the
cell, distance, compaction, first-row, frame-offset and tie-order changes and
the adders' own check, and kept the two port-path changes, which cost no
area and lift the two worst paths of run 18. The tree and ECO changes stay.
Run 20 is that design.

Both grades' hand-off views were written and loaded on run 19's layouts, and
the two LEF abstracts gave one slot. At 1.2 GHz the own checks were stopped
after the four-state check of the netlist, which passed, so the scan shift,
pointer loop, hand-off and clock checks did not run there; at 1.1 GHz no own
check ran on run 19's layout.
