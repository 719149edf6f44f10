Run 09: closure on the frozen outline
=====================================

Run 08 signed off a block whose routed layout held 61,269 placed cells
against 49,791 at synthesis. This run freezes the outline, finds where the
added cells came from, removes the avoidable ones at their cause, and puts
the pointer loop and the worst paths on record. The RTL is unchanged.

Outline
-------

The floorplan now takes the die (211.68 × 132.30 µm) and the core (2.16 µm
inside it) from the flow's settings instead of deriving them from the
netlist. The floorplan check compares the layout with them to the nanometre.
Given settings one row taller than the layout, it fails:

.. code-block:: text

   frozen_outline: FAIL die 211.680 x 132.300 um, 28005.3 um2: die is 0.000 0.000 211.680 132.300,
     the setting 0.000 0.000 211.680 132.570; core is 2.160 2.160 209.520 130.140, the setting ...
   check_floorplan: FAIL 1 of 9 checks: frozen_outline

Where the cells came from
-------------------------

``scripts/cell_origins.py`` sorts the placed cells of a routed DEF by the
step that created them, from the instance names that each step gives, and
follows every hold buffer's chain of buffers to the pins it finally feeds.
On run 08's layout:

.. code-block:: text

   origin                                     cells   share
   synthesis                                  49050   80.1%
   hold buffers, scan shift paths              5091    8.3%
   timing repair, rebuffering                  2683    4.4%
   hold buffers, memory inputs                 1167    1.9%
   hold buffers, functional paths              1117    1.8%
   clock tree, buffers                         1049    1.7%
   timing repair, restructuring                 652    1.1%
   port buffers                                 331    0.5%
   tie cells of the flow                        114    0.2%
   clock tree, memory clock buffers               8    0.0%
   slew and load repair                           4    0.0%
   clock tree, trunk                              2    0.0%
   scan enable port buffer                        1    0.0%
   placed cells, taps and fill left out       61269
   cells in the synthesized netlist           49791
   placed over synthesized                   +11478 (+23.1%)

Two kinds were avoidable.

- **Scan shift paths (5,091).** The chains were stitched by location after
  global placement, before the tree existed. Neighbours on a chain often sat
  on different branches of the tree, a gated one against a free one, and a
  shift path whose capture clock comes 30 ps late needs a buffer at FF. The
  chains are now stitched again once the tree is built
  (``flow/scan_order.tcl``): leaf by leaf from west to east, cut into seven
  equal chains, each passing all flops of one leaf in turn. 14,908 of the
  15,772 shift paths then run within one leaf.
- **Memory inputs (1,167).** The memories hung on the net above their
  nearest leaf, at the flops' depth. Their inputs need 50 ps of hold against
  about 40 ps from clock to output at the launching flops, and the memory
  clock arrived up to 30 ps after those flops at FF, so every input took
  three or four buffers.

The other kinds stay: hold buffers on functional paths between clock
branches, rebuffering on the array's broadcast of the streamed atoms, the
clock tree, one buffer at each switching port, and tie cells at the macros'
unused inputs.

Memory clock tap
~~~~~~~~~~~~~~~~

Clocking the memories earlier trades hold buffers against the skew limit,
since every memory clock pin is a sink of ``clk`` for the 80 ps limit (the
own clock check counts them). Figures from the flow's own extraction after
the ECO stage, with the new scan order in every variant:

.. list-table::
   :header-rows: 1

   * - Memory clock taken from
     - Placed cells
     - Hold buffers, memory inputs
     - Skew over all sinks, SS and FF
   * - the net above the nearest leaf, as in run 08
     - 56,467
     - 1,277
     - not measured
   * - three stages above the nearest leaf
     - 55,426
     - 158
     - 111.6 ps (over the limit) and 71.8 ps
   * - the first stage below the root
     - 55,238
     - 0
     - 119.0 ps and 81.0 ps, both over the limit
   * - the third stage below the root (kept)
     - 55,569
     - 392
     - 71.8 ps and 47.5 ps

Stages count from the root, since the tree's branches differ in depth: three
stages above a leaf reached the first stage below the root on the home banks'
shallow branch. The third stage below the root is the earliest tap that
keeps every sink within the limit.

A fault found on the way
~~~~~~~~~~~~~~~~~~~~~~~~

The first version of the new stitch cut each chain's tail where it met the
last flop, tracing back from the scan output through buffers and inverters.
Where the old last flop drove the scan output through an inverter that also
fed functional logic, that inverter's input moved to the new last flop.
Sign-off's equivalence check found it:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed
       fail registers: 10 of 15772 registers' next states differ from the synthesised netlist:
       u_ahb_slave.ahb_hrdata[28], u_compact.work_hits[18], ...
   FAIL  gatesim      12 of 24 items passed

