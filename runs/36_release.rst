Run 36: the release run of release 1.6
======================================

Run 36 is ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of
commit c4b9ee7, with an empty build folder, so that every stage ran from
committed files. The command ran from 22:38:52 to 23:35:32 (56 min 40 s), and ended with
exit status 0.

.. code-block:: text

   SIGNOFF PASS gyor_ipu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gyor_ipu_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gyor_ipu_small: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- The final DEFs of all three levels are byte for byte those of run 35's
  second try, whose sign-off runs wrote the rows of ``runs/signoff.csv``
  that each level's record check compared.
- The own checks passed 20 of 20 at each level. The slot checks passed 6 of 6: both grades'
  abstracts against release 1.2's digest, the two grades' abstracts equal,
  and the small slot's against its own digest.
- The must-fail cases failed as they must at every level, among them the
  floorplan check with ``hclk`` moved onto the west edge (``FAIL 2 of 10
  checks: frozen_pins pins``), the pointer loop check with a loop cell named
  as a hold buffer, and the hand-off timing with one net dropped from the
  SPEF.
- The hand-off notes give the worst internal setup on the views' own SPEF
  and on sign-off's extraction: +38.0 and +42.4 ps at 1.1 GHz, +23.5 and
  +28.6 ps at 1.2 GHz, +28.9 and +35.3 ps in the small slot. Every gap is below
  10 ps.

.. list-table:: Stage times (UTC)
   :header-rows: 1

   * - Step
     - ``gyor_ipu``
     - ``gyor_ipu_1200``
     - ``gyor_ipu_small``
   * - layout and hand-off views, side by side
     - 22:38:52 to 22:45:27
     - 22:38:52 to 22:45:08
     - 22:38:52 to 22:45:01
   * - of which the tree stage, the hand-off views
     - 96 s, 212 s
     - 66 s, 222 s
     - 65 s, 223 s
   * - sign-off run, one at a time
     - 22:45:27 to 22:57:25
     - 22:57:25 to 23:09:46
     - 23:09:46 to 23:21:13
   * - own checks, records and picture
     - 22:57:25 to 23:12:51
     - 23:09:46 to 23:25:01
     - 23:21:13 to 23:35:31

The figures of each level against release 1.5 and of the small slot
against the 1.1 GHz grade are those of run 35 (``runs/35_record.rst``),
which these layouts repeat: the README, the specification (sections
Revision 2 and Small slot), the integration notes and the release notes
give them. The routed pictures ``runs/gyor_ipu_routed.png``,
``runs/gyor_ipu_1200_routed.png`` and ``runs/gyor_ipu_small_routed.png``
come from this run. They differ from the ones committed at c4b9ee7, which
came from run 35's first try, so the clone's working tree held those three
pictures as changed at the end, and nothing else.
