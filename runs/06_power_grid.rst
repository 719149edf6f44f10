Run 06: power grid for IR drop and V1 spacing
=============================================

Run 05 left two faults in the layout: 73 V1.S.3 markers and a static drop of
5.0% on VDD and 3.2% on VSS over the pair queue, against 2% per rail.

The V1.S.3 markers lay on the M5 strap pitch (x = 51.01 and 56.41 um, 5.4 um
apart), at the via stacks that pdngen dropped from the M5 straps straight to
the M1 rails. Those stacks left V1 cuts with no M2 end-cap beside the
router's own. The grid now doubles the rails on M2 and starts the stacks
there.

The drop map in 20 um tiles showed 5 to 11 mV over most of the core and a
peak of 35 mV over the pair queue. Its current map showed why: the pair
queue, flush with the east edge, drew its 3 mW through one M5 strap, since
at the core's 5.4 um pitch only one or two straps of each net cross an
8.36 um macro, and no M7 or M9 strap reaches it. We gave the memories a
macro grid of their own and measured each step with the sign-off ir check
alone:

.. list-table::
   :header-rows: 1

   * - Layout
     - VDD drop
     - VSS drop
     - V1.S.3
   * - run 05, core straps only
     - 35.1 mV, 5.01%
     - 22.3 mV, 3.19%
     - 73
   * - M2 rails, memory M5 and M6 straps
     - 84.6 mV, 12.1%
     - 27.1 mV, 3.88%
     - 0
   * - memory straps on M5 to M7, joined to the core's M8
     - under 2%
     - 16.6 mV, 2.38%
     - not run
   * - M8 and M9 at the M7 pitch of 10.8 um
     - 5.1 mV, 0.74%
     - 0.73%
     - 0

The second step made VDD worse: the macro grid takes the memories' area from
the core grid, and its M6 straps reached no M7 strap near the east edge, so
the pair queue was fed through a single M6 strap at its bottom edge. With M7
straps of its own, tied to the core's M8, the VDD drop fell under 2%. VSS was
then fed through one M8 strap, the only one of that net that crossed the pair
queue at a 21.6 um pitch; at 10.8 um two cross it and the drop is 0.73%.
M8 and M9 carry no signals, so the finer pitch costs no routing. With the
rails doubled on M2 the global router's capacity adjustment went from 25%
to 15% (run 04), and detailed routing still ends with no marker.

The last row is the whole sign-off run on that layout, which passed every
check but the three whose open rows had nothing left under them (ir, drc and
record). Its figures are in ``runs/signoff.csv``: setup slack +33.8 ps at SS,
hold +11.5 ps at FF, 69.6 mW on the workload. All power and drop figures rest
on the macros' typical-only views and 3 mW per macro, and are estimates.
