Run 18: release 1.1's RTL at 0.833 ns
=====================================

Before changing anything for the 1.2 GHz grade, we ran release 1.1's RTL and
flow unchanged with the compute period at 833 ps (the grade's SDC, with scan,
clock gates, 5% OCV and 27 ps of setup uncertainty in) through synthesis,
placement, the tree, routing and the ECO. The layout was then read by the
sign-off command's slack, clocks and electrical checks under the grade's
configuration (``signoff run signoff/gyor_ipu_1200.toml --only
slack,clocks,electrical`` on that layout).

Synthesis gave 50,590 cells (49,314 at 909 ps) and reported the clock met
with 1 ps to spare by its own estimate. Its latest path ran from a row's
home atom into a cell's ``magnitude_q``.

Classes
-------

``scripts/path_classes.tcl`` groups the setup endpoints under 80 ps at SS by
register, with every index taken out. After placement the clocks are ideal;
after the tree they are propagated and the port budgets count from the mean
clock arrival.

.. list-table:: Endpoints under 80 ps at SS, after placement
   :header-rows: 1

   * - Class (endpoint register)
     - Endpoints
     - Worst (ps)
     - Start of the worst path
   * - array cell ``magnitude_q``
     - 267
     - +28.9
     - row ``out_atom``
   * - planner ``p4_distance``
     - 22
     - +34.6
     - planner ``p3_z``
   * - array cell ``hit``
     - 4
     - +55.2
     - cell ``magnitude_q``
   * - row ``distance_q``
     - 13
     - +61.6
     - row ``out_offset``
   * - compaction ``hold_pair``, ``queue_write_data``
     - 4
     - +62.1
     - compaction ``work_hits``
   * - planner ``remaining``, ``sweep_cycles``
     - 3
     - +70.0
     - own state
   * - pair output ``credits``
     - 1
     - +79.2
     - ``pair_credit`` port

.. list-table:: Endpoints under 80 ps at SS, after the tree (first 12 of 33 register classes)
   :header-rows: 1

   * - Class (endpoint register)
     - Endpoints
     - Worst (ps)
     - Start of the worst path
   * - pair output ``credits``
     - 2
     - +0.4
     - ``pair_credit`` port
   * - array cell ``hit``
     - 43
     - -4.6
     - array ``sum_limit_q``
   * - planner ``p4_distance``
     - 41
     - -4.4
     - planner ``p3_part``
   * - array cell ``magnitude_q``
     - 1,235
     - +1.3
     - row ``out_atom``
   * - compaction ``queue_write_data``
     - 33
     - +3.5
     - compaction ``work_hits``
   * - row ``distance_q``
     - 78
     - +4.7
     - ``stream_valid``
   * - ingest ``occupancy``
     - 1
     - +13.0
     - ``imp_valid`` port
   * - planner ``p2_tie_ours``
     - 1
     - +28.8
     - planner ``p1_box``
   * - planner ``p5_maximum``
     - 26
     - +34.9
     - planner ``p4_distance``
   * - compaction ``hold_pair``
     - 22
     - +36.1
     - compaction ``work_hits``
   * - compaction FIFO ``count``
     - 2
     - +38.0
     - ``work_valid``
   * - register file ``access_rdata``
     - 14
     - +39.9
     - bridge ``access_addr``

The pair output's credit counter and the ingest's occupancy take a late port
input (455 ps and 410 ps of the period outside) through an 8-bit and a
small add or subtract with saturation. The array's two stages form three
13-bit differences with a select for the magnitude, then a three-operand sum
compared against ``sum_limit``, with ripple adders. The planner's
``p4_distance`` adds three box-distance parts. The pointer loop
(``key_nibble_greater`` to ``issue_*``) sat at +57 ps after the tree.

After routing
-------------

.. list-table:: Run 18, at 833 ps
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - SLVT
   * - placement
     - 53,878
     - +28.7 (ideal clocks)
     - 
     - 10.0%
   * - clock tree
     - 56,356
     - +0.4
     - +15.0
     - 10.8%
   * - global route
     - 57,347
     - +18.8
     - +15.0
     - 10.7%
   * - detailed route and ECO
     - 57,374
     - +22.1
     - +14.4
     - 10.7%
   * - sign-off slack check
     -
     - +7.8 (``pair_credit`` to ``credits[6]``)
     - +14.1
     -

Global route overflowed by 16 tracks on 12 gcell edges, which detailed
routing cleared. The sign-off clocks check passed, with a mean register
latency of 248.8 ps and 39.1 ps of skew at SS by its own count, which leaves
out the memory clock pins. The flow's repair closed every internal class, at the cost
of the flops' clock insertion: 330.0 ps at SS by the flow's estimate, against
300.8 ps in run 16 and the limit of 350. Sign-off's worst setup paths were
the two port paths, ``pair_credit`` into the credit counter (+7.8 ps) and
``imp_valid[0]`` into the ingest's occupancy (+14.4 ps); the worst internal
path was a row's ``distance_q`` at +33.2 ps, then the cells' ``magnitude_q``
from +33.9 ps. Before the ECO, ``scan_en`` missed hold by 34.1 ps toward the
clk flops, which the ECO repairs.

So release 1.1's RTL closes 833 ps by repair alone, with 8 ps left at the
ports and 33 ps inside. That is thin for the tree changes that this
release makes, and both port paths rest on the choice of one buffer.
The next runs shorten the classes in the RTL, port paths first.

Not run here: the power, IR, DRC, LVS, bench and coverage checks, which
this RTL passes at 909 ps, and the hand-off views.
