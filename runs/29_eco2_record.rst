Run 29: both ECO 2 levels signed off, with the record written
==============================================================

Run 29 is ``make GRADE=1100 ECO=eco2 signoff-command
SIGNOFF_FLAGS=--record`` and then the same with ``GRADE=1200``, in the
working checkout, with the ECO stage, patches and configurations of
commits 7082383, 35ac383 and 7660cab, on ECO layouts built by
``make ECO=eco2 layout handoff`` at each grade from release 1.4's rebuilt
layouts. Each sign-off run wrote its level's rows of ``runs/signoff.csv``.
The run's build folder was not kept, and these figures were copied from its
reports before it was removed. Run 31, the release run, rebuilt the same
layouts and gave the same figures (``runs/31_release.rst``).

.. list-table:: Sign-off runs
   :header-rows: 1

   * - Level
     - Time (UTC)
     - Verdict
   * - ``gyor_ipu_eco2``
     - 07:14:26 to 07:39:57
     - SIGNOFF PASS, 29 checks passed, the frozen check among them
   * - ``gyor_ipu_1200_eco2``
     - 07:40 to 08:04:22
     - SIGNOFF PASS, 29 checks passed, the frozen check among them

.. list-table:: Run 29 against release 1.4 (run 27)
   :header-rows: 1

   * - Figure
     - Release 1.4, 1.1 GHz
     - Run 29, 1.1 GHz
     - Release 1.4, 1.2 GHz
     - Run 29, 1.2 GHz
   * - setup at SS, sign-off
     - +32.0 ps
     - +31.95 ps
     - +28.1 ps
     - +19.7 ps
   * - hold at FF, sign-off
     - +14.7 ps
     - +14.7 ps
     - +14.0 ps
     - +14.0 ps
   * - pointer loop at SS, hold buffers on loop paths
     - +143.6 ps, 0
     - +143.6 ps, 0
     - +148.0 ps, 0
     - +148.0 ps, 0
   * - clock insertion and skew over every sink, SS
     - 287.0, 63.3 ps
     - 287.0, 63.3 ps
     - 306.9, 64.9 ps
     - 306.9, 64.9 ps
   * - power as sign-off reports it
     - 54.94 mW
     - 54.90 mW
     - 57.91 mW
     - 57.87 mW
   * - static IR drop
     - 0.83%
     - 0.83%
     - 1.41%
     - 1.41%
   * - cells at synthesis (the ECO levels': the patched RTL's)
     - 49,285
     - 49,214
     - 50,011
     - 50,175
   * - cells added, removed, resized, moved (frozen check)
     -
     - 0, 0, 0, 0
     -
     - 0, 0, 0, 0
   * - nets rerouted (frozen check)
     -
     - 25
     -
     - 31

The 1.2 GHz grade's worst setup path now runs from ``access_addr[8]`` to
``access_rdata[7]`` through the STATUS read term's two spare gates; release
1.4's worst path there held +28.1 ps elsewhere. At 1.1 GHz the worst path
is the same as release 1.4's.

The own checks of each ECO level ran afterwards in the same build: 18 passed
at 1.1 GHz with ``spares_final`` failing on the ``OAI21x1`` cover (15.4 um),
which stands open in ``signoff/pending``, and 19 of 19 at 1.2 GHz. The
cells at synthesis of an ECO level are those of the patched RTL's
synthesis, against which the ECO stage and the sign-off equivalence check
prove the rewired netlist; the layout keeps release 1.4's cells.
