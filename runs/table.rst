Runs
====

Slacks are at SS for setup and at FF for hold, in ps, with ideal clocks until the tree is built. Area is that of all cells and macros in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - ``synth_full_rtl.rst`` (32 classes)
     - synthesis
     -
     -
     -
     -
     -
     - 15,823
   * - ``place_scan_enable.rst``, scan enable held low (32 classes)
     - detailed placement
     - +50.0
     - 0
     - -19.8
     - 0
     - not routed
     - 17,380
   * - ``place_scan_enable.rst``, scan enable free (32 classes)
     - detailed placement
     - +92.6
     - 0
     - -17.4
     - 0
     - not routed
     - 17,402
   * - ``synth_full_rtl.rst`` (16 classes)
     - synthesis
     -
     -
     -
     -
     -
     - 15,196
   * - ``place_power_grid.rst``, sparse macro straps (16 classes)
     - detailed placement
     - +47.3
     - 0
     - -19.8
     - 0
     - not routed
     - 16,939
   * - ``place_power_grid.rst``, denser macro straps (16 classes)
     - detailed placement
     - +86.8
     - 0
     - -19.8
     - 0
     - not routed
     - 16,943
   * - ``place_supply_pins.rst``, late cells unconnected (16 classes)
     - detailed placement
     - +69.7
     - 0
     - -17.2
     - 0
     - not routed
     - 17,121
   * - ``place_timing.rst``, every supply pin connected (16 classes)
     - detailed placement
     - +56.0
     - 0
     - -17.0
     - 0
     - not routed
     - 17,117
   * - ``place_chains.rst``, scan chains stitched (16 classes)
     - detailed placement
     - +52.8
     - 0
     - -16.0
     - 0
     - not routed
     - see record
   * - ``cts.rst``, tree on the flow's placement, chains not yet stitched (16 classes)
     - clock tree
     - +23.1
     - 0
     - +0.3
     -
     - not routed
     - 17,824
   * - ``global_route.rst``, same database
     - global route
     - +12.5
     - 0
     - +7.2
     - 0
     - not routed
     - 17,914
   * - ``detail_route.rst``, same database, killed for memory in pass 1
     - detailed route, pass 0
     -
     -
     -
     - 0
     - 19,111 after pass 0
     - 17,914
   * - ``cts.rst``, chains stitched, lockup hop left out of repair (16 classes)
     - clock tree
     - +9.1
     - 0
     - -26.1
     -
     - not routed
     -
   * - ``global_route.rst``, chains stitched, same scripts
     - global route
     - +5.0
     - 0
     - +8.0
     - 0
     - not routed
     - 18,576
   * - ``detail_route.rst``, clean build at 14 threads, stopped at fill
     - detailed route, 7 passes
     -
     -
     -
     - 0
     - 0 router markers, no database written
     - 18,576
   * - ``synth_full_rtl.rst``, first full pass: clean build of d16975c (16 classes)
     - synthesis
     -
     -
     -
     -
     -
     - 15,362
   * - ``place_chains.rst``, first full pass
     - detailed placement
     - +52.8
     - 0
     - -16.1
     - 0
     - not routed
     - 17,143
   * - ``cts.rst``, first full pass
     - clock tree
     - +27.0
     - 0
     - +4.1
     -
     - not routed
     -
   * - ``global_route.rst``, first full pass
     - global route
     - +8.2
     - 0
     - +7.6
     - 0
     - not routed
     - 17,989
   * - ``detail_route.rst``, first full pass
     - detailed route, fill, GDS
     -
     -
     -
     - 0
     - 0 router markers
     - 17,989
   * - ``signoff.rst``, first full pass, whole sign-off at 6090aa4
     - sign-off, extracted parasitics
     - +11.5
     - 0
     - +2.7
     - 0
     - 2 deck rules, 312 markers in 79 windows
     - 17,989
   * - ``signoff.rst``, ECO stage: supply-grid via stacks cut to six rows
     - ECO on the routed block
     -
     -
     -
     -
     - not judged here
     - 17,989
   * - ``signoff.rst``, first full pass, whole sign-off at 195ea8d after the ECO
     - sign-off, extracted parasitics
     - +11.5
     - 0
     - +2.7
     - 0
     - 0 judged markers in 79 windows
     - 17,989
   * - ``closure.rst``, probe 1 at 669f0ec: new outline, registered core reset, clusters of 12 within 20 um
     - global route
     - -4.8
     - not recorded
     - +6.8
     - 0
     - not routed
     - not recorded
   * - ``closure.rst``, probe 2: stock clustering, leaf splits after the tree
     - global route
     - +2.8 (+30.0 for ``clk_core``)
     - 0
     - +7.7
     - 0
     - not routed
     - 17,954
   * - ``closure.rst``, closure build from empty at fd8aa29
     - global route, stopped by SIGFPE at the first leaf split
     - -33.9 before repair (+30.4 after the tree)
     - -236
     - -15.2 before repair (-4.5 after the tree)
     - 0
     - not routed
     - 17,944
   * - ``closure.rst``, closure build at 3b59823, placer set up before the splits
     - global route
     - +37.7
     - 0
     - +8.0
     - 0
     - not routed
     - 17,944
   * - ``closure.rst``, same build
     - detailed route and fill, 2 h 5 min at 12 threads, 33 GB
     - see the sign-off row
     -
     -
     -
     - 0 router markers
     - 17,944
   * - ``closure.rst``, routed repair by buffering (385 nets to route again)
     - detailed route of the changed nets: crashed with a fresh global route, stopped at 20% of its first pass with incremental guides
     - +39.2 in the repair session
     - 0
     - +8.0 in the repair session
     -
     - not finished
     - not recorded
   * - ``closure.rst``, routed repair by 63 Vt swaps, one session
     - sign-off, stopped: 188 nets open, their wires removed
     - +10.1 in the repair session
     - 0
     - -0.3
     -
     - not judged
     - 17,944
   * - ``signoff.rst``, closure build, routed repair by 67 Vt swaps in two sessions, whole sign-off at 8ac625c
     - sign-off, extracted parasitics: FAIL on max slew at TT and FF (one net), OPEN with it pending
     - +10.2
     - 0
     - +2.2
     - 0
     - 0 judged markers in 68 windows, and in four more draws of 68
     - 17,944
   * - ``eco.rst``, kit update on the closure build
     - ECO edit stage; its detailed route stopped at 20% for memory
     - +23.0 at the new capacitance, in the edit session
     - 0
     - +8.0 in the edit session
     -
     - not routed
     - not recorded
   * - ``closure.rst``, load limit at global route (3422c29), tree and global route rerun
     - global route
     - +40.3 on global-route parasitics
     - 0
     - +8.0
     - 0
     -
     - 17,985
   * - ``closure.rst``, the same build routed and repaired by Vt swaps (4 swaps)
     - detailed route, 2 h 23 min at 12 threads
     - +43.7 extracted, in the repair session
     - 0
     - +1.4 in the repair session
     - 0
     - 0 router markers
     - 17,985
   * - ``signoff.rst``, sign-off of that block at 2f9efbf
     - sign-off, extracted parasitics: SIGNOFF PASS; ``--release`` PASS
     - +43.7
     - 0
     - +1.4
     - 0
     - 0 judged markers in 68 windows
     - 17,985
   * - ``eco.rst``, kit update on that block: edit stage
     - ECO edit (216 cells added, 1 removed, 6 resized; 431 nets to route)
     - +22.7 at the new capacitance, in the edit session
     - 0
     - +8.0 in the edit session
     -
     -
     - 18,007
   * - ``eco.rst``, route of the changed nets, two rounds
     - ECO route: 1 M2 short against a held net in round 1, 0 markers in round 2
     -
     -
     -
     -
     - 0 router markers
     - 18,007
   * - ``eco.rst``, sign-off of ``rps_eco`` at 087b409
     - sign-off at the new capacitance: SIGNOFF FAIL on routing (77 spacing markers, 2 nets on M8) and DRC (16 corner-spacing markers)
     - +21.1
     - 0
     - +7.7
     -
     - 16 judged markers in 68 windows
     - 18,007
   * - ``signoff.rst``, release build from empty at d991d11
     - ``make signoff``: frozen block signed off (SIGNOFF PASS, then ``--release`` PASS); stopped in the kit update's route stage (stale guides, router crash)
     - +43.7
     - 0
     - +1.4
     - 0
     - 0 judged markers in 68 windows
     - 17,985
   * - ``eco.rst``, release build: route with near nets kept ordinary (68f9149)
     - ECO route: 1,141,209 markers after the first pass, then a router crash
     -
     -
     -
     -
     - not finished
     -
   * - ``eco.rst``, release build: checker-driven release, four rounds (ef645db)
     - ECO route: 65, 63 and 121 checker markers between new and held wires after rounds 2 to 4; stage stopped
     -
     -
     -
     -
     - not finished
     -
   * - ``eco.rst``, release build: markers left to sign-off (cbab26b), sign-off of ``rps_eco``
     - SIGNOFF FAIL on routing (90 markers), DRC (22 judged markers) and rebuilt views; 539 nets routed
     - +23.2
     - 0
     - +7.7
     -
     - 22 judged markers in 68 windows
     -
   * - ``signoff.rst``, build from empty at d731469
     - ``make signoff``: frozen block signed off (SIGNOFF PASS, then ``--release`` PASS); stopped in the kit update's route stage (checker killed for lack of memory beside a sign-off run)
     - +43.7
     - 0
     - +1.4
     - 0
     - 0 judged markers in 68 windows
     - 17,985
   * - ``eco.rst``, build at d731469 finished by ``make signoff-eco``, sign-off of ``rps_eco``
     - SIGNOFF OPEN on routing (90 markers) and DRC (22 judged markers), both in signoff/pending; rebuilt views passed; 544 nets routed
     - +23.2
     - 0
     - +7.7
     -
     - 22 judged markers in 68 windows
     -
   * - ``signoff.rst``, release 1.0: build from empty at f8242b3
     - ``make signoff`` uninterrupted, 4 h 35 min: frozen block signed off (SIGNOFF PASS, 29 passed, lock compared)
     - +43.7
     - 0
     - +1.4
     - 0
     - 0 judged markers in 68 windows
     - 17,985
   * - ``eco.rst``, release 1.0, sign-off of ``rps_eco``
     - SIGNOFF OPEN on routing (90 markers) and DRC (22 judged markers), both in signoff/pending; 544 nets routed
     - +23.2
     - 0
     - +7.7
     -
     - 22 judged markers in 68 windows
     -
   * - ``detail_route.rst`` and ``signoff.rst``, build from empty at a11520b, frozen block
     - GDS in 3 h 02 min; route 23,633 to 0 markers in 8 passes (9,418 s); stopped before the views
     - +43.7
     - 0
     - +1.4
     - 0
     - 0 router markers
     -
   * - ``eco.rst``, short pass schedule on the build at a11520b, ``rps_eco``
     - route 1,832 to 0 markers in 4 passes (3,796 s); SIGNOFF PASS at d688459 (31 passed) after the views were committed
     - +21.8
     - 0
     - +7.6
     -
     - 0 router markers; drc passed
     -
   * - ``signoff.rst``, release 1.1: build from empty at a02cbda, frozen block
     - ``make signoff`` uninterrupted, 4 h 58 min in all; GDS in 2 h 37 min, route 16,398 to 0 markers in 8 passes (8,281 s); SIGNOFF PASS (29 passed)
     - +43.7
     - 0
     - +1.4
     - 0
     - 0 router markers; drc passed
     - 17,985
   * - ``eco.rst``, release 1.1, ``rps_eco``
     - route 1,832 to 0 markers in 4 passes (4,266 s), no DRT-1231 stop; SIGNOFF PASS (30 passed)
     - +21.8
     - 0
     - +7.6
     -
     - 0 router markers; drc passed
     - 18,007
   * - ``signoff.rst``, build after the register port's kept write at 5d91c31, frozen block, first repair
     - GDS in 2 h 31 min, route 22,386 to 0 markers in 8 passes (7,613 s); SIGNOFF FAIL on one port register 59.4 ps from the mean
     - +27.5
     - 0
     - +1.2
     - 0
     - 0 router markers; drc passed
     - 17,873
   * - ``eco.rst``, the same build, ``rps_eco`` on the first repair
     - route 1,713 to 0 markers in 5 passes (3,474 s), no DRT-1231 stop; SIGNOFF FAIL on the same port register (60.5 ps)
     - +6.7
     - 0
     - +6.7
     -
     - 0 router markers; drc passed
     - 17,890
   * - ``signoff.rst``, the same build after the port-register swaps (e20568f), frozen block
     - SIGNOFF PASS (29 passed) at ae33c9d; port registers within 43.5 ps
     - +27.5
     - 0
     - +1.2
     - 0
     - 0 router markers; drc passed
     - 17,873
   * - ``eco.rst``, the same build after the port-register swaps, ``rps_eco``
     - route 1,731 to 0 markers in 6 passes (3,664 s), no DRT-1231 stop; SIGNOFF PASS (30 passed) at 163efa7
     - +7.3
     - 0
     - +6.6
     -
     - 0 router markers; drc passed
     - 17,890
   * - ``signoff.rst``, the same build after the launching-register swaps (afeb026), frozen block
     - SIGNOFF PASS (29 passed) at ac325e1; 3 registers made SLVT
     - +43.5
     - 0
     - +1.2
     - 0
     - 0 router markers; drc passed
     - 17,873
   * - ``eco.rst``, the same build after the launching-register swaps, ``rps_eco``
     - route 1,586 to 0 markers in 5 passes (4,486 s), no DRT-1231 stop; SIGNOFF PASS (30 passed) at e892cd7
     - +19.3
     - 0
     - +7.0
     -
     - 0 router markers; drc passed
     - 17,890
   * - ``signoff.rst``, the same build after the launching-register swaps on every path (672753c), frozen block
     - SIGNOFF PASS (29 passed) at 77b00e1; 4 registers made SLVT
     - +43.5
     - 0
     - +1.2
     - 0
     - 0 router markers; drc passed
     - 17,873
   * - ``eco.rst``, the same build after the launching-register swaps on every path, ``rps_eco``
     - route 1,586 to 0 markers in 5 passes (4,569 s), no DRT-1231 stop; SIGNOFF PASS (30 passed) at 0b0d9b8
     - +24.3
     - 0
     - +7.0
     -
     - 0 router markers; drc passed
     - 17,890
   * - ``signoff.rst``, build in one run at 4cbd20a, frozen block
     - ``make signoff`` uninterrupted, 4 h 17 min in all; GDS in 2 h 16 min, route 22,386 to 0 markers in 8 passes (6,847 s); SIGNOFF PASS (29 passed)
     - +43.5
     - 0
     - +1.2
     - 0
     - 0 router markers; drc passed
     - 17,873
   * - ``eco.rst``, build in one run at 4cbd20a, ``rps_eco``
     - route 1,586 to 0 markers in 5 passes (4,095 s), no DRT-1231 stop; SIGNOFF PASS (30 passed)
     - +24.3
     - 0
     - +7.0
     -
     - 0 router markers; drc passed
     - 17,890
