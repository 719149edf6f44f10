Run 22: ECO 1 on the release 1.2 databases, the method
=======================================================

Run 22 is the series of ECO stages and sign-off runs that settled how ECO 1
enters the routed databases of release 1.2. Each grade's release database was
rebuilt first, with every stage's inputs unchanged, so the ECO started from
run 20's routed layouts. The RTL patch was the one that is committed, and the
bench was still release 1.2's, which expects ERROR at 0x02C. Every figure
below is the flow's own on extracted wires unless it is marked as sign-off's.

First patch
-----------

The first stage copied each changed end point's cone from the patched
synthesis into the database, swept the old cones, placed the new cells at the
mean place of their neighbours with the start cells locked, and routed
incrementally. The flow's repair round then ran on extracted wires.

::

    eco: before, setup -96.5 ps at WC, ..., 172 slew and load violations     (1.1 GHz)
    eco: before, setup -332.6 ps at WC, ..., 335 slew and load violations    (1.2 GHz)
    setup_wns_WC_ps -4.1                                                     (1.2 GHz, after the round)

The copied gates came at synthesis sizes and unbuffered, and the legalizer
had moved 184 of them by up to 12 rows, since the rows around their mean
places were full. The worst path after the round ran from a box entry's
``node`` register, whose output now also drove a far copied inverter
(197 ps of slew), through the copied node comparison into ``errors[3]``.
The 1.1 GHz grade closed at +10.7 ps after the round, and its sign-off run
passed equiv, frozen and slack (+20.7 ps).

Repair of the new cones
-----------------------

The patch stage now repairs slew, load and setup of the new cones on global
routes before detailed routing, with every start cell and every untouched net
held. Setup on global routes went from -252.4 to +21.0 ps at 1.2 GHz, and
the round on extracted wires then found nothing to repair (+23.3 ps).

At 1.1 GHz that layout had moved eight start cells by one to nine sites in
two rows near the register file. The router's timing repair legalizes the
buffers that it adds and moves their neighbours, and the start cells were
locked only for the detailed placement after it. The stage now locks them
before the repair, and no start cell has moved since. Start fill put back
under its own name also overlapped four of those moved cells, so the core is
now filled anew.

Old cones from the routed netlist
---------------------------------

To copy fewer cells, the copy stopped at nets whose cone has the same
structure as a net of the release's synthesis, and took that net's gate in
the database by its name. The search proved the synthesis with the copied
cones equal to the patched synthesis. The sign-off run of that 1.1 GHz
layout, however, failed gatesim on the final netlist in 11 of 12 runs with
bit 0 of the read data at zero:

::

    fail final/test=workload: ... register 0x028: expected 0x00000603, got 0x00000602

The 91 reused gates had the same function in the database as in the
synthesis, and the cause inside the database was not isolated. The search
now starts from the release's routed netlist itself, so that the proof covers
the gates that the database holds, and the reused nets are taken from it.
The final netlists of both grades then proved equal to the patched synthesis
(equivalence proof, registers paired, ``scan_en`` at 0).

.. list-table:: The ECO stage at each grade, final method
   :header-rows: 1

   * - Figure
     - 1.1 GHz
     - 1.2 GHz
   * - equivalence rounds, end points found
     - 3, 7
     - 3, 7
   * - cells copied, old nets reused, cells swept
     - 487, 99, 408
     - 497, 79, 436
   * - setup on global routes, before and after the repair
     - -294.8, +21.2 ps
     - -460.1, +21.0 ps
   * - new cells after the repair
     - 545
     - 562
   * - nets routed again, router markers
     - 1,176, 0
     - 1,206, 0
   * - setup at WC, hold at BC, extracted
     - +24.4, +14.6 ps
     - +23.3, +14.2 ps
   * - start cells moved
     - 0
     - 0

The ECO stage takes about two minutes a grade, most of it the equivalence
rounds and detailed routing. The number of rounds depends on the end points
that the checker names from its counterexamples, which differ from run to
run: runs 23 and 24 took three rounds at 1.1 GHz and two at 1.2 GHz, and
ended at the same seven end points.

Sign-off with the release bench
-------------------------------

The 1.1 GHz ECO layout then ran the whole sign-off command
(``gyor_ipu_eco1``) with release 1.2's bench. Every check of the layout and
the logic passed: equiv, rtl, frozen (388 swept cells let through), slack,
clocks, electrical, power, ir, drc and lvs among them. The worst setup path
is the release's own (+31.9 ps at SS), and the goals gave

::

    cells_added 545, cells_removed 408, cells_resized 0, cells_moved 0, nets_rerouted 1815

Bench, coverage, mutants and gatesim failed on ``test=ahb`` alone, which
reads 0x02C and expects ERROR, and on both netlists gatesim failed that run
only. This shows that release 1.2's bench tells the two revisions apart. The
record check failed for want of a row for the ECO level, as it must before
its first recorded run.
