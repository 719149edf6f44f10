Design review
=============

The plan of ``gyor_ipu`` was reviewed twice, by reading, against the
requirements and its own budgets. Every finding below was shown with a
concrete failing case. Rows R1 to R12 come from the first review of the plan,
rows S1 to S6 from a second review of the plan together with the interface
note. Every fix is part of the specification and of the interface
note, and the reference model follows it. Rows T1 to T6 come from a reading
of the repository and its records against the requirements after the first
clean sign-off, and concern the layout, the hand-off and the bench. Rows M1
and M2 come from a review of the clock gating of the memories in release 1.1,
read against the requirements, the specification and the change before its
RTL was written. Rows E1 onward come from a review of ECO 1, which makes
ERRORS write-one-to-clear and adds the REVISION register, read against the
requirements, the interface note and the change before its RTL patch was
written. Rows P1 onward come from a review of the spare plan of revision 1,
read against the requirements, the specification and the scope of the respin,
together with the first drafts of the planning script and the spare stage,
which took their present form from its findings. Rows N1 onward come from a
review of the plan of ECO 2 (PAIR_WAITED in STATUS and REVISION 2, made on
spare cells alone), read against the change, the interface note and the spare
plan before its patches were written, with the routed netlists and layouts of
release 1.4. Rows D1 onward come from a review of the plan of the small slot,
read against the requirements and the specification's floorplan, power grid,
clock and spare sections, with the product slot's layouts of release 1.5,
before the small slot's floorplan was scripted. The cases that the last five
reviews worked through and found to hold follow the table.

