Run 34: loop sources clocked by SS as well, and no hold buffer in the loop
==========================================================================

Run 34 rebuilds all three levels from the clock tree stage on (commits
27e55b0 and d306d79) to clear the two faults that run 32 found: the skew of
82.5 ps over every sink at 1.2 GHz and the hold buffer on a loop path at
1.1 GHz.

*Skew.* The tree stage hangs the clock gates of the queue head and of the
issue fields, whose registers launch into the loop, on a net of the loop
buffer's branch. It took the first net that clocks their registers at or
after the loop's at FF, so that hold repair puts nothing on the issue
stage's inputs. A gate's delay grows more from FF to SS than the
buffers', so at 1.2 GHz the only such net (+12.0 ps at FF) put the queue
head's registers 33.9 ps after the loop at SS and last of all sinks. The
stage now also tries every net through a clock buffer of the gate's own
(``BUFx12f``), and of the taps that are not ahead of the loop at FF takes
the one that clocks the registers earliest at SS. The estimates of the
1.2 GHz queue head show the choice:

.. code-block:: text

   pointer loop: u_sweep.u_planner.u_head_gate.u_cell on clknet_leaf_12_clk_root, -5.4 ps from the loop at FF, 32.0 ps after the earliest flop at SS
   pointer loop: u_sweep.u_planner.u_head_gate.u_cell on clknet_leaf_12_clk_root through a buffer, +4.3 ps from the loop at FF, 46.3 ps after the earliest flop at SS
   pointer loop: u_sweep.u_planner.u_head_gate.u_cell on clknet_4_0_0_clk_root, +12.0 ps from the loop at FF, 64.8 ps after the earliest flop at SS

A first try let a gate run up to 8 ps ahead of the loop at FF and took
the plain ``clknet_leaf_12`` net (-5.4 ps). It gave 69.2 ps of skew, but
hold repair then put 11 buffers on loop paths at 1.2 GHz and the loop's
slack fell from +184.1 to +92.2 ps, so that rule was dropped. The pointer
loop check then only counted such buffers; it now fails on any (commit
67a3a32), and its must-fail case renames a cell of the loop's worst path as
hold repair names its buffers (commit b3b9643).

*Hold buffers in the loop.* Hold repair runs on estimated wires before
routing, and on the routed layout some of its buffers are no longer
needed. The ECO stage now removes a hold buffer on a loop path when every
path through it keeps ``HOLD_SLACK_MARGIN`` (15 ps) at FF without its
delay, and routes the changed nets again. It removed 1 buffer at 1.1 GHz
(``hold6367``, 42.0 ps of hold with it and 30.4 ps without) and 7 at each of
the other levels (20.1 to 31.4 ps left without them).

.. list-table:: Run 34 against run 32 (grades) and run 33 (small slot), own checks on the routed layouts
   :header-rows: 1

   * - Figure
     - 1.1 GHz
     - 1.2 GHz
     - small slot
   * - skew over every sink at SS
     - 76.0 to 76.0 ps
     - 82.5 to 70.9 ps
     - 69.2 to 57.8 ps
   * - insertion at SS
     - 316.2 to 316.2 ps
     - 329.7 to 311.5 ps
     - 301.6 to 290.9 ps
   * - queue head's tap, at FF and SS from the loop
     - unchanged, +9.9 and +29.2 ps
     - +12.0, +33.9 to +4.3, +21.8 ps (buffered)
     - +12.0, +30.9 to +0.3, +13.5 ps (buffered)
   * - hold buffers on loop paths
     - 1 to 0
     - 0 to 0 (11 in the first try)
     - 0 to 0
   * - pointer loop at SS
     - +138.7 ps
     - +184.1 to +112.4 ps
     - +196.0 to +156.8 ps
   * - setup at SS and hold at FF after the ECO stage (flow's extraction)
     - +35.4, +14.9 ps
     - +25.1, +14.3 to +20.6, +14.1 ps
     - +28.8, +14.2 to +26.8, +11.8 ps

At 1.1 GHz no buffered tap beats the plain one, so its tree is unchanged.
The 1.2 GHz loop's slack fell from +184.1 to +112.4 ps. We did not trace
that change, and the loop keeps over 110 ps in one cycle. Run 35 changes
the layouts once more, and its figures are the release's.
