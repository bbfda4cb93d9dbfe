Runs
====

Every run that decided something, newest last. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and 25 ps setup uncertainty, ideal clocks
before the clock tree. Figures that include SRAM paths rest on their
typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first synthesis, T = 4
     - 1d73921
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 10,493 (84,975 cells)
     - First synthesis and the choice of TAPS_PER_BRANCH
   * - trial placement, T = 4
     - 1d73921
     - detailed placement
     - -6.9
     - -113
     - not run
     - not run
     - not run
     - 11,906 (98,061 instances with taps and repair)
     - Trial placement
   * - trial placement, T = 3
     - c106b6b
     - detailed placement
     - -29.6
     - -9,814
     - not run
     - not run
     - not run
     - 10,566 (86,243 instances with taps and repair)
     - Trial placement
   * - ECO trial synthesis
     - 5dbbe0e
     - synthesis of the changed units
     - 
     - 
     - 
     - 
     - 
     - 372 instances added or rewired (estimate)
     - Triangle ECO trial
   * - ECO trial synthesis, restructured recursion
     - 0b36e62
     - synthesis of the changed units
     - 
     - 
     - 
     - 
     - 
     - 218 instances added or rewired (estimate)
     - Triangle ECO trial
   * - restructured recursion, placement
     - 0b36e62 with the flow constraints' scan_en multicycle
     - detailed placement
     - -5.2
     - -63
     - not run
     - not run
     - not run
     - 10,509
     - Chirp recursion restructured
   * - first route (RTL of c106b6b)
     - c106b6b
     - final, GDS
     - -421.5 (+3.6 without tester ports)
     - -149,089 (0)
     - -25.9 SS, -16.7 FF
     - 0
     - 0 router markers
     - 11,040 before fill
     - First route
   * - sign-off on the routed trial (RTL of c106b6b)
     - c106b6b
     - sign-off, layout, timing and decks
     - +3.6
     - 0
     - -16.6 FF, -20.0 SS shift
     - 0
     - 1 (M3 corner spacing)
     - 10,920
     - Sign-off on the routed trial
   * - tester ports, stopped in global route
     - 1761a3c
     - clock tree
     - -191.4
     - -17,893
     - +8.3
     - not run
     - not run
     - 
     - Tester ports and the crossing bound
   * - first whole sign-off run
     - a4e7fce with 0804d98's ECO extraction
     - sign-off
     - -8.1
     - -8.2
     - +6.2 FF
     - 0
     - 0
     - 10,883
     - First whole sign-off run
   * - denser grid, ECO rounds
     - 2982c90
     - sign-off (27 passed, IR row left in the pending list)
     - +8.7
     - 0
     - +5.3 FF
     - 0
     - 0
     - 10,881
     - Denser grid and ECO rounds
   * - denser M7 straps
     - 605db40
     - sign-off (27 passed, setup missed)
     - -1.5 (ADC port)
     - -3.1
     - +8.2
     - 0
     - 0
     - 10,896
     - Denser M7 straps
   * - final run
     - 753d478
     - sign-off, SIGNOFF PASS
     - +8.7
     - 0
     - +5.3 FF
     - 0
     - 0
     - 10,881
     - Final run
   * - clock tree to a slew limit, constraints after parasitics
     - b155292
     - sign-off (26 passed; grid and IR failed on two unconnected buffers)
     - +10.8
     - 0
     - +10.0 FF
     - 0
     - 0
     - 10,768
     - Closure run
   * - closure run, clean checkout
     - dade5bc
     - sign-off, SIGNOFF PASS
     - +10.8
     - 0
     - +10.0 FF
     - 0
     - 0
     - 10,768
     - Closure run
   * - triangle ECO on the closure run's database
     - 9cf536c
     - ECO revision sign-off (all passed but ``record``)
     - +10.8
     - 0
     - +7.8 FF
     - 0
     - 0
     - 10,792
     - Triangle ECO revision
   * - triangle ECO, hold buffer before a new pin on a base net
     - 06d4354
     - ECO stage; slack, frozen, routing, placement (``--only``)
     - +10.8
     - 0
     - +10.0 FF
     - 0
     - 0
     - 10,792
     - Triangle ECO revision
   * - clean run, both revisions
     - 9cf536c, fb18d65
     - sign-off of both, SIGNOFF PASS
     - +10.8 (both)
     - 0
     - +10.0 FF (both)
     - 0
     - 0
     - 10,768 and 10,792
     - Closure run, Triangle ECO revision
   * - release 1.0 runs (``--release``)
     - d1397d5
     - sign-off of both, SIGNOFF PASS
     - +10.8 (both)
     - 0
     - +10.0 FF (both)
     - 0
     - 0
     - 10,768 and 10,792
     - Release 1.0
   * - triangle ECO with the floorplan's chirp region
     - 301475b
     - ECO stage, 0 new cells outside the region
     - +10.9
     - 0
     - +10.0 FF
     - 0
     - 0
     - 10,792
     - Release 1.0.1
   * - release 1.0.1 clean run, both revisions
     - 301475b
     - sign-off of both, SIGNOFF PASS
     - +10.8 and +10.9
     - 0
     - +10.0 FF (both)
     - 0
     - 0
     - 10,768 and 10,792
     - Release 1.0.1
   * - release 1.0.1 runs (``--release``)
     - b924280
     - sign-off of both, SIGNOFF PASS
     - +10.8 and +10.9
     - 0
     - +10.0 FF (both)
     - 0
     - 0
     - 10,768 and 10,792
     - Release 1.0.1
   * - first power run (RTL levers), whole sign-off
     - 169c18e
     - sign-off, 28 passed, ``record`` failed
     - +7.1
     - 0
     - +0.7 FF
     - 0
     - 0
     - 10,909
     - Power recovery for release 1.1
   * - third power run (no gain buffers kept)
     - 91534ae
     - final, sign-off ``power``
     - +5.3
     - 0
     - +4.6 FF
     - 0
     - 
     - 
     - Power recovery for release 1.1
   * - fifth power run (every lever on main)
     - af60bb1
     - final, sign-off ``power``
     - +6.4
     - 0
     - +10.0 FF
     - 0
     - 
     - 
     - Power recovery for release 1.1
   * - release 1.1 run, base (threshold-voltage recovery in two passes, slew mend)
     - 2e81135, bb489f7
     - sign-off, SIGNOFF PASS (28 passed); 89.76 mW
     - +5.0
     - 0
     - +10.0 FF
     - 0
     - 0
     - 10,911
     - Power recovery for release 1.1
   * - release 1.1 run, ECO revision
     - 0cef154
     - sign-off, SIGNOFF PASS (29 passed); 89.79 mW
     - +5.0
     - 0
     - +10.0 FF
     - 0
     - 0
     - 10,935
     - Power recovery for release 1.1
   * - capture-mode trial on the routed database before recovery (``scan_en`` free)
     - 10e74da
     - sign-off ``--only timing``: capture passes (+3.871 ns from ``scan_en``); func -4.1 ps and 22 slew misses left for the routed ECO stage
     - -4.1
     - -6.3
     - -0.2 FF
     - 0
     - 0
     - 
     - Scan enable at the test period
   * - clean run, base (``scan_en`` timed in capture)
     - 10e74da
     - sign-off, SIGNOFF PASS (27 passed); 89.76 mW; capture setup from ``scan_en`` +3.819 ns
     - +5.0
     - 0
     - +10.0 FF
     - 0
     - 0
     - 10,911
     - Scan enable at the test period
   * - ``scan_en`` input delay raised to 10,500 ps (bad input, ``make scan_en_late``)
     - 10e74da (script 061d691)
     - sign-off ``--only timing``, SIGNOFF FAIL as required: capture setup -2.681 ns at SS on 5,995 endpoints
     - -2,681 (capture)
     - 
     - 
     - 
     - 
     - 
     - Scan enable at the test period
   * - clean run, ECO revision
     - 10e74da
     - sign-off, SIGNOFF PASS (29 passed); 89.79 mW; capture setup from ``scan_en`` +3.818 ns
     - +5.0
     - 0
     - +10.0 FF
     - 0
     - 0
     - 10,935
     - Scan enable at the test period