Bench runs are named by their ``test=`` argument. Layout and timing findings
name the run of the flow or of sign-off that shows them closed.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - An AHB-Lite slave that registers every input before decoding it sees a
       NONSEQ after an idle bus one edge late. If ``ahb_hreadyout`` idles high,
       the first data phase returns stale data and a write during a compute
       reset ends OKAY. If it idles low, IDLE transfers get a wait state,
       which the protocol does not allow.
     - high
     - ``ahb_hsel``, ``ahb_htrans``, ``ahb_hready`` and ``ahb_hwrite`` are
       decoded straight into the ``ahb_hreadyout`` and ``ahb_hresp``
       registers in the address phase. The outputs stay registered.
     - ``test=ahb``, placed timing at SS on ``ahb_htrans``
   * - R2
     - After an odd number of accesses a compute reset alone clears the
       acknowledge toggle while the request toggle stays high, so the last
       write (for example the START write) is performed a second time after
       release. A short ``hresetn`` pulse makes the falling request look new.
     - high
     - While either reset is asserted the compute half copies its
       synchronized request into its acknowledge and answers ERROR. The slave
       toggles no request until both halves are out of reset.
     - ``test=reset_compute``, ``test=reset_fabric``, ``test=reset_both``
   * - R3
     - A two-flop synchronizer on ``hresetn`` keeps the slave in reset two
       cycles after the fabric has released it, so a write in the first cycle
       ends OKAY and is lost. Credit partners released a cycle apart lose the
       credits returned in that cycle and the pair output can stall for good.
     - high
     - The bus-facing registers of the slave take ``hresetn`` directly. Both
       ends of each credit link hold credits back for 8 ``clk`` cycles after
       ``rst_n`` rises.
     - ``test=reset_fabric``, ``test=reset_compute`` (partners released at
       -1, 0, +1 and +2 cycles)
   * - R4
     - Beats of box 3, then box 5, then box 3 again overwrite box 5's first
       atoms with box 3's, which are then streamed under box 5's offset and
       node ID.
     - high
     - A box arrives at most once per timestep as one unbroken run of beats,
       in any box order. A box that comes back sets BOX_REPEAT and its REPEAT
       flag, and its later beats are dropped.
     - ``test=errors``, ``test=directed`` (boxes out of ascending order)
   * - R5
     - With the first failing key in a box's last or second-last word, the
       count rule has already issued the next box's base and the key redirect
       issues it again, so that box is streamed twice. Limits and squash
       keyed by box number mix one box's visits in consecutive groups.
     - high
     - Every read carries a visit number. The end of a visit is decided at
       issue, and a redirect is taken only when the key stage and the issue
       stage hold the same visit.
     - ``test=directed``, ``test=spatial``
   * - R6
     - A group whose boxes are all skipped sends no group marker, so the rows
       fall one group behind and the last group is never tested.
     - high
     - A group that issues no read sends one masked slot with the marker.
     - ``test=directed`` (sparse box skipped in one group, swept in the
       next), ``test=spatial``
   * - R7
     - The marker reaches a row while the previous group's last word is in
       the cell's second stage, which then compares against the new home
       atom and loses or duplicates a pair.
     - high
     - The first stage computes every term that depends on the home atom,
       ``d(h, b)`` included. The second stage reads only stage-1 registers.
     - ``test=directed`` (ownership flips at every row across a group
       change), ``test=spatial``
   * - R8
     - A box that sends atoms in one timestep and none in the next keeps its
       old count and is streamed over another box's slots.
     - high
     - START clears every entry's fill fields and error flags and the shell
       write pointer, and keeps the configuration.
     - ``test=two_steps``
   * - R9
     - With box bases aligned to words, eight boxes of 125 atoms and one of
       129 need 257 words, so a legal import below 1,024 atoms overflows.
     - medium
     - Boxes are packed at atom granularity. Each bank reads its word or the
       next one, and the four outputs are rotated by the start lane.
     - ``test=full_shell``, placed timing at SS through the rotation
   * - R10
     - Six rows give at most 24 tests per cycle, and the sweep reaches about
       23, although a 75% bar would still pass.
     - medium
     - ROWS is chosen from 7 to 12. The goal holds both 24 tests per cycle
       and 75% of the peak.
     - ``test=workload`` (``FIGURE tests_per_cycle`` and
       ``FIGURE issue_pct``)
   * - R11
     - A trunk of about 170 µm from the southwest corner to the centroid plus
       the tree, gates and leaves comes to 330 to 380 ps at SS against the
       350 ps limit.
     - medium
     - 60 ps for the trunk and 260 ps for the tree at SS, with strong
       buffers, an M5 and M6 wire model, clock gates as leaf drivers and the
       root at the centroid of all sinks.
     - clock tree trial on the first placed netlist, insertion delay and
       skew check at sign-off
   * - R12
     - The node's grid adds its own drop ahead of the block's M9 pins.
     - medium
     - None to the limit. The block has one level and takes the whole 2%,
       measured from its own pins. The integration notes give the measured
       drop so that the node budgets its share on top.
     - sign-off IR check at 2%
   * - S1
     - A one-word box between two others. When the first box's last word is
       at the key stage, the one-word box has been issued and the third
       box's first read is being issued, so three limits are live. A current
       and next pair holds only two, and a key is compared against the wrong
       limit.
     - high
     - Limit, start lane and end mask are held per visit, in four entries
       indexed by the 2-bit visit number.
     - ``test=directed``, ``test=spatial``, model test
       ``test_one_word_box_between_two_others``
   * - S2
     - Stopping issue when free hit FIFO entries are fewer than the reads in
       flight compares two counts that lag by different register delays. A
       burst of hit words while the pair queue is full can then overflow the
       FIFO by one entry.
     - high
     - The sweep keeps a credit counter that starts at the FIFO depth. It
       takes a credit per issued read and gets one back per squashed read,
       per word that leaves the array without a hit and per freed entry.
     - ``test=credits`` (pair credits withheld during a hit burst)
   * - S3
     - Home atoms offered before START, or after the previous timestep's
       count was reached, were taken into the wrong timestep, and import
       beats that arrived before START had nowhere to go.
     - medium
     - The load count clears at START. ``home_ready`` is high only from START
       until HOME_COUNT atoms are taken. Early import beats wait in the input
       buffer with their credits held.
     - ``test=two_steps`` (atoms and beats offered before START)
   * - S4
     - The 1,025th shell record had no defined outcome. A wrapping pointer
       overwrites slot 0, stopped credits hang the link, and a dropped
       ``imp_last`` never ends the import.
     - medium
     - The record is dropped and not counted, SHELL_OVERFLOW is set, credits
       are still returned and ``imp_last`` is honoured on a dropped beat.
     - ``test=full_shell``, ``test=errors``, model test
       ``test_shell_overflow``
   * - S5
     - With ``hresetn`` released before ``rst_n``, the slave waits for bridge
       ready and holds the bus in wait states for the whole compute reset.
     - high
     - While the synchronized compute reset is asserted the ERROR rule wins.
       Wait states are inserted only between its release and bridge ready.
     - ``test=reset_both`` (both release orders)
   * - S6
     - A fabric reset just after the slave toggles a write request. The
       slave's reset returns the request toggle to its old value. If that
       change reaches the compute half after its copy of the reset has ended,
       it looks like a new request and the write is performed again.
     - high
     - The synchronized request is one ``clk`` stage later than the
       synchronized ``hresetn`` copy, and reset has priority. Because
       ``hresetn`` is low for at least two ``hclk`` cycles, every toggle that
       a fabric reset causes arrives while the reset copy is still asserted
       and is absorbed into the acknowledge.
     - ``test=reset_fabric`` (after odd and even numbers of accesses)
   * - T1
     - The floorplan derived the die from whatever netlist it was given, at
       53% utilization. A new synthesis, a tool update or an ECO would move
       the outline of the frozen block by a row or two, and the node-top
       floorplan with it.
     - high
     - The die (211.68 × 132.30 µm) and core are fixed settings, derived
       once in the specification. The floorplan check fails when the layout
       differs from them, and the limits hold a die-area goal of at most
       28,006 µm².
     - floorplan check ``frozen_outline``, its failing case
       ``floorplan_moved_die`` (one row taller), goal ``die_area_um2`` in
       run 09
   * - T2
     - The pointer loop's routed timing was on no record, and the
       specification's loop budget was still an estimate. Nothing showed that
       no exception of either mode touched the loop.
     - medium
     - The loop and both shell read paths are reported from the sign-off
       run's SS parasitics beside the budget. An own check fails unless every
       loop endpoint is timed ``clk`` to ``clk`` over one period and the loop
       closes.
     - own check ``pointer_loop``, its failing case on a multicycle path, run 09
   * - T3
     - The routed block had 61,269 placed cells against 49,791 at synthesis,
       23% more. 5,091 of the added cells were hold buffers on scan shift
       paths, since chains stitched by location joined flops of different
       clock branches, and 1,167 were hold buffers on memory inputs, since the
       memories were clocked at the flops' depth against a 50 ps hold time.
     - medium
     - The chains are stitched again leaf by leaf once the tree is built, and
       the memories are clocked from the third stage below the root, with all
       sinks within the 80 ps skew limit. ROWS and the function are unchanged.
     - cell origins of run 09 (about 55,600 placed, 11.6% over synthesis),
       scan shift check, equivalence
   * - T4
     - The mode SDCs source the sign-off installation's helper for the
       ports' reference arrivals. A timer session at the node top without it
       stops with an unknown command, so the owner cannot time the block's
       context.
     - high
     - ``make handoff`` writes a stand-alone SDC per mode from the routed
       database with every port delay resolved to a reference pin, and loads
       every view once without the helper. The sign-off SDCs are unchanged.
     - load checks of ``make handoff`` and their failing cases (an SDC that
       still sources the helper, an unknown command, a missing pin)
   * - T5
     - The top Makefile named the equivalence step after its tool, so a tool
       name stood outside ``tools/``.
     - low
     - The target is ``equivalence``.
     - ``make ci``
   * - T6
     - The lane clear of shell reads issued past a box's end was listed as an
       equivalent mutant that only saves reads. It changes the number and the
       addresses of shell-bank reads, which a white-box bench can see.
     - low
     - The reads of every visit are checked against the model through a probe
       in the memories. The sign-off bench may not reach inside the design,
       so the probe runs in an own check. The specification argues in full
       why no port shows the three other survivors.
     - own check ``shell_reads``, its failing case on the mutant
   * - M1
     - The block's clock gate cell (ICGx2, LVT) drives a memory clock pin of
       25 fF with 81.6 ps of delay and 148 ps of slew at SS, 96 ps of slew at
       TT. Every memory clock pin then breaks the 60 ps clock slew limit at
       TT, repair may not resize a clock gate, and the later memory clock at
       FF costs about one more hold buffer on each of some 520 memory inputs.
     - high
     - The memories get a gate wrapper of their own on ICGx8DC (SLVT), with
       27.8 ps and 35 ps slew at SS. It takes the place of the buffer that
       clocked each memory from the tree, with nothing in series, so the
       memory clock arrives as before.
     - sign-off clock slew and hold at FF, own clock insertion and skew
       check, hold buffers on memory inputs in the cell origins of runs 14
       to 16
   * - M2
     - A clock tree script that takes the memory clock pins themselves off
       the tree and hangs them on their taps bypasses the new gates and
       leaves them without load, and a gate's net left among the gated
       subtrees gets a root buffer behind the gate. Equivalence on the netlist
       before the tree would not see either.
     - medium
     - The tree script finds each memory's gate from its clock pin, stops if
       a memory clock pin has no gate, moves the gate's clock pin to the tap,
       and leaves the gates' nets out of the subtree build and the centroid.
     - tree log of runs 12 to 16 (one line per gate), sign-off equivalence
       and netlist simulation on the final netlist, own check
       ``memory_clocks``
   * - E1
     - The bridge keeps ``access_addr`` and ``access_wdata`` after an access
       until the next one. A clear decoded from them without
       ``access_valid`` is applied again in every cycle until the next
       access, so after a write of 0x02 to ERRORS a key order error in that
       time is lost. A clear that skips the size and alignment check is
       performed by a byte write of 0x02 to 0x00C, which ends with ERROR.
     - high
     - A flag is cleared only when ``write_ok``, ``hit_errors`` and its data
       bit are all one, in the one cycle in which the accepted write is
       performed. Its event sets it in that cycle regardless. ``hit_errors``
       leaves ``read_only``.
     - ``test=errors_clear`` (a set long after a clear reads one, byte,
       halfword and unaligned writes to 0x00C leave every flag),
       ``test=ahb``
   * - E2
     - The change orders a clear and a set by the ``clk`` cycle in which the
       write is performed. Neither that cycle nor the cycle of a set is seen
       at the ports, so a bench written from the interface note cannot put
       the two in one cycle, and a design in which the clear wins that cycle
       passes it.
     - medium
     - The note gives both as ``clk`` edges at the ports. A beat that finds
       the input buffer empty in the load phase sets its flag at the third
       edge after the edge that samples it. Every write is performed at the
       same edge after its address phase, whatever its address, for a given
       phase of both clocks. A write to ERRORS therefore takes effect at the
       edge at which a START write would open the timestep, one edge before
       ``home_ready`` rises (HOME_COUNT not zero). When the two edges are the
       same, the flag reads one after the clear.
     - ``test=errors_clear`` (a beat of a disabled box one cycle early, on
       time and one cycle late against the edge found from a START write
       issued at the same phase of both clocks)
   * - E3
     - Firmware reads ERRORS as zero during the import and then writes 0x1F.
       A beat of a disabled box that sets BOX_DISABLED between the read and
       the clear is cleared unseen. A flag counts no events, so a second key
       order error after a read that showed KEY_ORDER is cleared with the
       first.
     - medium
     - None in the RTL. The note states that a clear removes every set of
       its flags at an earlier edge, and that firmware sees each error once
       only if it writes back the value that it read.
     - ``test=errors_clear``
   * - E4
     - A clear during a run of beats of a disabled box or of a repeated box,
       or after the shell is full, is followed by a set at the next such
       beat, so polling firmware takes the same cause for a new error.
       KEY_ORDER comes back only with a further record lower than its
       predecessor, and NODE_EQUAL never comes back.
     - low
     - None in the RTL. The note gives the event that sets each flag: a
       taken beat of a disabled entry with a valid record, a dropped beat of
       a repeated box, an accepted beat with a record dropped at the full
       shell, a record lower than its predecessor, and START for NODE_EQUAL.
       BOX_FILL ORDER and REPEAT name the box, and a write to ERRORS leaves
       them.
     - ``test=errors`` (clears during the beats of a disabled box and of a
       repeated box, past a full shell and after a key order error)
   * - E5
     - START sets NODE_EQUAL from the source-box table. A clear written right
       behind START is performed after it and removes the flag, which then
       stays clear for the whole timestep although the equal node IDs are
       still enabled, because the table cannot change outside idle.
     - low
     - None in the RTL, since the flag only reports and the pair rule reads
       the node IDs themselves. The note says that NODE_EQUAL is judged only
       at START.
     - ``test=errors_clear``, ``test=errors`` (equal node IDs)
   * - E6
     - A release 1.3 unit answers a read of 0x02C with ERROR while its
       compute domain is in reset, and a byte or halfword read at any time,
       so firmware that probes REVISION then takes it for release 1.2.
     - medium
     - None in the RTL, because the ERROR rules stay. The note says that only
       a word read of 0x02C that follows an OKAY read of ID, with no compute
       reset between, tells the revisions apart. After a compute reset the
       read gets wait states and then 1.
     - ``test=reset_compute`` (REVISION read in the reset and in the first
       cycle after it), ``test=errors_clear``
   * - E7
     - A fabric reset abandons a waiting clear of KEY_ORDER, which the
       compute domain has performed or not. Firmware that repeats the clear
       after the reset also removes a KEY_ORDER set after the first clear was
       performed, and never sees that error.
     - low
     - None in the RTL. The bridge performs the clear at most once and never
       after the reset, so a read of ERRORS after it shows the outcome. The
       note says so for ERRORS, and that firmware reads ERRORS before it
       clears again.
     - ``test=reset_fabric`` (a clear waiting at the reset, then a read and a
       clear in the first ``hclk`` cycle after it)
   * - E8
     - The interface note contradicts the change in four places. ERRORS is
       marked RO, a write to it falls under the ERROR rule for read-only
       registers, error flags keep their values until the next START, and
       every register but ID reads zero after a compute reset, which REVISION
       does not.
     - low
     - The note gives the register map of both revisions, with ERRORS
       write-one-to-clear, REVISION read-only and 1 after reset too, and the
       flags kept until START, a clear or a compute reset.
     - ``test=ahb``, ``test=reset_compute``
   * - E9
     - The model gives ERRORS only as the OR over every beat of a timestep,
       which ``test=errors`` checks at the end. With a clear in the import
       the expected value depends on where the clear falls. ``test=ahb``
       expects ERROR for a read of 0x02C and for a write of ERRORS.
     - low
     - The model gives the flags that each taken beat and START set, and
       outside ``test=errors_clear`` the bench clears only between two beats
       whose flags it has read. ``test=ahb`` takes 0x02C out of its unmapped
       addresses and ERRORS out of its read-only registers.
     - ``test=errors``, ``test=ahb``
   * - P1
     - The 20 um bound of the first plan rested on 53 ps for a one-gate fix
       at 20 um. With the mostly RVT driver (6.4 ps/fF rising), the slower
       slews into the spare and the end point, the end point's larger setup
       time and the 5% derate it costs about 85 ps, which 56 of the 1,333
       ``clk`` control registers of release 1.2's 1.2 GHz layout did not
       have (``u_compact.hold_pair[9]`` 38.0 ps). The 95% figure of 92.3 ps
       also counted the ``hclk`` registers, timed at 2.5 ns.
     - high
     - The bound is derived again from the ``clk`` registers alone (95%
       hold 89.9 ps) and the full cost (19 ps plus 3.3 ps/um), and is now
       15 um, planned at 10 um. The registers with less slack than a fix at
       15 um costs are named in the specification as a limit of a metal
       fix.
     - own checks ``spares_placed`` and ``spares_final`` at both grades,
       runs 26 to 28
   * - P2
     - A new read-write bit needs eight gates and a flop, and its read-back
       puts an inverter and a ``NAND2`` on the path into
       ``u_regs.access_rdata``, whose 32 end points held 70.5 to 178 ps at
       1.2 GHz. At 20 um that costs about 90 ps and fails 15 of the bits.
     - medium
     - The specification works the register-bit fix through, gate by gate,
       and the 15 um bound puts spares of every type nearer the read data
       than the first plan did. The bits with the least slack stay a
       limit of a metal fix.
     - own check ``spares_final``, runs 27 and 28; no trial fix was made
   * - P3
     - At the east end the first plan left one group within 20 um of the
       compaction's pair registers, and the 32-bit word limit left out
       ``u_compact.queue_write_data`` (36.1 ps), which the packing logic
       writes.
     - medium
     - The word limit is 64 bits, so the queue word and the pair word are
       control registers, and the 15 um bound gives the east end groups of
       its own.
     - own check ``spares_final``, runs 27 and 28
   * - P4
     - A group at the southwest corner served only
       ``u_reg_bridge.u_compute_reset_sync.first_stage``, a synchronizer's
       first stage, where no fix may go, and its ``clk`` flop lay 60 um
       from any ungated ``clk`` sink.
     - medium
     - Every synchronizer (``u_*sync``) is left out of the control
       registers, in the spare stage and in the spare check alike.
     - spare stage's plan, run 26
   * - P5
     - A spare flop far from every ungated leaf draws a branch of the tree
       of its own, and the 1.1 GHz layout of release 1.2 had 9.7 ps of skew
       margin over every sink.
     - low
     - With the synchronizers left out, no group lies far from the control
       logic. The clock checks judge insertion and skew over every sink,
       the spare flops among them.
     - own checks ``clock_ss`` and ``clock_ff``, runs 27 and 28
   * - P6
     - The ECO stage kept from ECO 1 creates cells, legalizes them and
       repairs timing, so it makes base-layer ECOs only, and nothing binds a
       later fix to the spares.
     - medium
     - The specification says so, and what a metal-only ECO needs in its
       place (a patch mapped onto the spare types, no new, moved or resized
       cell, a ``[frozen]`` table that keeps the base layers). That stage is
       not written, since no metal-only fix is asked for yet.
     - open: no metal-only fix has been tried
   * - P7
     - The first plan kept the spare flops off the chains because a fix
       would have to cut a chain, which does not hold, since a flop's one
       output drives its logic and the next scan input alike. A taken spare
       off every chain passed the floorplan check, which exempted spares by
       name.
     - medium
     - The spares stay off the chains so that an untaken spare adds no
       shift path and no hold repair, and a fix that takes one must join it
       to a chain in the same metal change. The floorplan check exempts a
       spare flop only while every input but its clock is tied and its output
       is open, and judges any other flop as a functional one.
     - own checks ``floorplan`` and ``floorplan_final``, runs 27 and 28; no case
       with a taken spare was built
   * - P8
     - How the sign-off command's equivalence, RTL, structure and LVS
       checks treat spare flops without a counterpart and gates with open
       outputs had not been tried.
     - medium
     - The sign-off command ran on the first layout with spares, and its
       equivalence, RTL, structure and LVS checks passed. The flow's own
       equivalence step proved the netlist with the spares equal to the RTL.
     - run 25
   * - P9
     - The spare check was seen to fail only on a layout without spares,
       which never reaches its distance computation.
     - low
     - It is also seen to fail on the final layout with the groups
       ``spare_000`` to ``spare_049`` moved 40 um east. One group alone
       moved 40 um away leaves every register within reach of its
       neighbours, since the groups lie 10 um from the registers that they
       serve.
     - own check ``spares_moved_groups``
   * - P10
     - A group's single ``OAI21`` started at the edge of its cluster, 3.5 um
       from the group's place, which left about 1 um of the bound.
     - low
     - The gates that a group holds once and the two flops take the middle
       slots, and the plan aims 5 um inside the bound.
     - own checks ``spares_placed`` and ``spares_final``, runs 27 and 28
   * - P11
     - No group had a constant one, which every other use of an ``AOI22``,
       ``OAI21`` or ``NAND3`` needs, and the register-bit fix takes all
       three inverters.
     - low
     - Each group has a ``TIEHIx1`` that drives nothing yet.
     - own check ``spares_final``
   * - P12
     - At the 40 um background reach a gate costs about 150 ps, more than a
       quarter of the array's registers hold at 1.2 GHz.
     - low
     - The specification says that the background groups promise a spare
       of each type nearby, not that a fix there meets setup.
     - none needed
   * - P13
     - The specification's plan figures (18 um, 38 groups, 608 cells) no
       longer matched the scripts, and it listed nothing that a metal-only
       change cannot do.
     - low
     - The specification gives the final bounds and each grade's count, and
       a list of what a metal-only change cannot do.
     - runs 27 and 28, README size row
   * - N1
     - The plan places the flag flop and its ``AOI22`` at the pair output,
       so two nets cross the block. The clear (``rst | start_accept``, net
       ``net2560`` at x 24 um in the 1.1 GHz layout, behind the address
       decode) runs east into the ``AOI22``, and the flag runs west to the
       read path of ``access_rdata[7]`` (x 27 um at 1.1 GHz, 44 um at
       1.2 GHz). From the credit counter to that flop is 206 um at 1.1 GHz
       and 191 um at 1.2 GHz. By the specification's estimate (19 ps plus
       3.3 ps per um of d, a fix at d carrying 2d of wire) each crossing
       costs above 330 ps, more for an unbuffered x1 driver at that length,
       and both end in logic that already uses much of the cycle. At
       1.2 GHz the clear path then exceeds the 766 ps left of 833 ps after
       uncertainty and derate.
     - high
     - The flag flop and its ``AOI22`` are bound beside the register block,
       next to the clear and the read path (``spare_027`` and ``spare_003``
       at 1.1 GHz, ``spare_044`` and ``spare_017`` at 1.2 GHz). Only
       ``waiting`` crosses the block, once, from a ``NOR2`` at the pair
       output through an ``INVx2`` that the binding places midway. The
       binding report gives the slack through each taken spare, and the
       sign-off timing of both levels holds it.
     - ECO 2 stage binding report, sign-off timing of both ECO 2 levels
       (runs 29 and 31)
   * - N2
     - ``waiting`` is formed from the credit counter register, not from
       ``pair_credit``, and the note gives the set edge in terms of the
       queue and the counter. The edge at which the queue captures a word is
       not seen at the ports, and the model gives no cycles, so a bench can
       predict the flag only where the ports decide it. Without those cases
       named, a bench can expect 0 for a word whose credit arrives just in
       time, which sets the flag.
     - medium
     - The note names the cases that the ports decide: credits withheld
       while the sweep writes a word give 1, a counter that holds at least
       as many credits as the timestep has words before START gives 0, one
       credit fewer gives 1, and a credit at an edge at which the counter is
       zero with a word waiting still gives 1.
     - ``test=pair_waited`` (each of these cases, and a STATUS read before
       and after the first set), ``test=credits``
   * - N3
     - Taking spares empties types where one group serves alone. At
       1.2 GHz ``spare_006`` is the only near group of the east end pair
       data registers. Taking its single ``BUFx4`` for a hold or wire repair
       leaves ``u_pair_out.pair_data[52]`` 21.5 um from the nearest free
       ``BUFx4``, and taking its ``OAI21``, ``NAND3`` or both of a pair type
       leaves up to 22.9 um, against the 15 um bound. At 1.1 GHz the planned
       read path takes all three inverters of ``spare_001`` and moves the
       farthest control register from 9.6 to 13.2 um from a free inverter,
       and its ``OAI21`` as well would bring 14.3 um.
     - medium
     - The binding takes the nearest free spare of each type, and the spare
       check on the ECO layouts reports the cover that the free spares
       leave, type by type. The specification gives that cover as a cost of
       ECO 2, and a cover beyond the bound stands open with its figure.
       Neither grade's patch takes the ``BUFx4`` of ``spare_006``.
     - ECO 2 stage binding report, own check ``spares_final`` on the ECO 2
       layouts (runs 29 and 31)
   * - N4
     - The spare check fails every taken spare by construction, since a
       taken spare has inputs off the tie net and an output that drives a
       net, and it would still count taken spares in the cover.
     - medium
     - The check reads the ECO's list of taken spares, judges a listed spare
       as a functional cell (the floorplan check then wants a taken flop on
       a chain), leaves it out of the cover, and keeps the tie and open
       output rules for every other spare. It is seen to fail with a taken
       spare left off the list.
     - own check ``spares_final`` and its must-fail case
       ``spares_binding_bad_input`` on the ECO 2 layouts (runs 29 and 31)
   * - N5
     - The nearest chain link is the wrong one to cut at 1.2 GHz. The
       flops nearest ``spare_006_flop_clk_1`` are hit FIFO entries on gated
       leaves (``clknet_leaf_6__016304_``, 0.4 um), while the spare hangs on
       the ungated ``clknet_leaf_87_clk_root``. A link cut there puts a
       shift path between a gated and an ungated leaf, which the chain
       order was built to avoid. The flop nearest ``spare_007``'s is
       ``u_reg_bridge.u_request_sync.stage[0]``, a synchronizer.
     - medium
     - The cut link has both ends on the spare's own leaf (leaf 81 at
       1.1 GHz holds the pair output's flops 0.8 um away, leaf 87 at
       1.2 GHz the pair data flops 2.1 um away, and leaves 39 and 77 the
       bridge's flops beside the register groups), and neither end is a
       synchronizer stage. Hold of both new links is checked at FF.
     - own checks ``scan_shift`` and ``floorplan_final`` on the ECO 2
       layouts, sign-off hold in ``shift`` (runs 29 and 31)
   * - N6
     - Hold repair has one ``BUFx4`` a group and otherwise an inverter pair,
       but the planned read path uses all three inverters of the register
       group, so a failing scan link or flag loop there has no pair left,
       and the ``BUFx4`` of ``spare_006`` cannot be spent (N3).
     - medium
     - The read path is built with two gates (N7), which leaves inverters
       in the group for a hold pair. No new path missed hold at FF in the
       stage's timing, so no repair spare was taken.
     - ECO 2 stage binding report, sign-off hold at FF (runs 29 and 31)
   * - N7
     - The read path form in the plan needs ``hit_status``, the flag and
       ``~M1`` each through an inverter, because the nets that exist are
       active low: the status decode is ``_017208_`` (a ``NAND2``, buffered
       as ``net4713``) at 1.1 GHz, and the spare flop gives only QN, the
       flag's complement.
     - low
     - ``M1`` is replaced at the ``AOI21`` by ``INV(OAI21(A1 = ~hit_status,
       A2 = QN, B = M1))``, which is ``M1 & ~(hit_status & F)`` with one
       ``OAI21`` and one inverter. The decode net used must include every
       address bit but 1:0, as ``_017208_`` does, so that no other register
       gets bit 7.
     - sign-off equivalence of both ECO 2 levels, ``test=ahb`` (bit 7 of
       every readable register)
   * - N8
     - The REVISION term of bit 0 at 1.1 GHz is ``_018945_ = AND4(access
       accepted, addr[2], no error or write, _017219_)``. Synthesis took
       ``addr[2]`` out of the decode, so ``_017219_`` alone also hits
       PAIRS_OUT at 0x028. A bit 1 term rebuilt from that decode, or from
       another net that is only like ``hit_revision``, ORs 1 into bit 1 of
       PAIRS_OUT.
     - medium
     - The net ``_018945_`` itself (fanout 1) moves: bit 0's ``OR3`` pin
       that it drove goes to the group's tie-low net, and it enters bit 1's
       D through a ``NOR2`` and an inverter. The 1.2 GHz netlist has no such
       net, so its REVISION read is built with a ``NAND3`` from a decode net
       (``_017020_``), ``addr[2]`` and the accepted-read term, and both bits
       take it through a ``NOR2``.
     - sign-off equivalence, ``test=ahb`` (REVISION reads 2, PAIRS_OUT with
       bit 1 clear and set)
   * - N9
     - The flow's own proof pairs registers by name, and the taken flop
       keeps the name ``spare_0NN_flop_clk_N`` while the patched synthesis
       has ``u_regs.pair_waited``. A D form that stored the complement would
       also need an inverted pair.
     - medium
     - The ECO stage gives its proof the pair, with the flop storing the
       flag itself (QN is its complement, as in every synthesized flop),
       and ``scan_en`` held low. The sign-off equivalence handles renamed
       registers.
     - ECO 2 stage proof, sign-off equivalence (runs 29 and 31)
   * - N10
     - The clear must equal ``rst | start_accept``. At 1.1 GHz ``net2560``
       is that net, but at 1.2 GHz the clears of the flags and counters are
       folded into their own ``AO221`` cells, so no net with the plain
       function is seen yet. A clear taken from ``start_accept`` alone would
       keep the flag through a compute reset.
     - low
     - The 1.2 GHz netlist holds such a net too (``net5378``, a buffered
       copy of the counters' clear), found by simulation beside the patched
       synthesis and proved by the ECO stage.
     - ``test=reset_compute`` (a word waiting at the reset, STATUS read in
       the first cycle after it), sign-off equivalence
   * - D1
     - The strip above the shell columns is smaller than the plan says, and
       it holds more. The columns end at 86.256 um with their halo at
       88.416 um, so the strip is 33.1 um tall (41.7 um in the product
       slot) and 71.8 um wide, 2,375 um2 in place of 3,069 um2. In release
       1.5 and in revision 2 it holds 1,634 um2 of cells at placement, not
       910 um2, with 1,985 of the 2,282 ``u_regs`` flops and 422 flops of
       the sweep controller, and 1,724 um2 in revision 2's final layout.
       In the small slot that is a fill of 0.69 at placement and 0.73 at
       the end, at the target density of 0.70, while the core as a whole
       is at 0.59 and 0.63. The one congestion violation that revision 2's
       global route reports after its repair passes (17 tracks, 18 used,
       at 34.2 um, 92.9 um) already lies in this strip, among the clock
       gates of the source-box table (``u_regs.g_entry[2].u_fill_gate``).
     - high
     - The plan counts the strip at 33.1 um and 1,634 um2. The first
       attempt pads the cells of ``u_regs`` by one site on each side at
       global placement, so that about 190 um2 of the table moves east
       over the north of rows 0 to 2, where the fill is about 0.61, and
       the register read paths are timed at placement.
     - run 33 (fill by region and global route, with and without the
       padding), run 35 (sign-off timing)
   * - D2
     - The plan keeps every target of the 1.1 GHz grade, but the
       requirements set the outline at 53% starting utilization. The
       revision 2 netlist (14,073.0 um2 with the macros) needs a core of
       26,553 um2 at 53%, which is the product slot's outline. The largest
       core in 24,500 um2 is 23,096.6 um2, so the small slot starts at
       60.93% and the floorplan check is set to 61%.
     - medium
     - The plan states that the slot's area bound replaces the 53% start,
       with the arithmetic above, and that the floorplan check holds 61%
       with a tolerance of one point. The change of target is recorded for
       the lead beside the small slot's limits.
     - floorplan check, runs 33 and 35 (60.93% against 61%)
   * - D3
     - The pins are left to the pin placer, and the plan never freezes
       them. ``flow/slot_small.mk`` as drafted sets ``PIN_PLACES`` empty,
       and the floorplan check requires that setting, so it stops with
       "settings missing from flow/config.mk with SLOT=small: PIN_PLACES"
       (tried on the settings alone). With the product slot's table kept,
       the 66 pair pins would land at x = 211.638 um and the AHB-Lite pins
       up to x = 210.540 um, beyond the small die's 197.856 um. Left to
       the placer, the pins also move with the netlist, as they did in the
       power work (299 of 351 pins, ``hclk`` from 41.196 um to 27.084 um),
       which would break the node top's routes to its twelve copies. The
       own checks already name a moved-pin case of the small slot, and no
       such case exists.
     - medium
     - The first floorplan places the pins by side and band. Its pins are
       then written by ``scripts/pin_places.py`` into a table of the small
       slot, which ``flow/slot_small.mk`` names as ``PIN_PLACES`` from the
       first placement on, so ``frozen_pins`` holds the slot to it. A copy
       of that table with ``hclk`` moved is the must-fail case.
     - floorplan check against ``flow/pin_places_small.txt`` and the
       must-fail cases ``floorplan_moved_pin`` and ``floorplan_moved_edge``,
       runs 33 and 35
   * - D4
     - The spare bound has 2.0 um left in the product slot, and the plan
       gives no margin or fallback at the higher density. In release 1.5
       the farthest control register is 13.0 um from its nearest
       ``BUFx4`` (``u_sweep.u_planner.p2_count[9]``), 3.0 um beyond the
       plan's 10 um, at a fill of 0.49. Legalization moved spare cells up
       to 3.28 um, and a group spreads up to 4.62 um from its centre. 18 of
       the 68 groups stand in the strip of D1, which goes from 0.53 to
       0.69.
     - medium
     - The spare check is read on the placed layout of the first attempt.
       If any control cover there exceeds 13 um, ``SPARE_PLAN_REACH``
       drops to 9 um in ``flow/slot_small.mk``, at about 2 um2 for each
       added group.
     - run 33 (spare check at placement, 11.7 um at most), own check
       ``spares_final`` of run 35
   * - D5
     - The I·R argument does not hold for this grid. The M9 straps are the
       block's pins over its whole area, so the static drop is local,
       set by the current that each strap pitch draws, and it rises with
       the current density. The same 54.9 mW over 13% less core raises
       the density by 1.15, so release 1.5's 5.8 mV at (54.3 um,
       76.4 um), in the sweep channel 5.9 um east of its only M7 ``VDD``
       strap, becomes about 6.7 mV (0.95%).
     - low
     - The estimate is made from the current density. It stays below the
       2% limit. In the small slot the channel also gains a second M7
       pair, at 36.56 um and 37.65 um, which the west column's halo no
       longer cuts.
     - sign-off IR drop of run 35
   * - D6
     - Several figures of the plan are off. The core loses 6.75% of its
       height, not 6.9%. The strips give back 1.8 um and 2.0 um of the
       13.82 um, so the array is 97.5 um wide (71.80 um to 169.33 um), not
       98.5 um. The ingest strip's free width is 14.04 um once the
       column's 2.16 um halo is taken off, so 847 to 912 um2 of cells
       fill it at 0.51 to 0.54, not 0.47. The clock trunk of release 1.5
       runs 177.1 um, from (3.1 um, 6.1 um) to the root at (108.5 um,
       77.8 um), and scales to about 165 um in the small slot, not 155 um.
     - low
     - The figures are corrected in the plan. None of them changes a
       decision, since the ingest strip stays below the even fill and a
       shorter trunk only lowers the insertion delay.
     - run 33 (outline report), run 35 (clock tree log)
   * - D7
     - Shorter wires do not carry the setup margin. Release 1.5's worst
       path (+32.0 ps) runs from ``u_sweep.stream_group_marker`` in the
       channel to ``distance_q[13]`` of row 0 beside it, both of which keep
       their places. Its delay is mostly logic (an ``AND2x6`` with a
       fanout of 43 and five full adders) with a 36.2 ps hold buffer, and
       its launch clock arrives 41.9 ps after its capture clock. The
       margin therefore rests on the clock tree and hold repair of the
       denser layout, not on the outline.
     - low
     - The plan says so and expects the margin to move by some tens of
       picoseconds either way. No change to the floorplan follows.
     - run 33 (global route), run 35 (sign-off timing)

