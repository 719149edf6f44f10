Run 26: the spare plan after its review
=======================================

Run 26 laid out both grades with the spare plan as the review left it: a
15 um bound from each control register to the nearest spare of each type,
40 um from every other register, control words of up to 64 bits, no
synchronizer among the control registers' cover, a tie-high cell in each
group, and the gates that a group holds once and the two flops in the
middle of its cluster. It was run twice, first with the groups planned at
11 um and then at 10 um, in its own build folders (``make
START_DIR=build/r26_flow layout``, and the same with ``GRADE=1200``).

The first try failed the spare check at 1.1 GHz:

.. code-block:: text

   NAND3x1_ASAP7_75t_L: control register u_compact.queue_write$_SDFF_PP0_ is 15.6 um from the nearest spare, above 15 um
   OAI21x1_ASAP7_75t_L: control register u_compact.queue_write$_SDFF_PP0_ is 15.1 um from the nearest spare, above 15 um
   SDFHx1_ASAP7_75t_R on hclk: any register u_reg_bridge.u_compute_reset_sync.first_stage$_DFF_P_ is 133.6 um from the nearest spare, above 40 um

The plan had put ``u_compact.queue_write`` 9.7 um from its group, and the
register then moved 5.1 um between the spare stage and the final layout, in
the repairs of placement and the clock tree. The spare cells themselves had
moved less than 0.5 um. The groups are now planned at 10 um, 5 um inside
the bound. The third line came from the check, which still judged the
synchronizers against the 40 um bound, although the plan leaves them out.
Synchronizers now take no fix and are judged against neither bound.

.. list-table:: Run 26, planned at 11 um and at 10 um
   :header-rows: 1

   * - Figure
     - 11 um, 1.1 GHz
     - 11 um, 1.2 GHz
     - 10 um, 1.1 GHz
     - 10 um, 1.2 GHz
   * - control registers, groups
     - 1,770, 52 + 5
     - 1,770, 53 + 6
     - 1,770, 63 + 5
     - 1,770, 60 + 6
   * - spare cells with their tie cells
     - 969
     - 1,003
     - 1,156
     - 1,122
   * - farthest control register from a spare of each type
     - 15.6 um (fail)
     - 13.7 um
     - 13.0 um
     - 12.4 um
   * - setup and hold, the flow's extraction
     - +26.3, +14.8 ps
     - +16.5, +13.9 ps
     - +24.4, +15.3 ps
     - +22.6, +14.3 ps
   * - global-route overflow after repair
     - 1 track
     - 2 tracks
     - 2 tracks
     - 3 tracks

The 1.2 GHz grade's worst path at 11 um ran into ``u_cell.hit`` of the
array's row 2, through no spare. The 10 um plan is the one that the flow
keeps, and runs 27 and 28 rebuild it.
