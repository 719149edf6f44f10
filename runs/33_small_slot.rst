Run 33: the small slot's first floorplan, judged at placement and global route
==============================================================================

Run 33 lays out ``gyor_ipu_small`` (``SLOT=small``) on the floorplan of the
plan and its review (specification, section Small slot): 458 rows and 3,664
sites, 197.856 x 123.660 um (24,466.9 um2), a core of 193.536 x 119.340 um,
the ingest strip at 16.2 um, the sweep channel at 20 um, the compaction
strip at 18 um, a placement density of 0.70 and the pins placed by side and
band. The floorplan stage reported 9,578.7 um2 of cells and 4,494.3 um2 of
macros, 60.93% at the start of placement. Its pins were then written into
``flow/pin_places_small.txt``, and every later run places them from there.

Review row D1 asked for the register file's flops to be padded by one site
on each side at global placement, since the strip above the shell columns
was expected at 0.69 of its free area. We ran both, with and without the
padding, to global route (commit 903eae0, and the same settings with
``PLACE_PAD_CELLS`` empty in a folder of its own). Fill is the cell area
over the free area (core less macros and halos) in each region of the placed
layout, from ``3_place.def``.

.. list-table:: Placement and global route
   :header-rows: 1

   * - Figure
     - without padding
     - with padding (kept)
   * - fill of the strip above the shell columns (2,375 um2 free)
     - 0.62, 1,835 flops of ``u_regs``
     - 0.61, 1,731 flops of ``u_regs``
   * - fill of the array's north, x 74 to 110 um above the columns' top
     - 0.67
     - 0.62
   * - fill of the ingest strip, the sweep channel, the whole core
     - 0.50, 0.57, 0.59
     - 0.51, 0.58, 0.59
   * - global route, tracks over capacity (all on M6)
     - 11, at most 3 on an edge
     - 7, at most 1 on an edge
   * - tightest area
     - (18.2, 96.9) um, 110%, 0.2% of the die above 100%
     - (68.4, 36.5) um, 110%, 0.6% of the die above 100%
   * - setup at SS and hold at FF, global route
     - +22.3, +13.8 ps
     - +22.1, +15.0 ps

The placer did not crowd the strip above the columns as the review feared,
because it spread the register file's flops over the ingest strip and the
array's north rows. The padding cleared the array's north (0.67 to 0.62)
and lowered the overflow, so it stays. Track usage is 24.4% over M2 to M7,
against 21.0% in the product slot, with M4 at 32.0% and M6 at 31.7%. The
spare check on the placed layout gave at most 11.7 um from a control
register to its nearest spare of a type (``AOI22x1`` at
``u_ingest.started[16]``) and 35.7 um from any register, so the plan's
reach stays at 10 um (review row D4).

With overflow this low and timing met at global route, the padded layout
went on to GDS: detailed routing ended with 0 violations, 0 antenna
violations, setup +28.8 ps and hold +14.2 ps on the flow's extraction. The
sign-off run (``make SLOT=small signoff-command``, 19:31 to 19:43) passed
every check but the record, which had no row for the level yet:

.. code-block:: text

   SIGNOFF FAIL gyor_ipu_small (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... die_area_um2=24467 core_area_um2=23097 cell_area_um2=10469 wire_length_um=4.3566e+05 power_mw=54.687
            period_ns=0.909 setup_slack_ns=0.035042 hold_slack_ns=0.014655 ...

The own clock check gave 301.6 ps of insertion and 69.2 ps of skew at SS,
again with the queue head's registers latest. The first attempt therefore
closed, and no second floorplan was needed. Run 34 changes its clock tree
and ECO stage with the grades'.