The memory clock review found these cases to hold:

- First access after a long idle. Every enable comes from registers through
  a few gates. The gate's latch takes it while the clock is low and passes
  the next edge, the edge at which the memory samples its enable anyway.
- Read data held while the clock is gated. Held data reaches the key
  registers only on a marker slot and the home planner only past a group's
  end, and both are masked. The pair output takes read data only in the cycle
  after a read.
- A compute reset in mid-traffic lets the access already enabled take its
  edge, and then every enable is low. A fabric reset touches no memory
  enable. The first access after a reset comes many cycles after its end.
- Scan shift. ``scan_en`` opens every memory gate, so the memories are
  clocked on every shift edge as before. In the cycle after ``scan_en``
  falls, the gate passes the capture edge only with the memory's enable.
- A write and a read of the pair queue in one cycle never meet on one
  address, and each port has its own gate.
- The enables have more than 500 ps of setup at the gates' early clock, and
  hold is met since the gates are clocked before the launching flops.
- A gated and an ungated memory model gave the same outputs over 500 cycles
  in three simulators, so zero-delay simulation shows no race.

The review of ECO 1 found these cases to hold, with a clear written as
``errors <= (errors & ~clear) | set`` under E1's condition and REVISION
decoded as a read-only constant:

- A clear and a set of one flag in one cycle leave it set, and a clear of
  one flag with a set of another in that cycle clears the first and sets the
  second, since each bit is judged on its own.
