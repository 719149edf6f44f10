Gyor-IPU release 1.0
====================

Release 1.0 delivers ``gyor_ipu`` as a signed-off flat ASAP7 hard macro for
the twelve import and pair units of each node: 12 array rows of four cells,
four shell banks, two home banks and the pair queue, at 1.1 GHz on the
compute clock and 400 MHz on the fabric clock. The release is tagged
``v1.0``.
The figures come from run 10, ``make signoff SIGNOFF_FLAGS=--release`` from
a clean checkout of commit cf560a0 with an empty build folder, which gave
SIGNOFF PASS under the release bars, with the project's own checks passing
11 of 11. The commits after cf560a0 change documents only.

What is delivered
-----------------

``make handoff`` builds the views from the routed database that signed off,
and loads each one as the node top would:

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/handoff/``
   * - layout, the memories as empty cells
     - ``gyor_ipu.gds``
   * - abstract with pins, obstructions on M1 to M8, VDD and VSS on M9
     - ``gyor_ipu.lef``
   * - final netlist, the one that passed LVS and the equivalence proof
     - ``gyor_ipu.v``
   * - timing at SS, FF and TT, functional mode
     - ``gyor_ipu_WC.lib``, ``gyor_ipu_BC.lib``, ``gyor_ipu_TC.lib``
   * - parasitics per corner
     - ``gyor_ipu_WC.spef``, ``gyor_ipu_BC.spef``, ``gyor_ipu_TC.spef``
   * - constraints per mode, standing alone, with clock arrival tables
     - ``gyor_ipu_func.sdc``, ``gyor_ipu_shift.sdc``, ``*_clocks.csv``

The repository holds the RTL and its testbench, the reference model,
constraints by mode, every flow script, the sign-off configuration, the
specification, the interface note, the integration notes, the design review
and the run records. The RTL has been frozen since commit a8d09dd.

Changes since the first sign-off
--------------------------------

- The outline is frozen at 211.68 × 132.30 µm. The floorplan takes it from
  the settings, and the limits hold a die-area goal.
- The scan chains are stitched again leaf by leaf once the clock tree is
  built, and the memories are clocked from the third stage below the root.
  Hold buffers fell from 7,375 to 1,720, and placed cells from 61,269 to
  55,569.
- The pointer loop, both shell read paths and the worst paths of each mode are
  reported from the sign-off run's parasitics, and an own check holds the loop
  to one cycle with no exception.
- The hand-off SDC of each mode stands alone, and ``make handoff`` loads every
  view without the sign-off installation.
- The shell-bank reads of every visit are checked against the model in an own
  white-box check.

What is open or estimated
-------------------------

Nothing stands open in ``signoff/pending``. These figures and views rest on
models that are not sign-off quality:

- The memories have typical-only timing and power views. Every timing figure
  through a memory carries a 10% derate and is an estimate, and so are the
  power and the IR drop.
- The memories' GDS cells are empty, since the kit has no layout for them. DRC
  and LVS do not look inside them, and the memories sit up to one M4 track
  below the row grid so that the router reaches their pins.
- The timing views cover the functional mode. In the shift mode, OpenSTA
  passes no rising edge through a clock gate held open, so a node-top timer
  leaves the registers behind the gates untimed. The sign-off run times them.
- The lane-clear mutant of the sweep controller survives the sign-off bench,
  which may not watch the shell-bank reads. The own check ``shell_reads``
  catches it. Three other mutants survive, and the specification argues why
  no port shows them.
- The locked limit on cells (100,000) is twice the requirement's "about
  50,000 placed cells". The design meets both.
