Build in one run at 4cbd20a
===========================

``make signoff SIGNOFF_FLAGS=--record`` ran from an empty build folder (a new cache folder) in a fresh clone at commit 4cbd20a, alone on the machine, with 8 threads for the flow's synthesis and placement stages and 12 for the project's backend stages. It started at 16:50:31 and ended at 21:07:23, 4 hours 17 minutes later, with exit status 0 and without a stop. It built both designs, their views and their own checks and ran both sign-offs. No stage was run twice and no result was taken from another build.

* Frozen block to its GDS in 2 hours 16 minutes (19:06:26). Stage times in s: synth 63, grid 47, global_place 206, repair 49, detail_place 45, cts 216, global_route 496, detail_route 6,847, names 5, routed_repair 156, gds 14; views 260.
* Detailed routing read 22,386, 2,896, 1,769, 65, 10, 5, 5 and 0 markers at a peak of 31.4 GB. The placed, routed and repaired databases and the GDS are byte for byte those of the two-part build that the sign-offs at 77b00e1 and 0b0d9b8 judged (Launching-register swaps on every path, above), and ``routed_repair`` made the same 16 Vt swaps. The views of both designs are byte for byte the committed ones under handoff/rps and handoff/rps_eco.
* ``make signoff-own`` passed: floorplan and pins (17 items), utilization 56.9%, SLVT 3.2% (1,967 of 61,120 cells), 24 chains of 593 to 594 flops, scan shift through every chain, the four-state reset simulation of the RTL and of the final netlist, and both hand-off SDCs (12 figures each).
* ``signoff run signoff/rps.toml --record`` ran from about 19:16 to 19:30::

     SIGNOFF PASS rps: 29 passed; not applicable: frozen, antenna, levels, faults, record

  with ``lock`` compared and ``rebuilt`` passed against the committed views under handoff/rps (6 of 6).

The kit update followed in the same run (runs/eco.rst, Kit update in the build in one run at 4cbd20a): edit 118 s, in-place route 4,095 s with no DRT-1231 stop, wires 25 s, GDS 13 s, views 259 s, and ``make signoff-own-eco`` passed. ``signoff run signoff/rps_eco.toml --record`` ended at 21:07::

     SIGNOFF PASS rps_eco: 30 passed; not applicable: antenna, levels, faults, record

with ``lock`` compared, ``rebuilt`` passed against handoff/rps_eco (6 of 6) and ``frozen`` passed (7 of 7).

Every figure of both sign-offs equals that of the two-part build, and neither ``--record`` changed runs/signoff.csv:

======================================  ================================  =============================
Figure                                  ``rps``                           ``rps_eco``
======================================  ================================  =============================
Setup, SS, TT, FF (``func``)            +43.5, +189.2, +258.1 ps          +24.3, +182.6, +253.8 ps
Hold, SS, TT, FF                        +23.2, +11.5, +1.2 ps             +25.7, +14.7, +7.0 ps
Port registers from the mean, SS        43.5 ps                           44.3 ps
Clock slew at TT                        48.3 ps                           50.3 ps
IR drop                                 1.45% (10.1 mV)                   1.45% (10.1 mV)
Power at TT                             83.52 mW                          83.84 mW
======================================  ================================  =============================

This build is release 1.2. ``signoff run signoff/rps_eco.toml --release --out DIR`` then ran in the same clone and build folder from 21:10 to 21:31, and ``signoff run signoff/rps.toml --release`` with an output folder of its own from 21:11 to 21:31, side by side::

     SIGNOFF PASS rps_eco: 31 passed; not applicable: antenna, levels, faults
     SIGNOFF PASS rps: 30 passed; not applicable: frozen, antenna, levels, faults

In both, ``record`` compared every figure with runs/signoff.csv (20 of 20 items each), and ``lock`` passed (2 of 2 for ``rps_eco``, 3 of 3 for ``rps``). ``make instance-count`` and ``make hold-classes`` on this build's block gave the counts in the specification (Size): 61,512 standard cells besides taps and fill, 2,338 hold buffers.

Launching-register swaps on every path
======================================

The launching-register step of ``routed_repair`` (next section) read only the worst path of each endpoint. At the partner-entry clock-gate enable that path starts at ``u_return_in.check_tag[0]``, SLVT after the first round, so the path from ``check_tag[4]``, +44.0 ps at SS at freeze, kept its LVT register, and after the kit update it was the worst endpoint at +19.3 ps. Each round now takes, at every endpoint under 45 ps, the worst path that starts at an LVT register (672753c). ``routed_repair`` and every stage after it ran again at 672753c in the same build folder, from 14:20, with the same thread counts; this too is a build in two parts.

* ``routed_repair`` (167 s) made 16 Vt swaps: the 15 of before and ``u_return_in.check_tag[4]``, with 17.8 ps of fast-corner hold slack from it after its swap. Its session read setup +43.5 ps at SS and hold +1.2 ps at FF, as before.
* ``gds`` (15 s) and the views followed. ``make signoff-own`` passed: utilization 56.9%, SLVT 3.2% (1,967 of 61,120 cells), 24 chains of 593 to 594 flops, scan shift, the four-state reset simulation of the RTL and of the final netlist, and both hand-off SDCs.
* ``make handoff`` changed only the three Liberty models (77b00e1), at the setup and hold arcs of ``return_tag[4]``.

``signoff run signoff/rps.toml --record`` ran at 77b00e1 from 15:59 to 16:15, beside the kit update's own checks::

     SIGNOFF PASS rps: 29 passed; not applicable: frozen, antenna, levels, faults, record

with ``lock`` compared and ``rebuilt`` passed against the committed views (6 of 6). Every figure equals that of the run at ac325e1 (next section): setup +43.5, +189.2 and +258.1 ps at SS, TT and FF, hold +23.2, +11.5 and +1.2 ps, port registers within 43.5 ps of the mean at SS, clock slew 48.3 ps at TT, IR drop 1.45% and 83.52 mW at TT. The record item rewrote one ``rps`` row of runs/signoff.csv, ``power_mw``, from 83.5239 to 83.5241.

