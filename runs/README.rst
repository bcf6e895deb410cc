Runs
====

Each run that decided something has a record beside this table. Slacks are in ps at the slow corner for setup and at the fast corner for hold (ideal clocks before the clock tree, at SS only), from the stage's own report (estimated parasitics), not from sign-off. Area is the standard-cell area without taps and fill. R02 to R04 ran on the netlist of commit 19c8e66 with stage scripts that were committed later (a169a61), before the tie-cell and port-buffer steps and without scan. R07 ran on the same placement as R05.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Area (um²)
   * - R01 trial syntheses
     - d884a51
     - synthesis
     -
     -
     -
     -
     -
     - 66,152 to 80,564
     -
   * - R02 placement, no scan
     - 19c8e66
     - placement
     - −1.2
     - −1.2
     - −12.0
     -
     -
     - 67,625
     - 8,366
   * - R03 clock tree, no scan
     - 19c8e66
     - clock tree
     - +1.8
     - 0
     - +7.5
     -
     -
     - 73,923
     - 8,903
   * - R04 routing, no scan
     - 19c8e66
     - detailed routing, stopped (DRT-0255)
     - +0.2
     - 0
     - 
     - 0
     -
     -
     -
   * - R05 placement with scan
     - a169a61
     - placement
     - −8.0
     - −60.4
     - +11.4
     -
     -
     - 69,505
     - 9,123
   * - R06 clock tree with scan
     - a169a61
     - clock tree
     - +1.1
     - 0
     - −7.2
     -
     -
     - 75,531
     - 9,639
   * - R07 routing with scan
     - a169a61
     - detailed routing, stopped (DRT-0255)
     - −68.7 before repair
     - −6,214
     - −4.5
     - 0
     -
     - 75,531
     - 9,639
   * - R08 first complete route
     - bd2092f
     - detailed routing, 0 router violations
     - +10.4 (extracted)
     - 0
     - −6.2 (extracted)
     - 0
     - 0
     - 75,699
     - 9,658
   * - R09 first full sign-off
     - b432cc9
     - sign-off: 25 passed, 4 failed
     - +10.4
     - 0
     - −0.35
     - 0
     - 0
     - 75,699
     - 9,658
   * - R10 second full sign-off
     - 077120b
     - sign-off: 25 passed, open: electrical
     - +11.0
     - 0
     - +9.8
     - 0
     - 0
     - 79,529
     - 9,939
   * - R11 sign-off passes
     - 627b741
     - sign-off: SIGNOFF PASS
     - +13.5
     - 0
     - +7.4
     - 0
     - 0
     - 79,426
     - 9,936
   * - R12 clock tree trials
     - 559f50d
     - clock tree, on the R11 placement
     - +1.2 to +1.5
     - 0
     - +8.2 to +8.5
     -
     -
     - 73,345 to 74,150
     - 9,495 to 9,510
   * - R13 wire RC against extraction
     - 559f50d
     - timing of the R11 database only
     -
     -
     - +7.4 (extracted), +13.3 (estimate)
     -
     -
     -
     -
   * - R14 ECO round, raised hold target
     - bad9613
     - ECO stage on the R11 routed database
     - +13.6 (extracted)
     - 0
     - +12.3 (one pass), +16.7 (two passes)
     -
     - 0
     - 79,546 to 79,557
     -
   * - R15 clean make signoff, R11's flow
     - affab9a
     - sign-off: SIGNOFF PASS
     - +12.4
     - 0
     - +7.2
     - 0
     - 0
     - 79,426
     - 9,936
   * - R16 first clean run, new tree and wire RC
     - c404299
     - views, stopped (router patch on M7)
     - −4.9 (extracted, before the ECO)
     - −14.7
     - +7.1 (extracted)
     - 0
     - 0
     - 75,853
     - 9,664
   * - R17 release run, clean make signoff
     - bad9613, views 6ecd638
     - sign-off: SIGNOFF PASS, release passes
     - +13.4
     - 0
     - +5.4
     - 0
     - 0
     - 76,045
     - 9,679
   * - R19 routing stage of R17 again, twice
     - 87df513 flow
     - detailed routing
     -
     -
     -
     - 0
     - 0
     - 76,045
     - 9,679
   * - R20 tree and scan order trials T1 to T3
     - 1843b13 flow
     - clock tree
     - 0.0 to +1.1
     - 0
     - +5.6 to +8.7
     -
     -
     - 73,872 to 74,079
     -
   * - R21 new tree, routed
     - 1843b13
     - detailed routing, extracted (stopped before the ECO stage)
     - +4.8
     - 0
     - +2.9 (extracted)
     - 0
     - 0
     - 73,501
     - 9,461
   * - R22 SRAMs clocked ahead of their registers
     - 94a1b1c
     - detailed routing, stopped (skew 92.9 ps at the tree stage)
     - +3.9
     - 0
     - +12.0
     - 0
     -
     - 72,302
     - 9,381
   * - R23 delay cells for hold, clean make signoff
     - a54b483
     - sign-off: SIGNOFF FAIL (electrical, 12 pins over the slew limit)
     - +8.3
     - 0
     - +7.8
     - 0
     - 0
     - 71,434
     - 9,357
   * - R24 routing to views again from R23's tree stage
     - a54b483
     - views (routed DEF and views equal to R23's)
     - +8.3 (extracted)
     - 0
     - +7.8 (extracted)
     - 0
     - 0
     - 71,434
     - 9,357
   * - R25 release 1.1, clean make signoff
     - 132e8a2
     - sign-off: SIGNOFF PASS, release passes
     - +8.6
     - 0
     - +7.8
     - 0
     - 0
     - 71,435
     - 9,357
   * - R26 ECO 1 on R25's build, by hand
     - 1dd938e
     - sign-off of the ECO level: 29 passed, faults and record failed (both mended)
     - +9.1
     - 0
     - +7.7
     - 0
     - 0
     - 71,441
     - 9,358
   * - R27 release 1.2, clean make -j2 signoff
     - 92ff047
     - release 1.1's level: SIGNOFF PASS, byte-equal to R25; ECO edit stage killed for memory in detailed route
     - +8.6
     - 0
     - +7.8
     - 0
     - 0
     - 71,435
     - 9,357
   * - R28 release 1.2, clean make signoff
     - 9df14a0
     - both levels: SIGNOFF PASS, own checks pass, release passes; ECO level's figures (release 1.1's as R25)
     - +9.1 (extracted)
     - 0
     - +7.7 (extracted)
     - 0
     - 0
     - 71,441
     - 9,358
   * - R29 release 2.0 RTL with spares, through route
     - de79f1d
     - detailed route (global-route figures)
     - +3.4
     - 0
     - +12.0
     - 0
     - 0
     - 71,746
     - 9,397

   * - R30 release 2.0, clean make signoff
     - 90e7add
     - ECO stage, stopped on RSZ-0074 in the second repair
     - +5.1 (extracted)
     - 0
     - +2.7 (extracted)
     - 0
     - 0
     - 71,746
     - 9,397

   * - R31 release 2.0, clean make signoff
     - 7cccfe6
     - SIGNOFF PASS, own checks pass
     - +5.3 (extracted)
     - 0
     - +7.2 (extracted)
     - 0
     - 0
     - 71,747
     - 9,397
   * - R32 release 2.1, clean make views, then make signoff
     - 8cedb34, 5dda6c4
     - SIGNOFF PASS, own checks pass
     - +1.2 (extracted)
     - 0
     - +8.3 (extracted)
     - 0
     - 0
     - 71,842
     - 9,389