- START and a set never meet, because beats are taken only in the load
  phase and the last beat's flags are in ERRORS by the edge at which the
  phase leaves it. START and a clear never meet, because accesses are
  performed one at a time in bus order.
- A clear in idle, load, sweep or drain is performed and ends OKAY. Only in
  the load phase can it meet a set.
- Data bits 31:5 are ignored, and a write of zero ends OKAY and changes
  nothing.
- A read of ERRORS right after a clear is performed after it and shows the
  flags left by the clear and those set since.
- BOX_FILL ORDER and REPEAT are registers of their own, cleared only by
  reset and START. The ingest's drops follow its own box history and the
  sweep of a box by count follows ORDER. Nothing but the read data reads
  ERRORS.
- A byte, halfword or unaligned access to 0x00C or 0x02C ends with ERROR and
  changes nothing, and a word write to REVISION ends with ERROR.
- A compute reset alone in mid-traffic clears ERRORS, so a clear that is
  waiting at the reset (ERROR, no effect) and one performed just before
  ``rst_n`` falls (OKAY possible) leave the same zero. A clear or a REVISION
  read in the first cycle after it, or after both resets in either order,
  gets wait states and is then performed once, and REVISION reads 1.
- A fabric reset alone keeps the flags, and the import goes on setting
  them. A clear in the first ``hclk`` cycle after it waits until the
  compute half has seen the release and is then performed once, under the
  rule for a clear that meets a set. A clear performed twice would remove a
  flag set between the two, so S6 now guards errors as well as writes.
