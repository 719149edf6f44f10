Run 25: revision 1 with the first spare plan
============================================

Run 25 is the first layout of revision 1, the RTL of release 1.2 with ECO 1
in it, at both grades, with the first spare plan: groups planned 15 um from
each control register against a 20 um bound, 35 um from the others, 16
spares and one tie cell a group. The control registers were those of words
of at most 32 bits, synchronizers included. The layouts were built in their
own build folders (``make START_DIR=build/r25_flow layout``, and the same
with ``GRADE=1200``), and the whole sign-off command ran once on the
1.1 GHz layout.

The run decided two things. Timing closes with the spares at both grades at
the first try, and the sign-off command's logic and layout checks take the
spares without an entry:

- ``equiv`` proved 15,784 of 15,784 registers' next states and 15,776
  clocks and resets equal to the synthesized netlist. The 72 spare flops
  are among neither count, since they drive nothing and no compared cone
  reaches them.
- ``rtl`` proved 15,736 registers and left 48 to its random runs, as for
  release 1.2, with no difference in 64 runs.
- ``structure`` found no unlisted latch, loop, constant output, unread
  input, undriven net or fighting drivers. Open spare outputs and tie nets
  are not findings.
- ``lvs`` traced 61,492 nets with no open or short, the tie nets among
  them.
- ``power`` counts the spares' leakage and the spare flops' clock pins.

The flow's own equivalence step proved the netlist with the spares equal to
the RTL in 30 s (registers free, ``scan_en`` held low).

.. code-block:: text

   SIGNOFF FAIL gyor_ipu (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The record check failed because ``runs/signoff.csv`` still held release
1.2's rows: the wire length was 438,320 um against 450,110 um recorded.

.. list-table:: Run 25 against release 1.2 (run 20)
   :header-rows: 1

   * - Figure
     - Release 1.2, 1.1 GHz
     - Run 25, 1.1 GHz
     - Release 1.2, 1.2 GHz
     - Run 25, 1.2 GHz
   * - setup at SS, sign-off
     - +31.9 ps
     - +35.8 ps
     - +30.5 ps
     - not run
   * - hold at FF, sign-off
     - +13.5 ps
     - +14.4 ps
     - +14.1 ps
     - not run
   * - setup and hold, the flow's extraction
     - +24.4, +14.6 ps
     - +27.0, +14.8 ps
     - not recorded
     - +23.1, +13.8 ps
   * - power as sign-off reports it
     - 54.33 mW
     - 54.59 mW
     - 57.81 mW
     - not run
   * - cells at synthesis, placed
     - 49,221, 56,683
     - 49,285, 56,448
     - 50,572, 57,341
     - 50,011, 58,013
   * - spare cells, groups
     - none
     - 576, 36
     - none
     - not counted

The synthesized netlists have 64 cells more (1.1 GHz) and 561 fewer
(1.2 GHz) than release 1.2's for a change of about ten gates, as ECO 1's
patched synthesis had, so the respin's paths are its own.

Found by the review
-------------------

The review of the spare plan (rows P1 to P13 of the design review) showed
that the 20 um bound rested on 53 ps for a one-gate fix, where the mostly
RVT drivers, the slews, the end point's setup and the derate make it about
85 ps. The plan was fixed for run 26: a 15 um bound, words up to 64 bits,
no synchronizers, a tie-high cell in each group, and the gates that a group
holds once at its middle.
