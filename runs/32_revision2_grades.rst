Run 32: both grades of revision 2 in release 1.2's slot, first layouts
======================================================================

Run 32 is ``make GRADE=1100 layout handoff`` and ``make GRADE=1200 layout
handoff`` side by side on commit c87a29b, whose ``rtl/`` and ``tb/`` are
revision 2 from the lock (release 1.4's with ECO 2's patches applied), and
then ``make signoff-command`` at each grade in turn. The flow, floorplan,
pins and clock tree settings are release 1.4's. Each layout took about 8
minutes to GDS and 3.5 minutes more for the hand-off views. Each sign-off
run took about 10 minutes.

.. code-block:: text

   SIGNOFF FAIL gyor_ipu (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gyor_ipu_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 1.1 GHz record check compared the new layout with release 1.5's rows
(wire length 448,060 um against release 1.4's 438,680 um, which release 1.5's record still held for this level) and failed, as it
must until the record is written again. Every other check passed.

.. list-table:: Run 32 against release 1.5 (run 31), sign-off figures
   :header-rows: 1

   * - Figure
     - 1.5, 1.1 GHz
     - Run 32, 1.1 GHz
     - 1.5, 1.2 GHz
     - Run 32, 1.2 GHz
   * - setup at SS
     - +32.0 ps
     - +41.1 ps
     - +19.7 ps
     - +29.7 ps
   * - hold at FF
     - +14.7 ps
     - +14.5 ps
     - +14.0 ps
     - +13.3 ps
   * - workload power
     - 54.90 mW
     - 54.70 mW
     - 57.87 mW
     - 57.75 mW
   * - cells at synthesis (release 1.5: of its patched RTL)
     - 49,214
     - 49,214
     - 50,175
     - 50,175
   * - wire length
     - 439,019 um
     - 448,060 um
     - 452,865 um
     - 457,160 um

The own checks then found two faults that sign-off does not judge:

- At 1.2 GHz the own clock check failed at SS: 82.5 ps of skew over every
  sink against the limit of 80 ps (329.7 ps insertion). The latest sinks
  were the 64 registers of the visit planner's queue head behind
  ``u_sweep.u_planner.u_head_gate``, 40 ps after the 99th percentile of
  all sinks (286.8 ps), and the earliest ``u_array.array_index[30]`` at
  247.2 ps. The tree stage had hung the queue head's clock gate on the tap
  that clocks its registers just after the loop's at FF (+12.0 ps), which
  put them 33.9 ps after the loop at SS. At 1.1 GHz the same choice gave
  76.0 ps.
- At 1.1 GHz one hold buffer stood on a pointer loop path (``hold6367``,
  from ``u_regs.step_start`` through the loop's select into
  ``u_sweep.u_planner.queue_write_pointer``). The pointer loop check then
  only counted such buffers, so it passed. On the routed layout the path
  keeps 30.4 ps of hold at FF without the buffer, which hold repair had put
  in on estimated wires.

Run 34 fixes both. The release 1.5 layouts had 0 loop hold buffers and
skews of 63.3 and 64.9 ps.