- Scan shift. The patch adds no flip-flop and no clock gate. The changed
  cones end at the five ERRORS flip-flops, ``access_error`` and
  ``access_rdata[0]``, all on the ungated ``clk`` and already on chains 0
  to 6, so no chain changes length. A registered clear or REVISION value
  would add a flop to a chain and a sink to the frozen clock tree. The own
  check ``scan_shift`` shifts through every chain of each ECO layout.

The review of the spare plan found these cases to hold:

- A fix on a pointer loop path. At 1.2 GHz the loop's end points held
  +132.8 to +179.2 ps, so a one-gate fix within the bound still meets one
  cycle, and the ungated leaves beside the loop arrive within -4.2 to
  +10.7 ps of the loop's leaf at FF.
- Density and fill. A group is 2.06 um2, about 1% of the cells around it,
  and displaces fill and decap. The utilization check reads the floorplan's
  netlist, so the frozen 53% start stays.
- Tie nets. A tie cell drives 34 inputs, about 33 fF, and neither the SDC
  nor the kit's Liberty sets a fanout or load limit on it. The timer does
  not count tied flop pins as unconstrained end points. Taking one input off
  the tie net is a change of the group's own M1 and M2 wiring.
- Power and Vt mix. The spare flops draw below 0.1 mW together, the gates
  only leak, and the SLVT share falls by about 0.1 point.