Records: r01_taps.rst (R01), r02_place_noscan.rst (R02), r03_cts_delay_buffers.rst (R03), r04_sram_pin_access.rst (R04 and R07), r08_first_route.rst (R08), r09_first_signoff.rst (R09), r10_second_signoff.rst (R10), r11_signoff_pass.rst (R11), r12_clock_tree.rst (R12), r13_wire_rc.rst (R13), r14_eco_round.rst (R14), r15_clean_signoff_r11_flow.rst (R15), r16_clean_new_tree.rst (R16), r17_release_signoff.rst (R17), r18_views_readback.rst (R18, the hand-off views of R17 read back), r19_repeatable_build.rst (R19), r20_tree_and_scan_order.rst (R20), r21_new_tree_routed.rst (R21), r22_sram_clock_ahead.rst (R22), r23_hold_cells_clean_build.rst (R23), r24_repeat_from_tree_stage.rst (R24), r25_release_1_1.rst (R25), r26_eco1.rst (R26), r27_release_1_2.rst (R27), r28_release_1_2.rst (R28, release 1.2), r29_release_2_0_route.rst (R29), r30_release_2_0_eco_stop.rst (R30), r31_release_2_0.rst (R31, release 2.0), r32_release_2_1.rst (R32, release 2.1). The figures of R09 to R11, R15 to R17, R23, R25, R26, R28, R31 and R32 are sign-off's own; signoff.csv holds R32's, which the record check compares. R14 drove the ECO stage through a real repair on the R11 database with a raised hold target; R16 and R17 show it closing real setup misses.
