Run 30: a release run of commit 86becb9, before the hand-off notes' fix
=======================================================================

Run 30 is ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of
commit 86becb9 (run 29's rows of ``runs/signoff.csv`` with the ECO
pictures), with an empty build folder, from 14:28:57 to 15:50:31,
1 h 21 min 34 s in all, with exit status 0.

.. code-block:: text

   SIGNOFF PASS gyor_ipu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gyor_ipu_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gyor_ipu_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gyor_ipu_1200_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks passed 17 of 17 at each grade, 18 with one open at
``gyor_ipu_eco2`` (``spares_final``, listed in ``signoff/pending``) and 19
of 19 at ``gyor_ipu_1200_eco2``, and the slot checks 7 of 7. The routed
pictures came out byte for byte equal to the committed ones, and the
clone's working tree was clean at the end.

Two findings of this run went into the release:

- The hand-off notes of the ECO levels said that every spare serves no
  function, with every input tied and every output open, which is not true
  of the 8 and 11 spares that ECO 2 took. Commit 32acd8b gives the taken
  spares apart, and run 31 is the release run from that commit.
- While the sign-off runs went on, ``make layout`` at both grades in a
  fresh clone of ab69bae (release 1.4) rebuilt final DEFs, netlists and
  databases byte for byte equal to run 30's start layouts, and GDS files
  equal record for record apart from the write times that GDS records
  carry. So the ECO's start is release 1.4's layout. That build ran beside
  the sign-off runs, so run 30's step times are not those of a machine to
  itself.

One probe of the ``[frozen]`` table's ``layers`` key: with ``layers =
["M1"]`` in a scratch copy of the 1.1 GHz ECO configuration, ``signoff run
--only frozen`` on run 30's layouts failed ``layer/M1`` with 22 changes
(new ``VIA12`` on ``_016401_``, ``_016403_``, ``_017208_`` and others),
and with the committed list it passed 13 of 13 items. The key names the
layers whose wires, vias and fill must equal the start's, so the ECO
configurations list the held layers (V0, V7, M8, V8, M9, V9 and Pad), not
the changed ones.