- Simulation and scan. Spare outputs are open, so an unknown in a spare flop
  reaches nothing, and an untaken spare captures zero in shift. The scan
  shift check traces chains from their inputs.
- Port budgets and the tree's balance point. The spare flops move the mean
  arrival and the sink centroid by a negligible amount.
- A register bit at an existing address fits one group, and ECO 1 made by
  hand would fit the groups beside the ERRORS flops, with its 0x02C decode
  built from ``NAND2`` and ``NOR2`` pairs.

The review of ECO 2 found these cases to hold, with the flag written as
``if (rst || start_accept) pair_waited <= 0; else if (pair_waiting)
pair_waited <= 1``:

- The phase needs no term. The queue is empty in idle and load, since a
  compute reset clears it, the compaction writes only in the sweep, and DONE
  is set after the last word has left. A word therefore never waits at the
  edge at which START is performed, and START would win there anyway.
- A credit and a send in one cycle with the counter at one leave it at one,
  so no wait is counted.
- A compute reset alone clears the flag and the queue, and a STATUS read in
  the first cycle after it gets wait states and then reads 0. A fabric reset
  alone abandons a waiting STATUS read and keeps the flag, and a read in the
  first ``hclk`` cycle after it reads the flag as the compute domain holds it.
  A read never clears it.
