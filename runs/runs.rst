Runs
====

Each run that decided something, with its commit. Timing is at SS in the functional mode (scan_en held at 0) unless
a column says otherwise. Placement figures use estimated parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells, area (um2)
   * - P1
     - 57d018c
     - detailed placement
     - -80.3
     - -1,557
     - +7.8
     - 0 (trial global route)
     - not run
     - 56,072, 7,341
   * - P2
     - d3ddf85
     - detailed placement
     - -2.5
     - -12.3
     - +7.8
     - not run
     - not run
     - 56,077, 7,342
   * - R1
     - trial
     - routed, whole sign-off
     - +9.6 (all corners)
     - 0
     - -13.0 (FF)
     - 0
     - 0 (57 of 285 windows)
     - 59,941, 7,786
   * - R2
     - bb0a9cd
     - GDS from a clean checkout, whole sign-off
     - +1.0 (SS)
     - 0
     - +3.4 (FF)
     - 0
     - 0 (57 of 285 windows)
     - 60,180, 7,800
   * - T1
     - 6cc5032, ECO of 6030443
     - routed trial, whole sign-off
     - +7.9 (SS)
     - 0
     - +8.2 (FF)
     - 0
     - 0 (57 of 285 windows)
     - 61,840, 7,943
   * - T2
     - e1cefc4
     - global route trial on T1's placement
     - -2.4 (global route)
     - -2.9
     - +7.2 (FF)
     - 0
     - not run
     - 61,569, 7,924
   * - R3
     - 6cc5032, ECO of 6030443
     - GDS from a fresh clone, whole sign-off
     - +7.9 (SS)
     - 0
     - +8.2 (FF)
     - 0
     - 0 (57 of 285 windows)
     - 61,840, 7,943
   * - R4
     - e1cefc4
     - release 1.0, GDS from a clean checkout, whole sign-off and release run
     - +10.8 (SS)
     - 0
     - +7.9 (FF)
     - 0
     - 0 (57 of 285 windows)
     - 61,818, 7,942
   * - C1
     - b4e4f3a with overrides
     - compact trial, global route
     - -8.3 (global route)
     - -20.6
     - +7.0 (FF)
     - 0
     - not run
     - 61,969, 7,959
   * - C2
     - b4e4f3a with overrides
     - compact trial, global route
     - -3.4 (global route)
     - -6.9
     - +4.6 (FF)
     - 0
     - not run
     - 61,879, 7,951
   * - C3
     - 8d6c6e8 with overrides
     - compact trial, global route
     - -11.0 (global route)
     - -29.4
     - +6.1 (FF)
     - 0
     - not run
     - 62,326, 7,986
   * - D1
     - b4e4f3a
     - compact at 64%, stopped in detailed routing
     - -1.8 (global route)
     - -1.9
     - -0.3 (FF, global route)
     - 0
     - not run
     - 61,894, 7,952
   * - D2
     - f0ad81d to b7da62a, port ECO and views at 463d96c
     - compact derivative, release 1.1, GDS from a fresh clone, whole sign-off and release run
     - +8.6 (SS)
     - 0
     - +8.9 (FF)
     - 0
     - 0 (45 of 221 windows)
     - 62,636, 8,008
   * - R5
     - f7a9e16 to b7da62a, finishing and views at 463d96c
     - release 1.0 outline, release 1.1, GDS from a fresh clone, whole sign-off and release run
     - +10.8 (SS)
     - 0
     - +7.9 (FF)
     - 0
     - 0 (57 of 285 windows)
     - 61,818, 7,942
   * - K1
     - trial
     - block, gated trees, macro gates on a trunk tap, global route
     - -3.4 (global route)
     - -10.7
     - +7.5 (FF, global route)
     - 0
     - not run
     - 60,176, 7,717
   * - K6
     - trial
     - block, clk on the south edge, tree stage only
     - -0.9 (tree stage)
     - -0.9
     - +4.8 (FF, tree stage)
     - not run
     - not run
     - 62,225, 7,841
   * - K8
     - 8e9b76c
     - block, release 1.2 trees, global route
     - -0.2 (global route)
     - -0.2
     - +9.0 (FF, global route)
     - 0
     - not run
     - 59,912, 7,699
   * - K8c
     - 8e9b76c
     - compact, release 1.2 trees, global route
     - +4.1 (global route)
     - 0
     - +8.8 (FF, global route)
     - 0
     - not run
     - 62,168, 7,875
   * - R6 first pass
     - 8e9b76c
     - both outlines, release 1.2 candidate, clean checkout, whole sign-off
     - +26.7 block, +16.1 compact (SS)
     - 0
     - +8.0 block, +6.7 compact (FF)
     - 0
     - 0
     - 60,150, 7,715 block; 62,463, 7,896 compact
   * - R6
     - 83bef9a
     - block, release 1.2, GDS from one clean checkout with D3, whole sign-off
     - +28.8 (SS)
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 60,116, 7,713
   * - D3
     - 83bef9a
     - compact derivative, release 1.2, GDS from one clean checkout with R6, whole sign-off
     - +15.7 (SS)
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 62,591, 7,904
   * - H1
     - d207818 on D3's ECO database
     - compact, hold stage, routed
     - +15.7
     - 0
     - +9.9 (FF)
     - 0
     - 0 routing violations
     - 62,589, 7,905
   * - H1, H2
     - d207818 on R6's ECO database
     - block, hold stage, routed (H1 in one session: 28 routing violations; H2 in a fresh session)
     - +28.8
     - 0
     - +10.0 (FF)
     - 0
     - 0 routing violations (H2)
     - 60,102, 7,713
   * - R7
     - c215b54
     - block, release 1.2, GDS from one clean checkout with D4, whole sign-off
     - +28.8 (SS)
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 60,128, 7,714
   * - D4
     - c215b54
     - compact derivative, release 1.2, GDS from one clean checkout with R7, whole sign-off
     - +15.7 (SS)
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 62,615, 7,906
   * - K9 to K20
     - before 8bab1c9, 8bab1c9
     - tree stage trials of far-leaf branches and port registers
     - +3.1 to +7.7 (tree stage)
     - 0
     - +3.4 to +7.6 (FF)
     - not run
     - not run
     - 59,906 to 63,606 (tree stage)
   * - R8
     - 8bab1c9
     - block, release 1.3's first build from a fresh clone, whole sign-off (FAIL: clocks, goals, record)
     - +20.1 (SS)
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 61,898, 7,892
   * - D5
     - 8bab1c9
     - compact derivative, release 1.3's first build from a fresh clone, whole sign-off (FAIL: goals, record)
     - +21.7 (SS)
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 64,293, 8,097
   * - K21 to K25
     - df22a6d with the changes of 77d3697
     - tree stage trials of branch places, far-sink feeds and leaf buffers on R8's and D5's placements
     - +2.8 to +5.4 (tree stage)
     - 0
     - +6.7 to +8.0 (FF)
     - not run
     - not run
     - 59,932 to 63,081 (tree stage)
   * - R9
     - 77d3697
     - block, release 1.3's second build from a fresh clone, whole sign-off (FAIL only on three pending rows with nothing left to cover; SIGNOFF PASS with --record at b9e91b3 and with --release at 1a74511)
     - +28.1 (SS)
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 60,732, 7,787
   * - D6
     - 77d3697
     - compact derivative, release 1.3's second build from a fresh clone, whole sign-off (FAIL on the power pending row with nothing left to cover, record open at 2.02% cell area; SIGNOFF PASS with --record at b9e91b3 and with --release at 1a74511)
     - +25.5 (SS)
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 64,143, 8,065
   * - K26
     - 77d3697 with clock_driver_leaves 12 (off in 6796a85)
     - block, tree stage and global route on R9's placement: a gate's near leaves shared among drivers
     - +3.9 (global route)
     - 0
     - +9.6 (FF, global route)
     - 0
     - not run
     - 60,468 (global route)
   * - K26 routed
     - aec6a53 with FLOW_OVERRIDES='clock_driver_leaves 12'
     - block, make signoff from a fresh clone, whole sign-off (SIGNOFF PASS), no tree pin over 60 ps (44.2 ps)
     - +28.2 (SS)
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 60,693, 7,786
   * - R10
     - dba0c2d
     - block, release 1.3's release build from a clean clone at the start of a session, whole sign-off (SIGNOFF PASS; --record and --release SIGNOFF PASS), final DEF equal to R9's
     - +28.1 (SS)
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 60,732, 7,787
   * - D7
     - dba0c2d
     - compact derivative, release 1.3's release build from the same clone, whole sign-off (SIGNOFF PASS; --record and --release SIGNOFF PASS), final DEF equal to D6's
     - +25.5 (SS)
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 64,143, 8,065
   * - R11
     - 8e419aa
     - block, make signoff from a clean clone, scan shift with the scan flops' SE held and every register clocked; sign-off FAIL on the record alone (exceptions 2, recorded 1), then --record SIGNOFF PASS, then a whole run SIGNOFF PASS (30 passed)
     - +28.1 (SS)
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 60,731, 7,787
   * - D8
     - 8e419aa
     - compact derivative, make signoff from the same clone, as R11; sign-off FAIL on the record alone, then --record SIGNOFF PASS, then a whole run SIGNOFF PASS (30 passed)
     - +25.5 (SS)
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 64,139, 8,065

