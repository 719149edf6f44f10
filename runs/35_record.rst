Run 35: the three levels of revision 2 signed off, with the record written
==========================================================================

Run 35 came in two tries.

*First try.* ``make signoff SIGNOFF_FLAGS=--record`` in the working
checkout, on the flow of run 34 (commit b3b9643 with the small slot's
digest), from 20:35:05 to 21:31:15. The layouts, hand-off views and sign-off
runs of all three levels passed (``SIGNOFF PASS``, 28 checks each, the
record written). The own checks then failed ``spares_final`` at two
levels:

.. code-block:: text

   FAIL  spares_final   spare_check: FAIL 5 problems, first NAND2x1_ASAP7_75t_L control cover 15.3 um from the nearest spare, above 15 um, at u_compact.hit_credit_return\[0\]$_SDFF_PP0_      (1.2 GHz)
   spare_check: FAIL 5 problems, first NAND3x1_ASAP7_75t_L control cover 15.9 um from the nearest spare, above 15 um, at u_regs.pair_waited$_SDFFE_PP0P_                               (small slot)

Both registers had been moved by the tree stage's setup repair, which moves
cells along late paths: ``u_regs.pair_waited`` from (135.9, 87.2) to
(122.8, 99.4) um in the small slot, and ``u_compact.hit_credit_return[0]``
from (140.1, 94.8) to (135.1, 90.7) um at 1.2 GHz, beyond the 5 um that the
spare plan allows for moves after the spare stage. A spare reach of 9 um in
place of 10 um, tried on all three levels in folders of their own, passed
the spare check everywhere but left three needed hold buffers on loop paths
in the small slot and lowered its setup estimate at the ECO stage from
+26.0 to +11.9 ps, so it was not taken. Instead the control registers are
locked through the repairs of the tree and global-route stages (commit
8c4e79a). With the lock, the small slot's ECO stage first put a new hold
buffer on a loop path (``hold8305`` into ``u_sweep.issue_words_left[6]``,
39.4 ps of hold with it): its hold repair had timed the nets of the removed
buffers without parasitics. The removal now comes after that repair
(commit 8452682).

*Second try.* The three layouts were rebuilt from the floorplan on (from
the tree stage on for the ECO order), and ``make signoff-command
SIGNOFF_FLAGS=--record`` ran at each level in turn on commit 8452682, from
22:02:53 to 22:38:15. Each run wrote its level's rows of
``runs/signoff.csv``, committed as c4b9ee7.

.. code-block:: text

   SIGNOFF PASS gyor_ipu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gyor_ipu_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gyor_ipu_small: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks of these layouts ran in run 36. Before it, the spare, clock
and pointer loop checks were run by hand on them:

.. list-table:: Run 35, second try
   :header-rows: 1

   * - Figure
     - ``gyor_ipu``
     - ``gyor_ipu_1200``
     - ``gyor_ipu_small``
   * - setup at SS, hold at FF (sign-off)
     - +42.4, +14.8 ps
     - +28.6, +14.5 ps
     - +35.3, +13.6 ps
   * - workload power (sign-off)
     - 54.75 mW
     - 57.69 mW
     - 54.69 mW
   * - static IR drop, worst rail
     - 1.01%
     - 1.12%
     - 0.90%
   * - ``clk`` insertion and skew at SS over every sink
     - 315.7, 75.8 ps
     - 310.9, 70.2 ps
     - 288.9, 58.0 ps
   * - pointer loop at SS, hold buffers on loop paths
     - +145.8 ps, 0
     - +126.2 ps, 0
     - +155.9 ps, 0
   * - loop hold buffers removed by the ECO stage
     - 0
     - 7
     - 10
   * - farthest spare from a control register, from any register
     - 12.2, 36.7 um
     - 12.5, 36.5 um
     - 11.7, 35.7 um
   * - global route, tracks over capacity after repair
     - 0
     - 0
     - 4

CI (``bash .ci/run`` with ``CI=true`` and an empty ``HOME`` in a fresh
clone of 8452682) passed in 7 min 44 s beside the first of these sign-off
runs, so it was not timed alone.