- Scan shift. With SE on ``scan_en`` the flag shifts like any flop, and the
  capture after shift loads ``~clear & (F | waiting)`` from functional nets
  only. The own check ``scan_shift`` traces the length and the inversion of
  each chain, so the added flop and its QN are counted.
- Clock gating. The RTL's flag is on the ungated ``clk``, as the spare flop
  is, so no clock gate is needed and the tree keeps its sinks.
- The new load on the pair output's nets is one pin on ``read`` (fanout 11)
  and on the ``count`` zero term (fanout 1) at 1.1 GHz, beside their drivers.
- REVISION 2 is told from 1 and from the ERROR of revision 0 by the word read
  of 0x02C that the note already prescribes, and bits 7:2 stay zero. The
  note tells firmware to trust a zero in STATUS bit 7 only when REVISION
  reads 2, since that bit reads zero in revisions 0 and 1.

The review of the small slot found these cases to hold:

- Outline. 458 rows give a die of 197.856 by 123.660 um (24,466.9 um2) and
  459 rows would give 24,574 um2. Die and core edges fall on the grid (3,664
  and 3,624 sites, 458 and 450 rows), and the aspect is 1.600.
- Macro places, worked through ``flow/floorplan.tcl`` with the new widths.
  The shell columns stand at x = 18.360 um and 55.080 um, the pair queue at
  x = 187.326 um and y = 45.09 um (42.93 to 80.85 um with its halo), and the
  home banks at x = 94.122 um and 130.302 um, with a gap of 19.46 um. No
  halos overlap. The east column's halo and home bank 0's are 18.0 um apart,
  and the compaction has 15.84 um free beside the queue.