Launching-register swaps after the register port's kept write
=============================================================

The sign-off of the build after the kept write (Layout again after the register port's kept write, below) read +27.5 ps of setup at SS, under the 30 ps that the specification keeps at freeze for the kit update (Specification, Timing budget). Its worst endpoint was the partner-entry clock-gate enable of the recirculation queue (``u_recirc_queue.u_partner_gate.u_icg/ENA``). The path starts at ``u_return_in.check_tag[0]`` and ``check_tag[1]``, whose clock passes the return path's clock gate and reaches them at 363 ps, while the enable's own gate takes its clock at 191 ps. Every logic cell on the path was already SLVT, and ``repair_timing``'s Vt swaps do not change registers, so the routed repair took the path no further.

``routed_repair`` now makes SLVT, after its other swaps, each register that launches a path under 45 ps at the slow corner, as long as the fast corner's hold slack from that register stays at least 10 ps (afeb026). The stage and every stage after it, the kit update among them, ran again at afeb026 in the build folder of the build from empty at 5d91c31, from 11:58, with the same thread counts. So this is again a build in two parts, not one uninterrupted ``make signoff``.

* ``routed_repair`` (137 s) made 15 Vt swaps: the 12 of before and three registers, ``u_return_in.check_tag[0]``, ``u_class_lists.rr_mask[5]`` and ``u_return_in.check_tag[1]``, with 23.4, 20.9 and 25.7 ps of fast-corner hold slack from each after its swap. Its own session read setup +43.5 ps at SS after them, and hold +1.2 ps at FF as before.
* ``gds`` (16 s) and the views (341 s) followed. ``make signoff-own`` passed: floorplan and pins (17 items), utilization 56.9%, SLVT 3.2% (1,966 of 61,120 cells), 24 chains of 593 to 594 flops, scan shift, the four-state reset simulation of the RTL and of the final netlist, and both hand-off SDCs.
* ``make handoff`` changed only the three Liberty models (ac325e1): the setup and hold arcs of ``return_tag[0]`` and ``return_tag[1]``, whose registers are two of the three, moved by up to 5.8%. The abstract LEF and both resolved SDC files stayed the same.

``signoff run signoff/rps.toml --record`` ran at ac325e1 from 13:31 to 13:48, beside the kit update's own checks::

     SIGNOFF PASS rps: 29 passed; not applicable: frozen, antenna, levels, faults, record

with ``lock`` compared and ``rebuilt`` passed against the committed views (6 of 6).

======================================  ================================  =============================
Figure                                  Before the swaps (ae33c9d)        After them (ac325e1)
======================================  ================================  =============================
Setup, SS, TT, FF (``func``)            +27.5, +189.2, +258.1 ps          +43.5, +189.2, +258.1 ps
Hold, SS, TT, FF                        +24.8, +12.9, +1.2 ps             +23.2, +11.5, +1.2 ps
Port registers from the mean, SS        43.5 ps                           43.5 ps
``clk_core`` mean arrival, SS           365.0 ps                          365.0 ps
Clock slew at TT                        48.3 ps                           48.3 ps
IR drop                                 1.45% (10.1 mV)                   1.45% (10.1 mV)
Power at TT                             83.52 mW                          83.52 mW
Signal wire, vias                       685,969 um, 717,243               685,969 um, 717,243
======================================  ================================  =============================

The worst setup endpoint is still the partner-entry clock-gate enable, now at +43.5 ps from ``u_return_in.check_tag[0]``, and the next is ``u_class_lists.release_tag[2]`` at +49.7 ps. The worst hold path at FF still runs from ``u_rob.stage_hdr[34]`` into a regfile's write data (+1.2 ps). The record item rewrote the ``rps`` rows of runs/signoff.csv: ``setup_slack_ns`` went from 0.027504 to 0.043545 and ``power_mw`` from 83.5236 to 83.5239, and every other row stayed the same.

Layout again after the register port's kept write
=================================================

The kept write in the register port (22fa1a2) changes the RTL after freeze, so the frozen block was laid out again and the kit update taken again on it. The build ran from an empty build folder in a fresh clone at 5d91c31, with 8 threads for the flow's synthesis and placement stages and 12 for the backend stages, from 04:40.

* Synthesis gave 54,074 cells (54,084 before) and the floorplan stage the same outline: 462 rows for 464.5 at 52%, starting utilization 52.6%.
* Stage times in s: synth 69, global_place 226, repair 44, detail_place 45, cts 230, global_route 580, detail_route 7,613, names 6, routed_repair 142, gds 16, views 319. Global route had no overflow. Detailed routing read 22,386, 2,896, 1,769, 65, 10, 5, 5 and 0 markers, with 717,243 vias and 685,969 um of wire, at a peak of 30.3 GB.
* ``routed_repair`` read setup +18.1 ps at SS after routing and +27.5 ps after 10 Vt swaps. Its worst endpoint is again the partner-entry clock-gate enable of the recirculation queue, which Vt swaps alone take no further. Hold at FF ended at +1.2 ps.
* ``make signoff-own`` passed: floorplan and pins (17 items), utilization 56.9%, SLVT 3.2% (1,961 of 61,120 cells), 24 chains of 593 to 594 flops, scan shift, the four-state reset simulation of the RTL and of the final netlist, and both hand-off SDCs.

The first ``signoff run signoff/rps.toml --record`` on this block failed one item::

     fail port_skew/func/SS/clk_core: 0.059385 ns (at most 0.05), u_class_lists.done_table[47]$_SDFFE_PP0P_/CLK at 0.4245, mean 0.3651; 1 of 2267 port registers over
     fail port_skew/func/TT/clk_core: 0.051751 ns (at most 0.05), u_class_lists.done_table[47]$_SDFFE_PP0P_/CLK at 0.326, mean 0.2742; 1 of 2267 port registers over
     SIGNOFF FAIL rps (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

``u_class_lists.done_table[47]`` heads a scan chain, so it counts as a register at a port. The whole done table of the class lists takes its clock 58 to 64 ps after the mean at SS, from twelve leaf buffers. The path to this register, read at SS, runs through ``clkbuf_leaf_31_clk_core_regs``, which hangs on ``clkbuf_4_10_0_clk_core_regs`` by a long branch wire with 91 ps of slew at the leaf's input. Only this one of those registers is at a port. The kit update's first sign-off on the same block failed the same item (60.5 ps at SS, 52.9 ps at TT) and passed every other one, with setup +6.7 ps at SS and hold +6.7 ps at FF.

``routed_repair`` now finds the registers at the ports and makes the leaf clock buffer of each one more than 45 ps late at SS, and that buffer's driver, SLVT (e20568f). On this block it found 2,382 such registers and one late one, swapped 2 buffers and left its worst at 43.5 ps, with setup and hold unchanged. The stages from ``routed_repair`` on and the whole kit update were run again in the same build folder.

In that rerun ``routed_repair`` made 12 Vt swaps (10 for setup, 2 for the port register) and ended at setup +27.5 ps at SS and hold +1.2 ps at FF. ``make signoff-own`` passed again (utilization 56.9%, SLVT 3.2%, 1,963 of 61,120 cells), and ``make handoff`` wrote the views committed in ae33c9d. After the kit update's route, ``signoff run signoff/rps.toml --record`` ran at ae33c9d from 10:05 to 10:24::

     SIGNOFF PASS rps: 29 passed; not applicable: frozen, antenna, levels, faults, record

with ``lock`` compared and ``rebuilt`` passed against the committed views (6 of 6).

======================================  ================================  =============================
Figure                                  Release 1.1 (a02cbda)             This build (ae33c9d)
======================================  ================================  =============================
Setup, SS, TT, FF (``func``)            +43.7, +166.9, +229.8 ps          +27.5, +189.2, +258.1 ps
Hold, SS, TT, FF                        +13.5, +10.3, +1.4 ps             +24.8, +12.9, +1.2 ps
Port registers from the mean, SS        31.1 ps                           43.5 ps
``clk_core`` mean arrival, SS           374.0 ps                          365.0 ps
Clock slew at TT                        44.8 ps                           48.3 ps
IR drop                                 1.45% (10.1 mV)                   1.45% (10.1 mV)
Power at TT                             83.71 mW                          83.52 mW
Signal wire, vias                       693,070 um, 721,373               685,969 um, 717,243
Placed cells                            61,556                            61,512
======================================  ================================  =============================

The worst setup endpoint is again the partner-entry clock-gate enable of the recirculation queue, now at +27.5 ps against the 30 ps that the plan keeps at freeze for the kit update, and the worst hold path at FF runs from ``u_rob.stage_hdr[34]`` into a regfile's write data (+1.2 ps). The record item wrote the ``rps`` rows of runs/signoff.csv.

Release 1.1: the build from empty at a02cbda
=============================================

Release 1.1 is the build of commit a02cbda. ``make signoff SIGNOFF_FLAGS=--record`` ran from an empty build folder (a new cache folder) in a fresh clone at that commit, alone on the machine, with 8 threads for the flow's synthesis and placement stages and 12 for the project's backend stages. It started at 07:21:57 and ended at 12:19:55, 4 hours 58 minutes later, without a stop, having built both designs, their views and their own checks and run both sign-offs. No stage was run twice and no result was taken from another build.

* Frozen block to its GDS in 2 hours 37 minutes (09:59:20). Stage times in s: synth 49, grid 40, global_place 138, repair 41, detail_place 61, cts 230, global_route 426, detail_route 8,281, names 8, routed_repair 144, gds 18; views 321. The stages ran faster than in the builds before at the same thread counts, with the same results.
* Detailed routing read 16,398, 2,159, 1,395, 39, 16, 13, 13 and 0 markers, as the builds at d991d11 and d731469 did (the builds since f8242b3 read 23,633 after the first pass), and ended with the same 721,373 vias at a peak of 33.6 GB.
* ``routed_repair`` applied the same 4 Vt swaps and ended at setup +43.7 ps at SS and hold +1.4 ps at FF.
* ``make signoff-own`` passed: floorplan, pins and the 24 chains of 591 to 592 flops (17 items), utilization 56.8%, SLVT 2.7% (1,658 of 61,164 cells), scan shift through every chain, the four-state reset simulation of the RTL and the final netlist, and both hand-off SDCs (12 figures each).
* ``signoff run signoff/rps.toml --record`` ended at 10:31, 3 hours 9 minutes into the build::

     SIGNOFF PASS rps: 29 passed; not applicable: frozen, antenna, levels, faults, record

  with ``lock`` compared and ``rebuilt`` passed against the committed hand-off views.

Every figure of ``rps`` equals that of release 1.0: setup +43.7 ps at SS, +166.9 ps at TT and +229.8 ps at FF; hold +13.5, +10.3 and +1.4 ps (``hold_slack_ns`` 0.001375); clock slew 44.8 ps at TT; port registers within 31.1 ps of the mean at SS; IR drop 1.45% (10.1 mV); 83.71 mW at TT; 693,070 um of signal wire and 721,373 vias; 61,556 placed cells. Its ``--record`` left the ``rps`` rows of runs/signoff.csv unchanged.

The kit update followed in the same run (runs/eco.rst, Kit update in release 1.1): edit 148 s, in-place route 4,266 s with the short pass schedule and no DRT-1231 stop, wires 40 s, GDS 22 s, views 366 s, and ``make signoff-own-eco`` passed. ``signoff run signoff/rps_eco.toml --record`` ended at 12:19::

     SIGNOFF PASS rps_eco: 30 passed; not applicable: antenna, levels, faults, record

with setup +21.8 ps at SS, +162.1 ps at TT and +226.9 ps at FF; hold +14.4, +13.7 and +7.6 ps (``hold_slack_ns`` 0.007574); clock slew 47.1 ps at TT; port registers within 30.2 ps of the mean at SS; IR drop 1.45% (10.1 mV); 84.02 mW at TT; 693,004 um of signal wire and 724,772 vias; 61,771 placed cells. Its ``--record`` rewrote the ``rps_eco`` rows of runs/signoff.csv, which until then held the figures of the sign-off at d7ad541: setup 0.021406 to 0.021818 ns, hold 0.007541 to 0.007574 ns, power 84.0222 to 84.0245 mW and signal wire 692,906 to 693,004 um.

``signoff run signoff/rps_eco.toml --release --out DIR`` then ran in the same clone and build folder from 12:20 to 12:40, and ``signoff run signoff/rps.toml --release`` with an output folder of its own from about 12:32 to 12:48, beside the first for its last eight minutes (30 GB of the machine's 47 GB in use when read at 12:36)::

     SIGNOFF PASS rps_eco: 31 passed; not applicable: antenna, levels, faults
     SIGNOFF PASS rps: 30 passed; not applicable: frozen, antenna, levels, faults

In both, ``record`` compared every figure with runs/signoff.csv as the recording runs had written it (20 of 20 items for ``rps_eco``), so both designs' rows of runs/signoff.csv are this build's figures. ``--release`` was also run for ``rps`` on this build, which release 1.0 had not done.

Build from empty at a11520b
===========================

``make signoff SIGNOFF_FLAGS=--record`` ran from an empty build folder (a new cache folder on a newly laid machine) in a fresh clone, alone on the machine apart from the flow's gcd design routed on 2 threads and an eight-minute CI run at low priority, both before the detailed route began. The clone was at 91ed791 when the build started at 01:41 and was moved to a11520b before the detailed route began; that commit only adds the marker report after every pass of the route, so every earlier stage ran as at 91ed791. It was moved to f42412a, which only adds the short pass schedule of the ECO route, before the kit update began.

* Frozen block to its GDS in 3 hours 2 minutes. Stage times in s: synth 67, grid 53, global_place 182, repair 47, detail_place 83, cts 309, global_route 613, detail_route 9,418, names 6, routed_repair 109, gds 14.
* Detailed routing read 23,633, 2,911, 1,823, 60, 16, 13, 13 and 0 markers, as in every build since f8242b3, and ended with 693,069 um of wire and 721,373 vias at a peak of 33.7 GB (runs/detail_route.rst, Where the late passes go).
* ``routed_repair`` applied the same 4 Vt swaps and ended at setup +43.7 ps at SS and hold +1.4 ps at FF, as before.

The build was then stopped on purpose after ``gds``, while the layout picture was drawn and before the views, so that the kit update's route could run with the short pass schedule in the time left (runs/eco.rst, Short pass schedule). So this build has no views, own checks or sign-off run of ``rps``, and it is not a release build.

Build from empty at 99df2a4
===========================

``make signoff`` ran from an empty build folder (a new cache folder) in a fresh clone at commit 99df2a4, the first build from empty since the route stage's hash was fixed (b926bc2). It started at 19:00, alone on the machine apart from a pin-access probe on 2 threads and under 1 GB for its first hour (runs/eco.rst, Pin-access probe of the edited block), with 8 threads for the flow's synthesis and placement stages and 12 for the project's backend stages. It was started with ``SIGNOFF_FLAGS="--release --record"``, to save one sign-off run for each design.

* Frozen block to its GDS: stage times in s: synth 66, grid 68, global_place 215, repair 54, detail_place 93, cts 329, global_route 614, detail_route 11,092, routed_repair 148, gds 20; views 395.
* Detailed routing read 23,633, 2,911, 1,823, 60, 16, 13, 13 and 0 markers, as in the builds at f8242b3 and f52241d, at a peak of 34.5 GB.
* ``make signoff-own`` passed: floorplan, pins and the 24 chains of 591 to 592 flops (17 items), utilization 56.8%, SLVT 2.7% (1,658 of 61,164 cells), scan shift through every chain, the four-state reset simulation of the RTL and the final netlist, and both hand-off SDCs (12 figures each).
* The sign-off command then refused the flags at 22:46, before it judged anything::

     SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

  and make stopped. Every stage had finished and kept its stamp. ``signoff run signoff/rps.toml --record`` was then run by hand in the same clone at 23:02, which is what the ``signoff-frozen`` target runs once its prerequisites are done, and ended at 23:18::

     SIGNOFF PASS rps: 29 passed; not applicable: frozen, antenna, levels, faults, record

  with ``lock`` 2 of 2 and ``rebuilt`` 6 of 6.

Every figure equals that of release 1.0 and of the build at f52241d: setup +43.7 ps at SS, +166.9 ps at TT and +229.8 ps at FF; hold +13.5, +10.3 and +1.4 ps (``hold_slack_ns`` 0.001375); clock slew 44.8 ps at TT; port registers within 31.1 ps of the mean at SS; IR drop 1.45% (10.1 mV); 83.71 mW at TT; 693,070 um of signal wire and 721,373 vias; 61,556 placed cells. The ``--record`` run left runs/signoff.csv unchanged.

``make signoff-eco SIGNOFF_FLAGS=--record`` followed at 23:18 in the same clone and build folder, and then ``signoff run --release`` of ``rps_eco`` and of ``rps``, each with its own output folder. The kit update's edit stage ended (128 s; cells added 216, removed 1, resized 6, moved 0; 431 nets to route, as in every build before), and its route stage started at about 23:21 with the 63,714 wired nets given their frozen wires again (28 s). That route was still in its first pass at 00:08, at 33 GB, when the machine's runs were stopped, so no figure of the kit update comes from this build. The build folder keeps the stamps of every finished stage; a ``make signoff-eco SIGNOFF_FLAGS=--record`` in it would start again from the route stage. Because the sign-off of ``rps`` was started by hand after the refused flags, this build is not one uninterrupted ``make signoff`` either, although no stage was run twice and none was kept from another build.

Build from empty at f52241d
===========================

``make signoff SIGNOFF_FLAGS=--record`` ran from an empty build folder (a new cache folder, on a newly laid machine) at commit f52241d, which makes the in-place route the kit update's default (runs/eco.rst, In-place route as the default). It started at 05:44, with 8 threads for the flow's synthesis and placement stages and 12 for the project's backend stages. For its first 25 minutes CI ran beside it, which slowed its early stages but does not change their results at fixed thread counts.

* Frozen block to its GDS: stage times in s: synth 88, grid 72, global_place 226, repair 62, detail_place 94, cts 341, global_route 723, detail_route 10,525, routed_repair 133, gds 19; views 341.
* Detailed routing read 23,633, 2,911, 1,823, 60, 16, 13, 13 and 0 markers, as in the release build, at a peak of 34.1 GB.
* ``make signoff-own`` passed: floorplan, pins and chains, SLVT 2.7% (1,658 of 61,164 cells), scan shift through every chain, the four-state reset simulation and both hand-off SDCs.
* ``signoff run signoff/rps.toml --record`` ended at 09:44, 4 hours into the build::

     SIGNOFF PASS rps: 29 passed; not applicable: frozen, antenna, levels, faults, record

  with ``lock`` 2 of 2 and ``rebuilt`` 6 of 6.

Every figure equals that of release 1.0: setup +43.7 ps at SS, +166.9 ps at TT and +229.8 ps at FF; hold +13.5, +10.3 and +1.4 ps; clock slew 44.8 ps at TT; port registers within 31.1 ps at SS; IR drop 1.45% (10.1 mV); 83.71 mW at TT; 693,070 um of signal wire and 721,373 vias; 61,556 placed cells. The ``--record`` run left runs/signoff.csv unchanged. The kit update went on in the same run; runs/eco.rst records how far it had come. It was signed off later in the same build folder, at d7ad541, after its route was run again there (runs/eco.rst, Sign-off of the kit update routed in place).

Release 1.0: the build from empty at f8242b3
=============================================

Release 1.0 is the build of commit f8242b3. ``make signoff SIGNOFF_FLAGS=--record`` ran from an empty build folder (a new cache folder, on a newly laid machine) in a fresh clone at that commit, alone on the machine, with 8 threads for the flow's synthesis and placement stages and 12 for the project's backend stages. It started at 22:13 and ended 4 hours 35 minutes later (``real 274m47s``) without a stop, having built both designs, their views and their own checks and run both sign-offs.

* Frozen block to its GDS: 2 hours 53 minutes. Stage times in s: synth 65, grid 51, global_place 172, repair 56, detail_place 88, cts 290, global_route 607, detail_route 8,917, routed_repair 124, gds 18.
* Detailed routing ended with 0 router markers. Its iterations read 23,633 markers after the first pass, then 2,911, 1,823, 60, 16, 13, 13 and 0, where the logs of the builds at d991d11 and d731469 read 16,398, 2,159, 1,395, 39, 16, 13, 13 and 0. The routed result is the same all the same: 693,070 um of signal wire and 721,373 vias, and every sign-off figure below is unchanged. The router's peak was 31.9 GB.
* Views: 322 s. ``make signoff-own`` passed: floorplan, pins and chains, SLVT 2.7% (1,658 of 61,164 cells), scan shift through every chain, the four-state reset simulation of the RTL and the final netlist, and both hand-off SDCs (12 figures each).
* ``signoff run signoff/rps.toml --record`` ended at 01:38, 3 hours 24 minutes into the build::

     SIGNOFF PASS rps: 29 passed; not applicable: frozen, antenna, levels, faults, record

  The clone had the locked limits beside it, so ``lock`` was compared (2 of 2), and ``rebuilt`` passed 6 of 6 against the committed hand-off views.
* The kit update and its sign-off followed in the same run (runs/eco.rst, Sign-off of the kit update in release 1.0): ``SIGNOFF OPEN rps_eco (not signed off): 28 passed; open: routing, drc``, the two items listed in signoff/pending.

Every figure equals that of the builds at d991d11 and d731469: setup +43.7 ps at SS, +166.9 ps at TT and +229.8 ps at FF; hold +13.5, +10.3 and +1.4 ps; clock slew 44.8 ps at TT; port registers within 31.1 ps of the mean at SS; IR drop 1.45% (10.1 mV); 83.71 mW at TT; 61,556 placed cells. Neither ``--record`` run changed runs/signoff.csv, so its figures are this build's. ``signoff run signoff/rps.toml --release`` was not run on this build; it passed on the identical build at d731469 (below).

Sign-off of the build from empty at d731469
===========================================

``make signoff SIGNOFF_FLAGS=--record`` ran from an empty build folder (a new cache folder) in a fresh clone at commit d731469, on 8 threads for the flow's synthesis and placement stages and 12 for the project's backend stages. It started at 15:28 and built the frozen block to its GDS in 3 hours 4 minutes (stage times in s: synth 54, grid 46, global_place 146, repair 42, detail_place 65, cts 270, global_route 584, detail_route 9,684, routed_repair 146, gds 18). Detailed routing ended with 0 router markers after the same iterations and marker counts as the build at d991d11 (16,398 after the first pass, 2,159, 1,395, 39, 16, 13, 13, 0). The views took 398 s. ``make signoff-own`` and the whole ``signoff run signoff/rps.toml --record`` followed, which ended::

   SIGNOFF PASS rps: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The clone had no locked limits beside it, so that run's ``lock`` item was not applicable. ``signoff run signoff/rps.toml --release`` on the same build, with the locked limits beside the clone, ended::

   SIGNOFF PASS rps: 30 passed; not applicable: frozen, antenna, levels, faults

with ``lock`` 2 of 2 and ``record`` 20 of 20 items passed. Every figure equals that of the build at d991d11 and of the closure build below: setup +43.7 ps at SS, hold +1.4 ps at FF (``hold_slack_ns`` 0.001375), 693,070 um of signal wire, 83.71 mW at TT, 62,238 timed endpoints; so runs/signoff.csv did not change. The build then went on into the kit update and stopped there, 4 hours 10 minutes after it started: in the route stage's second round, the router's checker (``route_check.tcl``, ``drt::check_drc`` on the whole block) was killed for lack of memory at 32.7 GB, because ``signoff run signoff/rps.toml --release`` had been started beside it. So this build is not the one uninterrupted build that release 1.0 needs. ``make signoff-eco SIGNOFF_FLAGS=--record`` was then run in the same clone and build folder, alone on the machine; every stage of the frozen block reported its inputs unchanged, and the kit update's stages ran from where their inputs had changed (runs/eco.rst, Sign-off of the kit update at d731469). Release 1.0 came from the next build (above).

Sign-off of the release build at d991d11
========================================

``make signoff SIGNOFF_FLAGS=--record`` ran from an empty build folder (a new cache folder) at commit d991d11, on 8 threads for the flow's synthesis and placement stages and 12 for the project's backend stages. It built the frozen block to its GDS in 2 hours 58 minutes (detailed routing 2 hours 37 minutes, 9,413 s, peak 33.7 GB, 0 router markers at the end), wrote its views (271 s), ran ``make signoff-own`` and the whole ``signoff run signoff/rps.toml --record``, which ended::

   SIGNOFF PASS rps: 29 passed; not applicable: frozen, antenna, levels, faults, record

The build then went on into the kit update and stopped in its route stage (runs/eco.rst), 3 hours 35 minutes after it started. ``signoff run signoff/rps.toml --release`` on the same build, run after that stop, ended ``SIGNOFF PASS rps: 30 passed``.

Every figure of this build equals that of the closure build below, which was carried forward rather than built from empty: setup +43.7 ps at SS, +166.9 ps at TT and +229.8 ps at FF in ``func``; hold +13.5, +10.3 and +1.4 ps; clock slew 44.8 ps at TT; IR drop 1.45% (10.1 mV); 83.71 mW at TT; 693,070 um of signal wire and 721,373 vias; 61,556 placed cells at 56.8%; 0 DRC markers judged. runs/signoff.csv therefore did not change when this run recorded its figures. The flow's stages run at fixed thread counts, and their results repeated exactly.

Sign-off of the closure build
=============================

The closure build ran from an empty build folder at commit fd8aa29, was carried through the global-route fix (3b59823), the names stage (a6d0c22) and the routed repair by Vt swaps (c1b377c), and from commit 3422c29 it reran from the clock tree with the 60 fF load limit at global route (runs/closure.rst). It was signed off at commit 2f9efbf with ``signoff run signoff/rps.toml --record``; the project's own checks (``make signoff-own``) had passed on the same databases in the ``make signoff-frozen`` run just before it, which stopped at sign-off's ``rebuilt`` check because the committed hand-off views were still the old block's. runs/signoff.csv holds this run's figures.

::

   SIGNOFF PASS rps: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, func, SS
     - +43.7 ps, ``_89730_/QN`` to the in-flight table's delivered-flag clock gate (entry 7)
   * - Setup, func, TT and FF
     - +166.9 ps and +229.8 ps, ``ls_valid`` to the return path's clock-gate enable
   * - Hold, func and shift, FF
     - +1.4 ps, ``u_rob.data_valid`` to ``u_rob.done_valid`` scan input
   * - Hold, func, SS and TT
     - +13.5 ps and +10.3 ps
   * - Maximum slew
     - worst 299.4 ps at SS, 230.9 ps at TT, 237.2 ps at FF, against 320 ps
   * - Clock slew, TT
     - 44.8 ps, 0 of 14,187 pins over 60 ps
   * - ``clk_core`` port registers from the mean
     - 31.1 ps at SS (mean 374.0 ps), 23.5 ps at TT (281.7 ps), 19.2 ps at FF (229.8 ps)
   * - ``clk_mgmt`` port registers from the mean
     - 3.3 ps at SS (mean 115.4 ps), 2.5 ps at TT (85.8 ps), 2.2 ps at FF (69.0 ps)
   * - Static IR drop
     - VDD 1.45% (10.1 mV), VSS 1.43% (10.0 mV)
   * - Power, TT, workload
     - 83.71 mW, the macros at their configured power
   * - DRC
     - no judged marker in 68 of the die's 338 windows
   * - LVS
     - 7 of 7 items

Four more draws of the DRC sample ran on the same GDS, each in its own folder (``signoff run signoff/rps.toml --only drc --seed N --out build/drc2_seedN``, N = 11 to 14). Each ran the deck on 68 of the 338 windows and passed, with 30,303 to 31,745 markers in the 14 or 15 rules that stock blocks break too, which are not judged. The command does not list the windows that it drew. ``scripts/drc_windows.py`` places each clipped window GDS on a grid of 26 by 13 windows (338 over the 2:1 die, an assumption of the script) by the smallest box of a layer that spans less than half the die; it puts 66 to 68 of each draw's 68 windows on distinct grid places, and about 183 of the 338 windows in the five draws together. Windows that it puts on one place may be neighbours, so the union is approximate.

``signoff run signoff/rps.toml --release`` on the same build also ended SIGNOFF PASS (30 passed). The build is not one uninterrupted ``make signoff`` from empty at the final commit, which has not been run.

Sign-off at 8ac625c
===================

The closure build ran from an empty build folder at commit fd8aa29, was carried through the global-route fix (3b59823), the names stage (a6d0c22) and the routed repair by Vt swaps (c1b377c), and was signed off at commit 8ac625c with ``make signoff-frozen SIGNOFF_FLAGS=--record``. Only the stages after detailed routing, the views and the sign-off constraints changed on the way, and each stage reran when its inputs did. runs/signoff.csv held this run's figures until the run above replaced them.

::

   SIGNOFF FAIL rps (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, levels, faults, record
   fail slew/func/TT: 3 pins over; worst clone13750/A 0.3225 ns (at most 0.32)
   fail slew/func/FF: 35 pins over; worst clone13750/A 0.3467 ns (at most 0.32)

Every failing pin is a load of ``net9620``, which one ``BUFx24_ASAP7_75t_SL`` drives to 78 loads. The same net carries the worst setup path (runs/closure.rst), and only splitting it cures both, which needs the net routed again. The item now stands in signoff/pending, and ``signoff run --only electrical`` with the row reads OPEN. Every other check passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, func, SS
     - +10.2 ps, ``u_return_in.check_tag[0]`` to the partner clock gate's enable
   * - Hold, func and shift, FF
     - +2.2 ps, ``u_rob.data_valid`` to ``u_rob.done_valid`` scan input
   * - Clock slew, TT
     - 47.2 ps, 0 of 14,187 pins over 60 ps
   * - ``clk_core`` port registers from the mean
     - 31.0 ps at SS (mean 373.6 ps), 23.4 ps at TT (281.3 ps), 19.5 ps at FF (229.5 ps)
   * - ``clk_mgmt`` port registers from the mean
     - 3.4 ps at SS (mean 115.3 ps), 2.6 ps at TT (85.7 ps), 2.2 ps at FF (68.9 ps)
   * - Static IR drop
     - VDD 1.45% (10.1 mV), VSS 1.43% (10.0 mV)
   * - Power, TT, workload
     - 83.75 mW, the macros at their configured power
   * - DRC
     - no judged marker in 68 of the die's 338 windows
   * - LVS
     - 7 of 7 items

Four more draws of the DRC sample ran on the same GDS, each in its own folder (``signoff run signoff/rps.toml --only drc --seed N``, N = 11 to 14). Each ran the deck on 68 of the 338 windows and passed, with 30,290 to 31,796 markers in the 14 or 15 rules that stock blocks break too, which are not judged. The command does not print which windows it drew, so the five draws together cover between 68 and 338 distinct windows, and how many was not read.

Sign-off: first whole run
-------------------------

The whole ``signoff run signoff/rps.toml`` ran four times on the clean build
of commit d16975c, in the ``func`` and ``shift`` modes at SS, TT and FF, each
time in about 17 minutes:

1. at d16975c, on ``final.odb``: FAIL, on hold in ``func`` at the lockup hop,
   on DRC and on clock slew;
2. at 6090aa4 with ``--record``, after the second functional SDC: OPEN, with
   DRC and clock slew listed in signoff/pending;
3. inside ``make signoff`` with the ECO stage in place but the two DRC rows
   still in signoff/pending: FAIL, because nothing failed under those rows
   any more (``nothing fails under the pending row rps:drc:rule/M6.W.2:
   remove the row``);
4. at 195ea8d with ``--record``, on ``eco.odb``, the rows removed: OPEN, with
   only clock slew listed::

       SIGNOFF OPEN rps (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

runs/signoff.csv holds the figures of the fourth run. What each check read is
in its notes; the ones that bear on the figures below are quoted.

First run: a hold miss on the lockup hop
----------------------------------------

The first whole run, at commit d16975c with only the functional SDC, failed
hold in ``func`` at every corner on one path::

    fail hold/func/SS: -0.2499 ns (at least 0), scan_lockup/Q to u_reg_port.core_rdata[0]$_SDFF_PP0_/SI; 1 of 30099 endpoints miss
    fail hold/func/FF: -0.16638 ns (at least 0), scan_lockup/Q to u_reg_port.core_rdata[0]$_SDFF_PP0_/SI; 1 of 30099 endpoints miss

The lockup latch is clocked by ``clk_mgmt`` and feeds only the scan input of
the first ``clk_core`` flop of chain 23. With ``scan_en`` held at 0 that input
is not selected, but the timer still checks it, between two clocks that are
asynchronous in this mode. The flow already left the hop out of repair. The
hop is now bounded to one core period with no hold check in a second
functional SDC, ``constraints/rps_func_scan.sdc``, which only sign-off reads,
because the latch exists only once the chains are stitched. ``slack`` then
passed all 36 items. The same run also showed that the project's floorplan
check counted fill as cells and lost the chains at the hold buffers; both
were fixed before the recorded run (``make signoff-own`` passes on the final
database).

Timing
------

+---------------------------+-----------------+-----------------+-----------------+
| Figure (func)             | SS              | TT              | FF              |
+===========================+=================+=================+=================+
| Setup slack               | +11.5 ps        | +113.6 ps       | +159.1 ps       |
+---------------------------+-----------------+-----------------+-----------------+
| Hold slack                | +7.3 ps         | +8.0 ps         | +2.7 ps         |
+---------------------------+-----------------+-----------------+-----------------+
| clk_core port registers   | 39.8 ps         | 29.2 ps         | 29.5 ps         |
| from the mean (50 ps)     |                 |                 |                 |
+---------------------------+-----------------+-----------------+-----------------+

The worst setup path at SS runs from the core reset synchronizer's output to
the stage-0 header register ``u_s0_out.s0_hdr[379]``, and the worst hold path
at FF from ``dp_ready`` to ``u_dp_out.free_valid``. The ``shift`` mode passes
with +510.7 ps of setup at SS and +2.7 ps of hold at FF. Slack on paths through
the macros is an estimate, since their views are typical only. Setup at SS is
+11.5 ps, short of the 30 ps kept for the kit update.

Clock slew at TT: open
----------------------

::

    fail slew/func/TT: 64.93 ps (at most 60), u_fold_map.g_entry[23].entry_value[37]$_DFF_P_/CLK; 5 of 14173 pins over

An OpenSTA session at TT on the run's SPEF shows the path to that pin::

    16   20.3444   18.2392   18.3480  251.6545 ^ clkbuf_2_1__f_u_fold_map.g_entry[23].entry_clk/Y (BUFx12f_ASAP7_75t_L)
                   59.5363   17.4987  269.1532 ^ u_fold_map.g_entry[23].entry_value[37]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The leaf buffer's output slew is 18 ps; the wire adds 17.5 ps of delay and
raises the slew to 59.5 ps at this sink (the reported 64.9 ps is the worst
edge). The net's 16 flops spread over 22 by 24 um, and the DEF shows its route
mostly on M2 and M3, with vertical M3 runs of up to 21 um, where the flow asks
for clock wires on M4 to M7. The global-route database shows why: the
guides of this net lie mostly on M2 and M3 (by extent 79 um of M3, 40 um of
M2, 30 um of M4), and over all clock nets 45,251 of 75,300 guides are on M2
and M3. In the global router's source (the OpenROAD change "grt: layer
restrictions") the clock layer range applies only to clock nets that drive no
register, so each leaf net is routed in the signal range, M2 to M7; the guides
agree with that. A tighter leaf cluster, or a rule that keeps leaf wires on
M4 and up, are the candidates for the next pass.

A trial ECO on a scratch copy of the sign-off database split the leaf: a
second ``BUFx12f`` on the leaf's input, placed by two-means at the centre of
the 10 eastern flops (the other 6 stay on the old buffer), with every other
cell held in place (the legalizer moved only the new buffer, by 0.3 um). It
was not routed to the end. After a fresh global route, the detailed router
assigned tracks for every net of the block (303,330 vertical wires) and
reached 10% of its first pass in 2 minutes 32 seconds at 16 GB, about the
pace and size of the full route's first pass. It was most likely routing the
whole block again rather than the two changed nets, and the trial was
stopped; the routed result was not seen. A routed ECO needs the router to keep the routed nets, and this
flow does not do that yet.

DRC: supply-grid via stacks, closed by ECO
------------------------------------------

::

    fail rule/M6.W.2: 261 of 'Max. vertical width of M6 : 640nm' at (78.25, 31.86) in rps, (83.65, 31.86) in rps, (78.06, 37.26) in rps and 258 more
    fail rule/V7.M7.EN.1: 51 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (83.46, 58.08) in rps, ...
    note: the deck ran on 79 of the die's 392 windows; --seed draws others

The markers sit on the 5.4 um pitch of the M5 and M8 straps. Reading the grid
database, each of the 1,132 M5-to-M8 via stacks is ``VIA56_20_1_78_78`` with
``via6_7_120_1600_20_1_78_78`` and ``via7_8_120_1600_21_1_78_78``: 20 or 21
cut rows under the 1.6 um M8 strap, which leaves an M6 pad of 0.054 by
1.536 um across the M6 direction and too little M7 beyond the end V7 cuts.

With ``-max_rows 6`` on the three M5-to-M8 connections, the grid stage on the
same tap database gave ``VIA56_6_1_78_78`` stacks with 0.054 by 0.444 um M6
pads, and ``signoff run --only drc`` on a GDS of that grid alone (no standard
cells, no signal wires) passed with no marker of either rule.

Putting the limit into ``flow/scripts/grid.tcl`` would rebuild the whole block
(about three and a half hours), so it went into an ECO stage on the routed,
filled database instead. ``flow/scripts/eco.tcl`` reads the grid definitions
from ``grid.tcl``, adds the row limit to the three M5-to-M8 connections,
removes the grid (``pdngen -ripup``) and builds it again. The via census of
the database before and after differs only in the stacks::

    < M6 0.054 x 1.536 : 1132           > M6 0.054 x 0.444 : 1132
    < via VIA56_20_1_78_78 : 1132       > via VIA56_6_1_78_78 : 1132
    < via via6_7_120_1600_20_1_78_78    > via via6_7_120_1600_6_1_78_78
    < via via7_8_120_1600_21_1_78_78    > via via7_8_120_1600_6_1_78_78

The new stacks lie inside the old ones, so no signal wire is touched; the
stage took 92 seconds. On the result (third and fourth runs) the deck judged no marker in its 79
windows (``drc_violations`` 0, from 312), with 32,462 markers in 15 rules that
stock blocks break too, against 39,470 before. Fewer cuts raise the stacks'
resistance: static IR drop rose from 0.80% to 1.48% on VDD and from 0.87% to
1.45% on VSS, against 3%. Routing, LVS, timing and every other check gave the
same result as before.

Other checks
------------

In the fourth run every other check passed: lock, design, bench, coverage, mutants, gatesim (the twelve bench runs
on the synthesized and on the final netlist), size, equiv and rtl (with ``scan_en`` at
0), structure, crossings, placement (61,230 cells, 51.4%), macros, grid,
routing (0 opens, 0 shorts, 706,974 um of wire), power (83.8 mW on the
workload at TT, 65.5 mW of it the macros' configured power), IR drop, DRC, LVS
(metal and vias traced to the cells' pins; the kit has no LVS deck),
corners, parasitics, electrical, sdc, constrained, exceptions and goals.
Not applicable: frozen, antenna (no antenna rules in the kit), rebuilt,
levels and faults.
