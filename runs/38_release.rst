Run 38: the release run of release 1.7
======================================

Run 38 is ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of
commit 2772e19, with an empty build folder, so that every stage ran from
committed files. The command ran from 07:24:21 to 08:32:05 (67 min 44 s)
and ended with exit status 0. CI ran beside it for 10 minutes of that time.

.. code-block:: text

   SIGNOFF PASS gyor_ipu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gyor_ipu_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gyor_ipu_small: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- The final DEFs and the routed pictures of all three levels are byte for
  byte those of run 37, whose sign-off runs wrote the rows of
  ``runs/signoff.csv`` that each level's record check compared.
- The own checks passed 20 of 20 at each level, the must-fail cases among
  them. The slot checks passed 6 of 6: both grades' abstracts against
  release 1.2's digest, the two grades' abstracts equal, and the small
  slot's against its own digest.
- The hand-off notes give the worst internal setup on the views' own SPEF
  and on sign-off's extraction: +29.2 and +33.2 ps at 1.1 GHz, +31.9 and
  +39.8 ps at 1.2 GHz, +37.9 and +44.2 ps in the small slot. Every gap is
  below 10 ps.

.. list-table:: Stage times (UTC)
   :header-rows: 1

   * - Step
     - ``gyor_ipu``
     - ``gyor_ipu_1200``
     - ``gyor_ipu_small``
   * - layout and hand-off views, side by side
     - 07:24:22 to 07:31:55
     - 07:24:22 to 07:32:03
     - 07:24:22 to 07:31:51
   * - of which the tree stage, the hand-off views
     - 128 s, 228 s
     - 134 s, 229 s
     - 125 s, 229 s
   * - sign-off run, one at a time
     - 07:32:03 to 07:47:56
     - 07:47:56 to 08:01:27
     - 08:01:27 to 08:15:58
   * - own checks, records and picture
     - 07:47:56 to 08:07:36
     - 08:01:27 to 08:20:41
     - 08:15:58 to 08:32:04

The figures are those of run 37 (``runs/37_home_done.rst``), which these
layouts repeat, and the README, the specification, the integration notes
and the release notes give them. CI (``bash .ci/run`` with ``CI=true`` and
an empty ``HOME``, fresh clone of 2772e19) passed in 600 s beside the first
sign-off run of this run.
