Runs
====

Slack is in ps, setup at SS and hold at FF. Figures from sign-off's timing
are marked so. The others are the flow's own, from its extraction once the
run reached detailed routing and from estimated wires before that. The DRC
count is the router's.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC count
     - Cell area (um2)
   * - 01, ROWS 12
     - synthesis
     - -119
     -
     -
     -
     -
     - 12,691
   * - 02, trial tree
     - clock tree
     - +1.5
     - 0
     - -45.6
     -
     -
     - 10,088
   * - 02, 1.6:1 die, first route
     - GDS
     - +38.9 (sign-off)
     - 0
     - +10.3 (sign-off)
     - 0
     - 0
     - 10,756
   * - 03, root at the sink centroid
     - detailed route
     - +41.0
     - 0
     - +12.1
     - 0
     - 0
     - 10,731
   * - 03, root pulled towards the pin
     - detailed route
     - +27.9
     - 0
     - +12.0
     - 0
     - 0
     -
   * - 03, trunk repeater
     - detailed route
     - +29.5
     - 0
     - +11.6
     - 0
     - 0
     -
   * - 04, scan enable slew, M2 rails
     - GDS
     - +38.4 (sign-off)
     - 0
     - +11.6 (sign-off)
     - 0
     - 0
     - 10,715
   * - 05, first whole sign-off run
     - sign-off
     - +38.9 (sign-off)
     - 0
     - +10.3 (sign-off)
     - 0
     - 73 (V1.S.3)
     - 10,756
   * - 06, memory straps, M8 and M9 at 10.8 um
     - sign-off
     - +33.8 (sign-off)
     - 0
     - +11.5 (sign-off)
     - 0
     - 0
     - 10,708
   * - 07, run 06's grid, 15% routing adjustment
     - GDS
     - +43.2 (sign-off)
     - 0
     - +11.8 (sign-off)
     - 0
     - 0
     - 10,714
   * - 08, make signoff from a clean checkout
     - sign-off, SIGNOFF PASS
     - +43.2 (sign-off)
     - 0
     - +11.8 (sign-off)
     - 0
     - 0
     - 10,714
   * - 09, scan chains by leaf, memories from the first stage below the root
     - sign-off timing
     - +34.4 (sign-off)
     - 0
     - +14.0 (sign-off)
     - 0
     - 0
     - 10,224
   * - 09, memories three stages above the leaf
     - GDS
     - +26.7
     - 0
     - +13.2
     - 0
     - 0
     -
   * - 09, memories from the third stage below the root, chain tail at the port buffer
     - sign-off, SIGNOFF PASS
     - +41.1 (sign-off)
     - 0
     - +12.7 (sign-off)
     - 2 over adjusted capacity, free tracks
     - 0
     - 10,260
   * - 10, release 1.0, make signoff with the release bars from a clean checkout
     - sign-off, SIGNOFF PASS
     - +41.1 (sign-off)
     - 0
     - +12.7 (sign-off)
     - 2 over adjusted capacity, free tracks
     - 0
     - 10,260
   * - 11, power breakdown of release 1.0 (run 09's sign-off run)
     - analysis
     -
     -
     -
     -
     -
     -
   * - 12, memory clock gates
     - GDS, power check
     - +29.6
     - 0
     - +12.8
     - not kept
     - 0
     - 10,292
   * - 13, cutoff copies and hit lines gated
     - sign-off, all but the record passed
     - +29.3 (sign-off)
     - 0
     - +11.8 (sign-off)
     - 4 over adjusted capacity, free tracks
     - 0
     - 10,322
   * - 13, BUFx6f added to the tree's buffers
     - GDS, power check
     - +24.3
     - 0
     - +12.9
     - 1 over adjusted capacity, free tracks
     - 0
     - 10,345
   * - 14, hit lines open in reset, memory gates at the third stage
     - GDS, power check
     - +27.3
     - 0
     - +12.9
     - 14 over adjusted capacity, free tracks
     - 0
     - 10,410
   * - 14, memory gates at the first stage
     - GDS, clock check (skew 116.8 ps, over the limit)
     - +26.9
     - 0
     - +14.1
     - 33 over adjusted capacity, free tracks
     - 0
     - 10,287
   * - 15, memory gates at the second stage
     - sign-off, SIGNOFF PASS, pins moved
     - +38.9 (sign-off)
     - 0
     - +10.2 (sign-off)
     - 7 over adjusted capacity, free tracks
     - 0
     - 10,333
   * - 16, pins frozen, memory gates at the second stage
     - GDS, clock check (skew 107.3 ps, over the limit)
     - +30.9
     - 0
     - +14.9
     - not kept
     - 0
     - 10,261
   * - 16, pins frozen, memory gates at the third stage
     - sign-off, SIGNOFF PASS
     - +21.2 (sign-off)
     - 0
     - +14.7 (sign-off)
     - 15 over adjusted capacity, free tracks
     - 0
     - 10,333
   * - 17, release 1.1, make signoff with the release bars from a clean checkout
     - sign-off, SIGNOFF PASS
     - +21.2 (sign-off)
     - 0
     - +14.7 (sign-off)
     - 15 over adjusted capacity, free tracks
     - 0
     - 10,333
   * - 18, release 1.1's RTL and flow at 0.833 ns (grade gyor_ipu_1200)
     - GDS, sign-off slack, clocks and electrical checks
     - +7.8 (sign-off)
     - 0
     - +14.1 (sign-off)
     - 16 over adjusted capacity, free tracks
     - 0
     - 10,415
   * - 19, 1.2 GHz, shorter arithmetic and the tree's new rules
     - sign-off, record not yet written; floorplan check failed (54.45% at the start)
     - +28.6 (sign-off)
     - 0
     - +14.3 (sign-off)
     - not recorded
     - 0
     - 10,769
   * - 19, 1.1 GHz, the same design
     - sign-off, SIGNOFF PASS; floorplan check failed (54.45% at the start)
     - +39.8 (sign-off)
     - 0
     - +13.2 (sign-off)
     - not recorded
     - 0
     - 10,697
   * - 20, 1.1 GHz, release 1.2's design
     - sign-off, SIGNOFF PASS, record written
     - +31.9 (sign-off)
     - 0
     - +13.5 (sign-off)
     - 24 over adjusted capacity, free tracks
     - 0
     - 10,392
   * - 20, 1.2 GHz, the same design
     - sign-off, SIGNOFF PASS, record written
     - +30.5 (sign-off)
     - 0
     - +14.1 (sign-off)
     - 1 over adjusted capacity, free tracks
     - 0
     - 10,410
   * - 21, release 1.2 at 1.1 GHz, make signoff with the release bars from a clean checkout
     - sign-off, SIGNOFF PASS
     - +31.9 (sign-off)
     - 0
     - +13.5 (sign-off)
     - 24 over adjusted capacity, free tracks
     - 0
     - 10,392
   * - 21, release 1.2 at 1.2 GHz, the same run
     - sign-off, SIGNOFF PASS
     - +30.5 (sign-off)
     - 0
     - +14.1 (sign-off)
     - 1 over adjusted capacity, free tracks
     - 0
     - 10,410
   * - 22, ECO 1 at 1.2 GHz, first patch without repair of the new cones
     - ECO stage and repair round
     - -4.1
     - not recorded
     - +14.1
     - not recorded
     - 0
     - not recorded
   * - 22, ECO 1 at 1.1 GHz, cones reused by synthesis names
     - sign-off, gatesim failed on the final netlist
     - +31.9 (sign-off)
     - 0
     - +13.5 (sign-off)
     - not recorded
     - 0
     - not recorded
   * - 23, ECO 1 at 1.1 GHz, gyor_ipu_eco1
     - sign-off, SIGNOFF PASS, record written
     - +31.9 (sign-off)
     - 0
     - +13.5 (sign-off)
     - not recorded
     - 0
     - 10,405
   * - 23, ECO 1 at 1.2 GHz, gyor_ipu_1200_eco1
     - sign-off, SIGNOFF PASS, record written
     - +30.5 (sign-off)
     - 0
     - +14.1 (sign-off)
     - not recorded
     - 0
     - 10,420
   * - 24, release 1.3 at 1.1 GHz, gyor_ipu, make signoff with the release bars from a clean checkout
     - sign-off, SIGNOFF PASS
     - +31.9 (sign-off)
     - 0
     - +13.5 (sign-off)
     - 24 over adjusted capacity, free tracks
     - 0
     - 10,392
   * - 24, release 1.3 at 1.2 GHz, gyor_ipu_1200, the same run
     - sign-off, SIGNOFF PASS
     - +30.5 (sign-off)
     - 0
     - +14.1 (sign-off)
     - 1 over adjusted capacity, free tracks
     - 0
     - 10,410
   * - 24, release 1.3 at 1.1 GHz, gyor_ipu_eco1, the same run
     - sign-off, SIGNOFF PASS
     - +31.9 (sign-off)
     - 0
     - +13.5 (sign-off)
     - not recorded
     - 0
     - 10,405
   * - 24, release 1.3 at 1.2 GHz, gyor_ipu_1200_eco1, the same run
     - sign-off, SIGNOFF PASS
     - +30.5 (sign-off)
     - 0
     - +14.1 (sign-off)
     - not recorded
     - 0
     - 10,420
   * - 25, revision 1 with the first spare plan (20 um bound), 1.1 GHz
     - sign-off, failed only the record (release 1.2's rows)
     - +35.8 (sign-off)
     - 0
     - +14.4 (sign-off)
     - 8 tracks
     - 0
     - 10,369
   * - 25, the same plan, 1.2 GHz
     - GDS
     - +23.1
     - 0
     - +13.8
     - 16 tracks
     - 0
     - 10,497
   * - 26, spare plan at 11 um against a 15 um bound, 1.1 GHz
     - GDS, spare check failed (15.6 um)
     - +26.3
     - 0
     - +14.8
     - 1 track
     - 0
     - 10,532
   * - 26, the same, 1.2 GHz
     - GDS
     - +16.5
     - 0
     - +13.9
     - 2 tracks
     - 0
     - 10,573
   * - 26, spare plan at 10 um, 1.1 GHz
     - GDS, spare check passed
     - +24.4
     - 0
     - +15.3
     - 2 tracks
     - 0
     - 10,406
   * - 26, the same, 1.2 GHz
     - GDS, spare check passed
     - +22.6
     - 0
     - +14.3
     - 3 tracks
     - 0
     - 10,569
   * - 27, revision 1 at 1.1 GHz, gyor_ipu, make signoff with the record
     - sign-off, SIGNOFF PASS, record written
     - +32.0 (sign-off)
     - 0
     - +14.7 (sign-off)
     - 2 tracks
     - 0
     - 10,406
   * - 27, revision 1 at 1.2 GHz, gyor_ipu_1200, the same run
     - sign-off, SIGNOFF PASS, record written
     - +28.1 (sign-off)
     - 0
     - +14.0 (sign-off)
     - 3 tracks
     - 0
     - 10,569
   * - 28, release 1.4 at 1.1 GHz, gyor_ipu, make signoff with the release bars from a clean checkout
     - sign-off, SIGNOFF PASS
     - +32.0 (sign-off)
     - 0
     - +14.7 (sign-off)
     - 2 tracks
     - 0
     - 10,406
   * - 28, release 1.4 at 1.2 GHz, gyor_ipu_1200, the same run
     - sign-off, SIGNOFF PASS
     - +28.1 (sign-off)
     - 0
     - +14.0 (sign-off)
     - 3 tracks
     - 0
     - 10,569
   * - 29, ECO 2 at 1.1 GHz, gyor_ipu_eco2, sign-off with the record
     - sign-off, SIGNOFF PASS, record written
     - +32.0 (sign-off)
     - 0
     - +14.7 (sign-off)
     - not reported (incremental global route of 24 nets)
     - 0
     - 10,406
   * - 29, ECO 2 at 1.2 GHz, gyor_ipu_1200_eco2, the same
     - sign-off, SIGNOFF PASS, record written
     - +19.7 (sign-off)
     - 0
     - +14.0 (sign-off)
     - not reported
     - 0
     - 10,569
   * - 30, release run of 86becb9, all four levels
     - sign-off, SIGNOFF PASS at each level; hand-off notes miscounted the taken spares
     - as runs 27 and 29
     - 0
     - as runs 27 and 29
     -
     - 0
     - as runs 27 and 29
   * - 31, release 1.5, all four levels, make signoff with the release bars from a clean checkout
     - sign-off, SIGNOFF PASS at each level
     - as runs 27 and 29
     - 0
     - as runs 27 and 29
     -
     - 0
     - as runs 27 and 29
   * - 32, revision 2 at 1.1 GHz, gyor_ipu, first layout and sign-off
     - sign-off, 28 passed, the record of release 1.4's layout failed; own checks: one hold buffer in the loop
     - +41.1 (sign-off)
     - 0
     - +14.5 (sign-off)
     -
     - 0
     - 10,543
   * - 32, revision 2 at 1.2 GHz, gyor_ipu_1200, the same
     - sign-off, SIGNOFF PASS; own clock check failed, skew 82.5 ps
     - +29.7 (sign-off)
     - 0
     - +13.3 (sign-off)
     -
     - 0
     - 10,553
   * - 33, small slot, first floorplan without the register file's padding
     - global route
     - +22.3
     - 0
     - +13.8
     - 11 tracks
     -
     -
   * - 33, small slot, first floorplan with the padding
     - sign-off, 28 passed, no record row yet
     - +35.0 (sign-off)
     - 0
     - +14.7 (sign-off)
     - 7 tracks
     - 0
     - 10,469
   * - 34, loop sources through their own buffers, loop hold buffers removed, all three levels
     - GDS, own clock and loop checks
     - +35.4, +20.6, +26.8
     - 0
     - +14.9, +14.1, +11.8
     - 0, 0, 4 tracks
     - 0
     -
   * - 35, first try, all three levels with the record
     - sign-off, SIGNOFF PASS at each; spares_final failed at 1.2 GHz and in the small slot
     - +41.1, +28.0, +38.2 (sign-off)
     - 0
     - +14.5, +13.3, +11.3 (sign-off)
     -
     - 0
     -
   * - 35, second try, gyor_ipu, gyor_ipu_1200, gyor_ipu_small with the record
     - sign-off, SIGNOFF PASS at each, record written
     - +42.4, +28.6, +35.3 (sign-off)
     - 0
     - +14.8, +14.5, +13.6 (sign-off)
     - 0, 0, 4 tracks
     - 0
     - 10,557, 10,521, 10,444
   * - 36, release 1.6, all three levels, make signoff with the release bars from a clean checkout
     - sign-off, SIGNOFF PASS at each level, 29 checks each with the record; own checks 20 of 20 at each, slot checks 6 of 6
     - as run 35
     - 0
     - as run 35
     - as run 35
     - 0
     - as run 35
   * - 37, STATUS.HOME_DONE held, all three levels laid out again, with the record
     - sign-off, SIGNOFF PASS at each, record written; own checks 20 of 20 at each, slot checks 6 of 6
     - +25.2, +39.8, +38.8 (sign-off)
     - 0
     - +14.0, +12.6, +14.7 (sign-off)
     - 1, 6, 5 tracks
     - 0
     - 10,564, 10,519, 10,485
   * - 38, release 1.7, all three levels, make signoff with the release bars from a clean checkout
     - sign-off, SIGNOFF PASS at each level, 29 checks each with the record; own checks 20 of 20 at each, slot checks 6 of 6
     - as run 37
     - 0
     - as run 37
     - as run 37
     - 0
     - as run 37