The tail is now cut at the scan output's port buffer and nowhere else. Both
checks then passed (``--only equiv,gatesim``), and the scan shift check
passes 200 bits through each chain of the final netlist.

After
-----

.. code-block:: text

   origin                                     cells   share
   synthesis                                  48980   88.1%
   timing repair, rebuffering                  2704    4.9%
   hold buffers, functional paths              1087    2.0%
   clock tree, buffers                         1049    1.9%
   timing repair, restructuring                 656    1.2%
   hold buffers, memory inputs                  392    0.7%
   port buffers                                 331    0.6%
   hold buffers, scan shift paths               241    0.4%
   tie cells of the flow                        114    0.2%
   clock tree, memory clock buffers               8    0.0%
   slew and load repair                           4    0.0%
   clock tree, trunk                              2    0.0%
   scan enable port buffer                        1    0.0%
   placed cells, taps and fill left out       55569
   cells in the synthesized netlist           49791
   placed over synthesized                    +5778 (+11.6%)

Synthesis's own count falls from 49,791 to 48,980 in the layout, since
timing repair restructures some gates (656 new ones) and removes buffers.

The routed wire grew from 417 mm to 445 mm. The chains now follow leaves
rather than the shortest walk through each band, and the memory clock
buffers reach back to the third stage of the tree.

Sign-off
--------

The whole sign-off run on this layout, with ``--record``, passed every check
(about 21 minutes), and the own checks passed 11 of 11:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 397 s
   PASS  slack        36 of 36 items passed, 521 s
   PASS  gatesim      24 of 24 items passed, 1022 s
   PASS  drc          3 of 3 items passed, 1211 s
   PASS  ir           2 of 2 items passed, 1252 s
   PASS  clocks       16 of 16 items passed, 1263 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gyor_ipu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  shell_reads                18 s  shell_reads: PASS rtl: 12 of 12 runs pass with every shell read checked
   PASS  scan_shift                746 s  scan_shift: PASS 200 bits through each of 8 chains
   PASS  pointer_loop              139 s  path_report: PASS func WC, 5 setup paths, loop slack 155.9 ps
   PASS  pointer_loop_bad_input    150 s  path_report: FAIL 19 of 29 loop endpoints timed clk to clk
   PASS  clock_ss                  108 s  clock_report: PASS WC clk insertion 272.3 ps (limit 350) skew 71.5 ps
   PASS  clock_ff                  103 s  clock_report: PASS BC clk insertion 188.1 ps (limit 350) skew 47.3 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 09
   * - setup slack at SS, sign-off
     - +43.2 ps
     - +41.1 ps
   * - hold slack at FF, sign-off
     - +11.8 ps
     - +12.7 ps
   * - placed cells, cell area
     - 61,269, 10,714 µm²
     - 55,569, 10,260 µm²
   * - hold buffers
     - 7,375
     - 1,720
   * - clock insertion and skew over all sinks, SS
     - 272 ps, 34 ps
     - 272.3 ps, 71.5 ps
   * - IR drop, worst rail
     - 0.74%
     - 0.91%
   * - power on the workload, TT
     - 69.6 mW
     - 69.4 mW
   * - router and DRC markers
     - 0, 0
     - 0, 0

The own ``pointer_loop`` check reads the flow's extraction (+155.9 ps), the
records below the sign-off run's (+165.8 ps). Global routing ended with 2
tracks over the adjusted capacity on one M6 edge, with free tracks, and
detailed routing left no marker.

Pointer loop and read paths
---------------------------

``make records`` times the routed layout with the sign-off run's SS and FF
parasitics, one corner a session. The worst path from the key stage to
``read_addr``:

.. code-block:: text

   u_sweep.key_nibble_greater[4]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)   103.1  376.5
   _056473_/Y (OA21x2) .. _056476_/Y (OA331x1)   compare, 4 gates     244.1  620.8
   _056479_/Y (OA331x1), _056554_/Y (INVx1)      first-fail pick       66.8  687.5
   rebuffer1980/Y, rebuffer3395/Y (BUFx2)        redirect fanout      122.9  810.5
   _070770_/Y (AO32x1), _070771_/Y (XNOR2x1)      next address select 104.1  914.7
   u_sweep.issue_slot[2]$_DFFE_PP_/D             library setup time  -34.6
                                                  slack (MET)         198.3

The specification's budget table sets these beside the budget. The worst
endpoint that the key stage reaches is ``issue_words_left[6]`` at +165.8 ps,
the visit planner's queue count +148.0 ps, the address to the shell banks
+218.7 ps and the bank data to the key stage +303.3 ps.

