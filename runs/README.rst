Runs
====

Each row is one run of the flow, from a clean build of the commit named. Timing is setup at the SS corner with
5% OCV and 28 ps uncertainty, with wires estimated from placement and ideal clocks until a clock tree exists.
The top is timed with the tiles' views written from the placed tile. Hold, overflow and DRC count are given once
the run reaches the stage that measures them.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Record
   * - r01a
     - occ_tile
     - detailed placement
     - -344.5
     - -213,400
     -
     -
     -
     - 30,125
     - 4,143
     - r01
   * - r01a
     - nara_occ
     - detailed placement
     - -382.5
     - -17,900
     -
     -
     -
     - 28,679
     -
     - r01
   * - r01b
     - occ_tile
     - detailed placement
     - +3.8
     - 0
     -
     -
     -
     - 30,125
     - 4,143
     - r01
   * - r01b
     - nara_occ
     - detailed placement
     - +16.9
     - 0
     -
     -
     -
     - 28,679
     -
     - r01
   * - r02a
     - occ_tile
     - detailed placement
     - -142.5
     - -5,261
     -
     -
     -
     - 29,637
     - 4,060
     - r02
   * - r02b
     - occ_tile
     - detailed placement
     - +100.0
     - 0
     -
     -
     -
     - 29,637
     - 4,060
     - r02
   * - r02b
     - nara_occ
     - detailed placement
     - +5.2
     - 0
     -
     -
     -
     - 28,699
     - 4,154
     - r02
   * - r03
     - occ_tile
     - detailed placement
     - +76.5
     - 0
     -
     -
     -
     - 26,610
     - 3,559
     - r03
   * - r03
     - nara_occ
     - detailed placement
     - -27.0
     - -249
     -
     -
     -
     - 28,699
     - 4,154
     - r03
   * - r04a
     - occ_tile
     - GDS and sign-off
     - +44.7
     - 0
     - +4.9
     - 0
     - 0
     - 29,637
     - 4,060
     - r04
   * - r04b
     - occ_tile
     - GDS and sign-off, SIGNOFF PASS
     - +29.2
     - 0
     - +4.5
     - 0
     - 0
     - 26,610
     - 3,559
     - r04
   * - r05a
     - occ_tile
     - GDS and sign-off, SIGNOFF PASS
     - +24.2
     - 0
     - +14.4
     - 0
     - 0
     - 26,610
     - 3,559
     - r05
   * - r05a
     - nara_occ
     - global route, stopped at -139.4 ps after repair
     - -139.4
     - -11,936
     -
     - 0
     -
     - 28,699
     - 4,154
     - r05
   * - r05b
     - nara_occ
     - global route, stopped with overflow (clock on M6 and M7)
     - +10.1 (tree)
     - 0
     - +1.2 (tree)
     - not cleared
     -
     - 28,869
     - 4,180
     - r05
   * - r05c
     - nara_occ
     - global route, stopped before repair
     - -761.6
     - -131,114
     - -255.1
     - 0
     -
     - 28,869
     - 4,180
     - r05
   * - r06a
     - nara_occ
     - clock tree
     - +20.9
     - 0
     - +5.7
     -
     -
     - 28,869
     - 4,180
     - r06
   * - r06c
     - nara_occ
     - global route, after repair
     - -155.7
     - -1,141
     - -41.5
     - 0
     -
     - 28,869
     - 4,180
     - r06
   * - r06d
     - nara_occ
     - GDS and whole sign-off run
     - -215.3
     - -3,830
     - -24.4
     - 0
     - 0
     - 28,869
     - 4,180
     - r06
   * - r08c
     - nara_occ
     - ECO on r06d's routed database, GDS (figures do not stand: routes lost, see r07)
     - -230.0
     - -3,944
     - -17.1
     -
     - 0
     - 28,869
     - 4,180
     - r08
   * - r07a
     - occ_tile
     - GDS and whole sign-off run
     - +0.003
     - 0
     - +14.9
     - 0
     - 0
     - 26,610
     - 3,559
     - r07
   * - r07b
     - occ_tile
     - GDS and whole sign-off run
     - -3.0
     - -3
     - +13.3
     - 0
     - 0
     - 26,610
     - 3,559
     - r07
   * - r07e
     - occ_tile
     - ECO, GDS and whole sign-off run
     - +8.7
     - 0
     - +13.3
     - 0
     - 0
     - 26,610
     - 3,559
     - r07
   * - r09a
     - nara_occ
     - global route, 100 rounds, failed
     - +7.1 (tree)
     - 0
     - +1.1 (tree)
     - 109
     - -
     - 30,615
     - -
     - r09
   * - r09b
     - nara_occ
     - global route, stopped after 45 min
     - -
     - -
     - -
     - -
     - -
     - 30,615
     - -
     - r09
   * - r09c
     - nara_occ
     - global route with the cull banks' M6 freed, stopped
     - -
     - -
     - -
     - -
     - -
     - 30,615
     - -
     - r09
   * - r10a
     - occ_tile
     - whole sign-off run, SIGNOFF PASS (rebuilt from an empty folder, as r07e)
     - +8.7
     - 0
     - +13.3
     - 0
     - 0
     - 26,610
     - -
     - r10
   * - r10a
     - nara_occ
     - whole sign-off run after the first ECO
     - +0.3
     - 0
     - -3.8
     - 0
     - 0
     - 30,595
     - 6,052
     - r10
   * - r10b
     - nara_occ
     - ECO with clock net splits, not kept
     - +0.3
     - 0
     - -12.5 (SS)
     - 0
     - -
     - 30,595
     - -
     - r10
   * - r10c
     - nara_occ
     - whole sign-off run after the ECO with delay cells
     - +0.3
     - 0
     - +2.2
     - 0
     - 0
     - 30,595
     - 6,054
     - r10
   * - r10d
     - nara_occ
     - global route with a denser grid over the tiles, stopped
     - -56.7
     - -4,755
     - -9.1
     - 0
     - -
     - 30,595
     - -
     - r10
   * - r10e
     - nara_occ
     - whole sign-off run after the ECO with repeaters
     - +0.3
     - 0
     - +2.2
     - 0
     - 0
     - 30,595
     - -
     - r10
   * - r11a
     - nara_occ
     - clock tree stage with split clock leaves, global routing
     - -18.4
     - -355
     - -5.4
     - 0
     - -
     - 30,595
     - -
     - r11
   * - r11b
     - nara_occ
     - ECO and finish with the tiles' grid and tile pin floor; ``signoff --only`` clocks, ir, slack, electrical
     - +0.7
     - 0
     - -0.4
     - 0
     - 0
     - 30,595
     - -
     - r11
   * - r12
     - occ_tile
     - release run: ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +8.7
     - 0
     - +13.3
     - 0
     - 0
     - 26,610
     - -
     - r12
   * - r12
     - nara_occ
     - release run: ``make signoff`` from a clean checkout, SIGNOFF OPEN (slack, clocks)
     - +0.7
     - 0
     - -0.4
     - 0
     - 0
     - 30,595
     - -
     - r12
   * - r12b
     - nara_occ
     - probe: a second ECO round on r12's database, finish, ``signoff --only`` slack, clocks, electrical, routing
     - +5.2
     - 0
     - +4.5
     - 0
     - 0
     - 30,595
     - -
     - r12
   * - r13p
     - nara_occ
     - probe: the tree stage's 28 um split and two ECO rounds on r12's placement, finish, whole sign-off run
       (fails only on two stale pending rows), clock tree and flat timing checks (flat hold -3.5 ps at the cull
       port inputs)
     - +5.5
     - 0
     - +4.0
     - 0
     - 0
     - 30,595
     - -
     - r13
   * - r13
     - occ_tile
     - release run: ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +8.7
     - 0
     - +13.3
     - 0
     - 0
     - 26,610
     - -
     - r13
   * - r13
     - nara_occ
     - release run: ``make signoff`` from a clean checkout, SIGNOFF PASS, every own check passes
     - +5.4
     - 0
     - +4.1
     - 0
     - 0
     - 30,595
     - -
     - r13
   * - r14
     - occ_tile
     - release 1.2 run: ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +8.7
     - 0
     - +13.3
     - 0
     - 0
     - 26,610
     - -
     - r14
   * - r14
     - nara_occ
     - the same run, release 1.1's top, SIGNOFF PASS, every own check passes
     - +5.2
     - 0
     - +3.3
     - 0
     - 0
     - 30,595
     - -
     - r14
   * - r14
     - nara_occ_eco
     - the same run, release 1.2's change on the top, SIGNOFF FAIL (electrical, clocks)
     - +7.8
     - 0
     - +4.4
     - 0
     - 0
     - 31,047
     - -
     - r14
   * - r15p
     - nara_occ_eco
     - probe: the change's scripts of 06a5291 on r14's release 1.1; electrical and clocks pass, SIGNOFF FAIL on
       the then pending rows, levels and record (no tile run in its folder)
     - +8.0
     - 0
     - +4.4
     - 0
     - 0
     - 31,027
     - -
     - r15
   * - r15
     - occ_tile
     - release 1.2 run: ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +8.7
     - 0
     - +13.3
     - 0
     - 0
     - 26,610
     - -
     - r15
   * - r15
     - nara_occ
     - the same run, release 1.1's top at r13's figures, SIGNOFF PASS, every own check passes
     - +5.4
     - 0
     - +4.1
     - 0
     - 0
     - 30,595
     - -
     - r15
   * - r15
     - nara_occ_eco
     - the same run, release 1.2's change on the top, SIGNOFF PASS, every own check passes
     - +6.8
     - 0
     - +4.1
     - 0
     - 0
     - 31,027
     - -
     - r15
   * - r16
     - occ_tile
     - ``make signoff`` from a clean checkout after the shift constraints' change, SIGNOFF PASS
     - +8.7
     - 0
     - +13.3
     - 0
     - 0
     - 26,610
     - -
     - r16
   * - r16
     - nara_occ
     - the same run, release 1.1's top at r15's layout; SIGNOFF FAIL on record only (excepted endpoints), then
       SIGNOFF PASS with the record written again; every own check passes
     - +5.4
     - 0
     - +4.1
     - 0
     - 0
     - 30,595
     - -
     - r16
   * - r16
     - nara_occ_eco
     - the same run, release 1.2's change at r15's layout; the same record failure, then SIGNOFF PASS with the
       record written again; every own check passes
     - +6.8
     - 0
     - +4.1
     - 0
     - 0
     - 31,027
     - -
     - r16
   * - r17
     - occ_tile
     - one ``make signoff`` from a clean checkout, no step by hand, nothing seeded; SIGNOFF PASS
     - +8.7
     - 0
     - +13.3
     - 0
     - 0
     - 26,610
     - -
     - r17
   * - r17
     - nara_occ
     - the same run, release 1.1's top at r15's layout; SIGNOFF PASS on r16's record; every own check passes
     - +5.4
     - 0
     - +4.1
     - 0
     - 0
     - 30,595
     - -
     - r17
   * - r17
     - nara_occ_eco
     - the same run, release 1.2's change at r15's layout, its rerouted pin from the committed list; SIGNOFF PASS
       on r16's record; every own check passes
     - +6.8
     - 0
     - +4.1
     - 0
     - 0
     - 31,027
     - -
     - r17
   * - r18p
     - all three
     - probe: built on 7 threads, ``make signoff`` on 4 threads with 8 cores and 20 GiB given to its scheduler;
       0 of 28 steps failed, each step's peak memory sampled
     - +5.4
     - 0
     - +4.1
     - 0
     - 0
     - 30,595
     - -
     - r18
   * - r18
     - occ_tile
     - ``make signoff`` with the defaults (4 threads) on 8 cores and 23.5 GiB; SIGNOFF PASS
     - +8.7
     - 0
     - +13.3
     - 0
     - 0
     - 26,610
     - -
     - r18
   * - r18
     - nara_occ
     - the same run; SIGNOFF PASS on the record
     - +5.4
     - 0
     - +4.1
     - 0
     - 0
     - 30,595
     - -
     - r18
   * - r18
     - nara_occ_eco
     - the same run; SIGNOFF PASS on the record; 0 of 28 steps failed, the steps' summed memory at most 16.8 GiB
     - +6.8
     - 0
     - +4.1
     - 0
     - 0
     - 31,027
     - -
     - r18

Cells are those of the synthesized netlist, before scan replacement and repair. Cell area is Yosys's figure
for the synthesized netlist (the top's without the tiles and SRAMs).