- The sweep channel keeps its 20 um and the bank pins face it, so the
  pointer loop (+143.6 ps in release 1.5) and both read paths keep their
  lengths. The tightest gcell of release 1.5's global route lies over shell
  bank 3, 1.2 to 3.5 um inside its pin edge, so its demand is pin access
  and does not depend on the channel.
- Pins. The import link's 137 pins have 113.3 um of the west edge (8.16 to
  121.50 um), where 28 um served in the product slot. The 41 home pins have
  17.46 um between the home banks, the 66 pair pins 40.8 um above the queue,
  and the 91 north pins and 14 chain pins 193.5 um. ``clk`` and ``rst_n``
  stay within 4 um of the corner, inside the check's 12.37 um.
- Scan bands. Release 1.5's ``clk`` flops, mapped into the small slot's
  strips, give seven bands of equal count, and each chain's 4 um pin window
  overlaps its band (chain 2's band starts at 70.7 um, its window at
  69.3 um).
- The stream is registered in every row, so no net spans the array. At
  x = 110 um, over home bank 0, release 1.5 has 839 horizontal wires
  crossing on M2, M4 and M6 (364 on M4) in the 83.8 um above the bank. In
  the 75.2 um left in the small slot the M4 share is about 27% of the
  tracks after the 15% adjustment.
- Clock. The earliest sink is a memory (shell bank 0) and the memories'
  lead is held to 70 ps, so the skew stays below the 80 ps limit as it did
  at 63.3 ps. A shorter trunk only lowers the 287.0 ps insertion delay.
- Power grid. Three M8 straps of each net cross the pair queue in both
  slots, and each memory keeps its own M5 to M7 straps.
- Hold and the memory clock gates. The taps are chosen by arrival on the
  new tree, and the channel, where revision 2's final layout has 98 um2 of
  hold buffers, keeps its area.
- Background spares. The array shrinks, so the 35.6 um of release 1.5
  against the 40 um bound does not grow. The keep-out of 5.16 um around each
  halo leaves group places 9.0 um wide in the ingest strip, 9.1 um in the
  home gap and 9.7 um in the channel.
- Even fill. Revision 2's 10,106 um2 of placed cells and taps fill the
  small slot's 17,032 um2 of free area at 0.59 (0.63 in the final layout),
  below the target density of 0.70 everywhere but the strip of D1.