Exceptions: each mode's SDC holds case analysis on ``scan_en``, bounds with
``set_max_delay -ignore_clock_latency`` and hold false paths on ``rst_n``,
``hresetn`` and the ``hclk``–``clk`` crossings, 14 lines in all, each from a
port or between the two clocks. The loop starts at the 39 key-stage registers
(``key_nibble_*``, ``key_valid``, ``key_lanes``, ``key_visit``,
``key_by_keys``, ``kill_*``) and ends at 29 endpoints of the issue stage
(``issue_slot``, ``issue_words_left``, ``issue_final_word``, ``issue_lanes``,
``issue_active``, ``issue_visit``, ``issue_marker`` and the enable of the
issue fields' clock gate). Every one of them is timed ``clk`` to ``clk`` over
one period with no path delay or multicycle, and the same check fails 19 of
29 with a multicycle path on ``issue_slot`` (``tests/cases/loop_multicycle.sdc``).

Worst paths
-----------

Setup at SS, sign-off parasitics:

.. code-block:: text

   func   41.1 ps  u_array.g_row[2].u_row.out_atom[0] -> g_row[3].g_lane[0].u_cell.magnitude_q[9]
   func   42.5 ps  u_array.g_row[4].u_row.out_offset[4] -> g_row[5].u_row.distance_q[13]
   func   43.9 ps  u_array.g_row[0].u_row.out_atom[64] -> g_row[1].g_lane[1].u_cell.magnitude_q[5]
   func   45.4 ps  u_array.g_row[0].u_row.out_atom[64] -> g_row[1].g_lane[1].u_cell.magnitude_q[3]
   func   45.5 ps  u_array.g_row[6].u_row.out_atom[220] -> g_row[7].g_lane[3].u_cell.magnitude_q[37]
   shift 235.3 ps  hresetn -> u_reg_bridge.u_fabric_reset_sync.first_stage/D (set_max_delay)
   shift 354.2 ps  rst_n -> u_reset_sync.first_stage/D (set_max_delay)
   shift 379.0 ps  rst_n -> u_reg_bridge.u_compute_reset_sync.first_stage/D (set_max_delay)
   shift 601.9 ps  u_reg_bridge.ack_error -> u_ahb_slave.ahb_hreadyout/D
   shift 604.0 ps  u_reg_bridge.ack_error -> u_ahb_slave.ahb_hresp/D

Hold at FF:

.. code-block:: text

   func   12.7 ps  u_sweep.u_planner.g_plan_row[5].atom[0] -> g_plan_row[10].atom[37]/SI
   func   13.5 ps  u_sweep.stream_atom[105] -> u_array.g_row[0].u_row.out_atom[105]/D
   func   14.3 ps  u_shell_store.data_lane[0] -> u_sweep.key_nibble_equal[11]/SI
   func   14.6 ps  u_array.g_row[0].u_row.out_offset[4] -> g_row[1].u_row.out_offset[4]/D
   func   14.7 ps  u_sweep.stream_atom[104] -> u_array.g_row[0].u_row.out_atom[104]/D
   shift  14.3 ps  u_shell_store.data_lane[0] -> u_sweep.key_nibble_equal[11]/SI
   shift  14.7 ps  u_sweep.u_planner.p3_z[78] -> u_sweep.u_planner.p3_z[135]/SI
   shift  15.0 ps  scan_in[7] -> u_ahb_slave.ahb_hrdata[28]/SI
   shift  15.0 ps  u_sweep.u_planner.p3_z[104] -> u_sweep.u_planner.p3_part[236]/SI
   shift  15.5 ps  ahb_hwdata[3] -> u_ahb_slave.req_wdata[3]/D

In the shift mode the records' timer, plain OpenSTA, passes no rising edge
through a clock gate that ``scan_en`` holds open, so the registers behind the
gates are untimed there and the shift lists above cover the rest. The sign-off
run times them all and reads +12.7 ps of hold in the shift mode, the same
figure as in the functional mode.

What limits them:

- The five worst setup paths are the cells' coordinate differences: a
  13-bit ripple of full-adder carries (about 470 ps of the 690 ps data path)
  feeding the magnitude select, from the atom registers of the row before.
  Logic depth limits them, not wire. The next step for setup margin would be
  a faster adder structure for those differences in synthesis, such as a
  carry-select or prefix form, which leaves the RTL as it is.
- The worst hold paths are shift paths between flops of different leaves and
  flop-to-flop hops of the streamed atoms from row to row, with no logic
  between. Hold repair stopped at its 15 ps margin, and sign-off reads 2 to
  3 ps less.
- Hold repair at FF did not cost setup at SS: none of the five worst setup
  paths carries a hold buffer, and the loop's only hold buffer of the earlier
  layouts is gone.