Records
-------

- `P1 first placement <p1_first_placement.rst>`_
- `P2 setup repair at placement <p2_placement_repair.rst>`_
- `R1 first routed database and whole sign-off run <r1_first_signoff.rst>`_
- `R2 make signoff from a clean checkout <r2_clean_signoff.rst>`_
- `T1 and T2 closure trials <t1_closure_trials.rst>`_
- `R3 make signoff with the closure fixes <r3_closure_signoff.rst>`_
- `R4 release 1.0 <r4_release.rst>`_
- `C1 to C3 compact floorplan trials <c1_compact_trials.rst>`_
- `D2 compact derivative <d2_compact_signoff.rst>`_
- `R5 release 1.0 outline in release 1.1 <r5_release_rebuild.rst>`_
- `A1 power and clock trees of R4 and D2 <a1_power_analysis.rst>`_
- `K1 to K8 clock tree trials <k1_clock_tree_trials.rst>`_
- `R6 and D3 release 1.2, first build <r6_release_1_2.rst>`_
- `H1, H2, R7 and D4: the hold stage and release 1.2 <r7_release_1_2_hold.rst>`_
- `S1 spare cells and the version field <s1_spare_cells.rst>`_
- `K9 to K26 clock edge trials <k2_clock_edge_trials.rst>`_
- `R8 and D5 release 1.3, first build, with the metal-only trial <r8_release_1_3_first.rst>`_
- `R9 and D6 release 1.3, second build <r9_release_1_3_second.rst>`_
- `R10 and D7 release 1.3 <r10_release_1_3.rst>`_
- `R11 and D8 scan shift with every register clocked <r11_scan_shift.rst>`_
