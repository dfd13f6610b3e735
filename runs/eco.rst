Late kit update
===============

This record covers the ECO on the closure build's frozen routed block (``build/flow/rps.odb`` of the build carried from the tree at commit 3422c29, signed off at 2f9efbf), after an earlier run on the block of commit d0ad00b whose route did not finish (Detailed route, first attempt). Slacks are at SS for setup and at FF for hold, in ps. Figures named as the edit session's come from the ECO's own session with the slow and fast corners loaded together; the others come from sign-off runs.

Derived kit files
-----------------

``make eco-rc`` read the platform's estimate settings and extraction rules and wrote scaled copies into ``build/eco``. Its table for the estimates:

::

   layer     factor      kohm/um    fF/um old    fF/um new
   M2        1.1000  4.62311E-02  1.84542E-01  2.02996E-01
   M3        1.1000  3.63251E-02  1.53955E-01  1.69351E-01
   M4        1.0600  2.03083E-02  1.89434E-01  2.00800E-01
   M5        1.0600  1.93005E-02  1.71593E-01  1.81889E-01
   M6        1.0600  1.18619E-02  1.76146E-01  1.86715E-01
   M7        1.0600  1.25311E-02  1.47030E-01  1.55852E-01
   signal    1.0732  3.23151E-02  1.73323E-01  1.86017E-01
   clock     1.0600  5.13971E-02  1.44549E-01  1.53222E-01

Every capacitance table of M1 to M3 in the extraction rules scales by 1.10 and every one of M4 to M7 by 1.06, and M8 and M9 stay as they are. ``make eco-rc-bad`` refuses three damaged copies of the kit files (no M5 in the estimate settings, no M5 table in the rules, a table one row short).

Banned cells
------------

``make eco-banned-list`` counts 125 banned masters from the Liberty pins and the LEF: 61 SLVT cells below x1 and 84 AOI or OAI cells with more than four inputs, 20 of them in both groups. On the closure build's frozen block the banned-cell check finds one instance (``eco/check_banned.tcl`` on ``build/flow/rps.odb``):

::

   AOI221x1_ASAP7_75t_L              1
   SLVT physical cells with a fractional size in the name, not banned: 574
   FAIL banned_cells database 1 of 510219 instances are of the 125 banned masters (build/flow/rps.odb)

The frozen flow keeps every size below x1 out of synthesis and repair, so no SLVT cell below x1 is in the block. ``make check-banned-bad`` shows the check failing on one banned cell put back, in a database and in a netlist.

Edit stage
----------

The edit stage replaced the one AOI221x1 by an AO22x1 driving a NOR2x1 of the same flavour, legalized the two cells with every other cell locked, extracted the routed nets with the derived rules and repaired with the banned masters set dont_use. On the closure build:

::

   decomposed 1 AOI221x1_ASAP7_75t_L
   swapped slow: setup wns 22.7 ps, tns 0 ps, hold wns 18.2 ps, tns 0 ps
   swapped fast: setup wns 227.2 ps, tns 0 ps, hold wns 1.2 ps, tns 0 ps
   [INFO RSZ-0034] Found 34 slew violations.
   [INFO RSZ-0038] Inserted 37 buffers in 28 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 177 hold buffers.
   repaired slow: setup wns 22.7 ps, tns 0 ps, hold wns 18.2 ps, tns 0 ps
   repaired fast: setup wns 227.2 ps, tns 0 ps, hold wns 8.0 ps, tns 0 ps
   cells added 216, removed 1, resized 6, moved 0; nets to route again 431

The setup repair aims at 20 ps, so with +22.7 ps it changed nothing; the 34 slew misses at the higher capacitance and the hold repair back to the 8 ps margin make up the ECO beyond the decomposition. On the earlier block of d0ad00b the same stage had added 204 cells for 405 nets.

Capacitance rise on the frozen block
------------------------------------

Sign-off's timing check of ``rps_eco`` on the frozen block itself (``signoff run signoff/rps_eco.toml --only slack -D odb=build/flow/rps.odb``), against the sign-off of ``rps`` at 2f9efbf:

.. list-table::
   :header-rows: 1

   * - func
     - setup, old capacitance
     - setup, new capacitance
     - hold, old
     - hold, new
   * - SS
     - +43.7
     - +22.7
     - +13.5
     - +13.8
   * - TT
     - +166.9
     - +162.2
     - +10.3
     - +9.6
   * - FF
     - +229.8
     - +227.1
     - +1.4
     - +1.2

The worst setup path keeps its start (``_89730_/QN``) and its kind, a delivered-flag clock-gate enable of the in-flight table, and moves from entry 7 to entry 3; it loses 21 ps at SS. At TT and FF the worst setup path stays on the return path's clock-gate enable (``ls_valid`` to ``u_return_in.u_return_gate.u_icg/ENA``), and hold stays on the same paths. In shift mode setup at SS falls from +452.0 to +431.2 ps.

Detailed route, first attempt
-----------------------------

The route stage kept the wires of every net that the edit did not touch and routes the 405 others with guides from the incremental global route. It was started while the frozen block's sign-off ran and was stopped after about 12 minutes, at 20% of its first pass and 32 GB, when the two together left 4 GB of the machine's 47 GB free. The same kind of incremental route of the frozen block's first repair had crawled in the same way (runs/closure.rst, Setup after routing). The next section gives the route stage that replaced it.

Routing only the changed nets
-----------------------------

The router loads the wires that a database already holds, but its first passes still cover the whole die, so routing a few hundred nets on the routed block costs about as much as routing the block. The route stage (``route_hold.py``, ``route_scratch.tcl``, ``route_splice.py``) now makes a scratch design in which every signal net that keeps its wires is a special net: its segments and vias become special wires, which the router treats as fixed shapes, and its guides are dropped. Only the nets without wires stay ordinary nets, with their guides from the incremental global route. The router routes them in that scratch design, and their new wires are copied into the real database net by net (layers, vias, rules and pins found again by name); fill, supplies and net names follow.

A first trial converted the routed database in place (63,287 nets held, 1,316,725 shapes, 12 s) and routed the other 593 nets of the edit stage's database at four threads in 29 minutes, its first pass 6.4 minutes at 16 GB, ending with 3 router markers. It then crashed while writing its access points back into that database (``updateDbAccessPoints``), so the scratch design now goes to the router as DEF with the kit's LEF files, read into an empty session.

The copy is checked by ``make route-splice-check``: on the signed-off frozen block (``build/flow/rps.odb``) the wires of every 20th net are removed, 3,197 nets with clock nets and their non-default rule among them, and copied back from the block itself; all came back op for op, and the comparison fails on the database without those wires. A first run of the same steps by hand on the earlier block (3,184 nets) had the same result. The decoder's ``getRect`` does not return its results to Python, so patches are read from the raw wire.

Route of the changed nets on the closure build
----------------------------------------------

The route stage held 63,714 nets (1,325,888 shapes) and routed the 431 changed ones. The first round took 13 minutes at 12 threads (peak 17.4 GB) and left one router marker, an M2 short between the held net ``net8839`` and the new ``net14439``. That net was released, and the second round routed 432 nets in 6 minutes with no marker. The wires of the 432 nets were copied back, and fill, supplies and names followed (22.6 minutes in all for the stage, while the frozen block's sign-off ran beside it).

Untouched nets' wires
---------------------

The first sign-off run of ``rps_eco`` failed in LVS (``gds/wires``): 13 wires of the database were missing from the GDS, all M2 segment ends, on nets such as ``_06436_`` that the ECO had not touched. Their wires in the edit stage's database differed from the frozen block's (42 ops against 88 for ``_06436_``): the edit session extracts the routed block, and the untouched nets' wires came out of that session encoded anew, with the same metal in the database but not the same shapes once written to DEF and streamed. The ``eco_wires`` stage now copies the frozen wires back into every net that the ECO did not route again (63,713 nets in 53 s, each copy checked by its length), and ``signoff run signoff/rps_eco.toml --only lvs`` then passed 7 of 7 items. That first whole run was stopped at its LVS failure.

Sign-off of rps_eco
-------------------

The whole ``signoff run signoff/rps_eco.toml --record`` on the ECO's block (commit 087b409) ended SIGNOFF FAIL, on routing and DRC only:

::

   SIGNOFF FAIL rps_eco (not signed off): 28 passed; failed: routing, drc; not applicable: antenna, levels, faults, record
   fail rules/Corner_Spacing/M2: 18, rules/Corner_Spacing/M3: 46, rules/Corner_Spacing/M4: 2,
        rules/Lef58EolKeepOut/M4: 9, rules/Lef58SpacingEndOfLine/M4: 2
   fail top_layer: 2 nets above M7: net14428 on M8, net9755 on M8
   fail rule/M2.S.6: 3, rule/M3.S.6: 13 (corner-to-corner spacing, in the 68 sampled windows)

Most of the routing markers pair a net that the ECO routed with a neighbour that was held, for example ``_00577_`` and ``net14521`` on M3. So the router, which took the held nets as special wiring, did not hold its new wires to the corner-spacing and end-of-line rules against that wiring, although it kept clear of it otherwise. The two nets on M8 come from the scratch design itself: read from DEF, it lost the block's routing-layer range, so the router used M8. Both are faults of the route stage. The commit after these records gives the router the block's routing-layer range and routes again, with the changed nets, every held net that has a segment in a global-route tile of a changed net on the same layer, so that the router judges both sides of each new spacing. On this ECO's edit database that releases 8,909 neighbours, 9,340 nets to route in all (``route_hold.py`` alone, run by hand); the router has not yet run on it.

Everything else passed, at the updated capacitance:

.. list-table::
   :header-rows: 1

   * - func
     - setup before the ECO
     - setup after
     - hold before
     - hold after
   * - SS
     - +22.7
     - +21.1
     - +13.8
     - +13.9
   * - TT
     - +162.2
     - +162.2
     - +9.6
     - +13.5
   * - FF
     - +227.1
     - +227.0
     - +1.2
     - +7.7

"Before" is the frozen block at the new capacitance (Capacitance rise on the frozen block). After the ECO, the worst setup path is still the in-flight table's delivered-flag clock gate (entry 3) at SS, and hold at FF moved to the recirculation queue's head register (``buffer_entry[1291]`` to ``head_hdr[275]``). Clock slew at TT reads 47.1 ps, the ``clk_core`` port registers lie within 29.9 ps of their mean at SS, the worst data slew is 255.6 ps at SS, IR drop is 1.45% on VDD and 1.43% on VSS, and power 84.02 mW at TT. LVS, the frozen items (ports, pins, pin order, outline, clock tree) and the rebuilt hand-off views passed. The project's own checks passed on the same block (``make signoff-own-eco``): banned cells 0 of 509,714 instances in the database and in the netlist, SLVT 2.7% (1,658 of 61,379 cells, against the 32% cap), scan shift through every chain, the four-state reset simulation, the hand-off SDCs and the wire-copy check. ``make eco-rc-bad`` and ``make check-banned-bad`` passed, each failing its check on its bad inputs.

In all, the ECO removed 1 cell, added 216, resized 6 and moved none, and routed 432 nets again, 431 changed ones and one released neighbour.

Route of the changed nets in the release build
----------------------------------------------

The release build (``make signoff`` from an empty build folder at d991d11, runs/signoff.rst) ran the kit update on its own frozen block, whose edit stage again changed 431 nets (117 s). Two new schemes of the route stage were tried on it, after the scheme of 087b409 above; none ended with the new wires clear of the held ones. The stage then leaves what remains to sign-off.

1. **Near nets kept ordinary** (80a678e, 68f9149). The cause of the 77 markers above was tried first on the flow's own gcd test design (``$FLOW_HOME/designs/asap7/gcd``, routed by ORFS, a quarter or a twenty-fifth of its 431 nets unwired): the scheme of 087b409, every routed net held as special wiring, left 10 corner-spacing markers that ``drt::check_drc`` found between new wires and held ones, so the router does not judge those rules against special wiring. Two faults showed on the way: held nets lost their patches in the scratch design (``dbWirePathItr`` leaves RECT ops out), and the scheme of 49d8762, which unwired the neighbours, made ``route_splice.py`` refuse them. With every routed net whose metal lies within 0.2 um of a changed net's guide kept an ordinary routed net with its wires, gcd routed clean (the 5 markers that its routed block had already). On the ECO's block, 13,273 nets were kept ordinary and 50,441 held. The router first stopped on stale stored guides (``net11191``: pin not visited, then a crash), since repair had added hold buffers after global route; with guides taken from each net's own metal it reported 1,141,209 markers after its first pass, nearly all on the ordinary nets, and crashed.
2. **Checker-driven release** (ef645db). Every routed net is held again, and after each round the spliced block, with every net ordinary, goes through ``drt::check_drc``; a marker that pairs a held net with one routed in the round releases the held net, which loses its wires and is routed in the next round from guides of its own metal. On gcd this converged in three rounds. On the ECO's block, round 1 left the router's own M2 short against ``net8839`` as before; from round 2 the checker found 80,011 markers on the whole block, of which 79,946 to 79,890 name only held nets (the bare checker's markers, which sign-off's routing check does not count) and 65, 63 and 121 pair a held net with a routed one after rounds 2, 3 and 4. Releasing the held nets moves the boundary rather than closing it: each released net's new wires meet other held nets. The stage stopped after round 4.
3. **Markers left to sign-off** (the commit after ef645db). The stage now leaves the checker's remaining markers in the block, listed in the last checker log, so that the views, the own checks and sign-off run on it and judge them.

The third attempt's result is below. The cure that remains is to let the router see the held nets with all their rules, that is, to route the changed nets in the real database, where every other net keeps its ordinary wires; on gcd this left no new marker and moved 8 of 323 held nets (clock nets among them). On the ECO's block it needs fresh guides for every routed net, since the stored ones miss the hold buffers, and a whole-die first pass, which an earlier trial in place put at about an hour (20% of it in 13 minutes), at up to 34 GB.

Sign-off of the release build's kit update
------------------------------------------

With the markers left in the block (commit cbab26b), the stages after the route ran in the same build folder, and ``signoff run signoff/rps_eco.toml --record`` ended::

   SIGNOFF FAIL rps_eco (not signed off): 27 passed; failed: routing, drc, rebuilt

* routing: 90 markers, among them corner spacing 28 on M2, 29 on M3 and 3 on M4, between new wires and held ones, for example ``_01966_`` and ``net11400`` on M2.
* drc: M2.S.6 5, M3.S.6 11 and M4.S.2 6 in the sampled windows.
* rebuilt: the hand-off views of ``rps_eco`` committed at b445dde are those of the build at 087b409, and this build's Liberty differs from them in 60 to 67 entries (for example the ``s0_valid`` pin capacitance, 11.09 against 11.20 fF). They were not written again for a block that is not signed off.
* Passed, at the new capacitance: setup +23.2 ps at SS, +162.1 at TT and +227.2 at FF; hold +14.2, +14.0 and +7.7 ps; clock slew 50.9 ps at TT; IR 1.45%; 84.02 mW; LVS 7 of 7; the frozen items; equivalence.
* 539 nets were routed again: the 431 changed nets and the held nets that the four rounds released.

This result has more routing markers than the scheme of 087b409 (77). runs/signoff.csv holds its figures.

Sign-off of the kit update at d731469
-------------------------------------

The build from empty at commit d731469 (runs/signoff.rst, Sign-off of release 1.0) ran the kit update on its own frozen block. Its edit stage changed 431 nets as before (138 s). In the route stage's second round the router's checker was killed for lack of memory at 32.7 GB, because a sign-off run of the frozen block had been started beside it. ``make signoff-eco SIGNOFF_FLAGS=--record`` then ran alone in the same build folder: every stage of the frozen block and the edit stage reported their inputs unchanged, and the route stage ran again from its first round (3,052 s). Its rounds repeated those of the build at d991d11 exactly: one router marker in round 1 (``net8839``, released), then 80,011 checker markers after rounds 2 to 4, of which 65, 63 and 121 pair a held net with a routed one. The stage routed 544 nets: the 431 changed ones and the 1, 59 and 53 held nets released after rounds 1 to 3 (the record above counted 539; ``rerouted.txt`` of both builds lists 544). ``eco_wires`` gave 63,601 nets their frozen wires again (42 s). The ECO's DEF is byte for byte that of the build at d991d11, and its views equal the committed ones under ``handoff/rps_eco``. ``make signoff-own-eco`` passed: banned cells 0 of 509,714 instances in the database and in the netlist, SLVT 2.7% (1,658 of 61,379 cells, cap 32%), scan shift through every chain, the four-state reset simulation, the hand-off SDCs and the wire-copy check (whose bad case failed as it must). ``signoff run signoff/rps_eco.toml --record`` ended::

   SIGNOFF OPEN rps_eco (not signed off): 28 passed; open: routing, drc; not applicable: antenna, levels, faults, record

* routing: 90 markers, all listed against ``rps_eco:routing`` in signoff/pending: corner spacing 28 on M2, 29 on M3, 3 on M4 and 1 on M5, end-of-line keep-out 21 and end-of-line spacing 6 on M4, metal spacing 2 on M4; for example ``_01966_`` and ``net11400`` on M2.
* drc: M2.S.6 5, M3.S.6 11 and M4.S.2 6 in the sampled windows, listed against ``rps_eco:drc``.
* Passed, at the new capacitance: ``rebuilt`` (6 of 6, the views committed at d731469), ``lock``, ``frozen`` (5 of 5), setup +23.2 ps at SS, hold +7.7 ps at FF, ``slack`` 36 of 36, ``corners`` 14 of 14, LVS 7 of 7, IR, 84.02 mW at TT, equivalence.

Every figure equals that of the build at d991d11, so runs/signoff.csv did not change. ``signoff run signoff/rps_eco.toml --release`` was not run on this build: the routing and DRC items stand open, so it cannot pass.

Sign-off of the kit update in release 1.0
-----------------------------------------

The release build (``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder at commit f8242b3, runs/signoff.rst, Release 1.0) went on from the frozen block's sign-off into the kit update without a stop, alone on the machine. Stage times in s: eco_edit 135, eco_route 2,352, eco_wires 28, eco_gds 15, views 293. The edit stage again added 216 cells, removed 1, resized 6, moved none and left 431 nets to route. The route stage repeated the earlier builds' rounds: one router marker in round 1 (``net8839``, released), then 80,011 checker markers after each of rounds 2 to 4, of which 59, 53 and 92 held nets were released or named after rounds 2, 3 and 4; it routed 544 nets in all. ``eco_wires`` gave 63,601 nets their frozen wires again. ``make signoff-own-eco`` passed: banned cells 0 of 509,714 instances in the database and in the netlist, SLVT 2.7% (1,658 of 61,379 cells, cap 32%), scan shift through every chain, the four-state reset simulation, both hand-off SDCs and the wire-copy check (3,197 nets the same, and all 3,197 found different in its bad case). ``signoff run signoff/rps_eco.toml --record`` ended::

   SIGNOFF OPEN rps_eco (not signed off): 28 passed; open: routing, drc; not applicable: antenna, levels, faults, record

* routing: 90 markers, corner spacing 28 on M2 and 29 on M3 among them, between new and held wires, for example ``_01966_`` and ``net11400`` on M2; all under ``rps_eco:routing`` in signoff/pending.
* drc: M2.S.6 5, M3.S.6 11 and M4.S.2 6 in the sampled windows, under ``rps_eco:drc``.
* Passed, at the new capacitance: ``rebuilt`` (the committed views), ``lock``, ``frozen``, setup +23.2 ps at SS, +162.1 at TT and +227.2 at FF; hold +14.2, +14.0 and +7.7 ps; clock slew 50.9 ps at TT; IR 1.45%; 84.02 mW at TT; LVS; equivalence.

Every figure equals that of the builds at d991d11 and d731469, and runs/signoff.csv did not change. ``--release`` was not run on ``rps_eco``: with two items open it cannot pass.

Route in the real database on the release build's block
--------------------------------------------------------

After the release build, ``make eco-gds ECO_ROUTE_SCHEME=in_place`` ran in the same build folder, at commit 290030f, on the release build's edited block (431 changed nets without wires). Every frozen stage and the edit stage reported their inputs unchanged. The results of the release build's own route stage were copied aside first, so the records above stand.

* First attempt: the router's first pass stopped with a segmentation fault between 10% and 20% of the die, 2.5 minutes into that pass, at 16 GB. The log shows no error message before the stop.
* The same route was run again under gdb, which did not stop there. By 30% of the first pass it counted 1,006,740 markers, and by 60% 1,617,938. They were nearly all same-net markers of a few nm on M2 and M3 at the ends of segments of nets that the ECO had not touched (``net11437``, ``net13744``, ``net11652``). That run was stopped at 60%.
* Cause: the edit stage's session rewrites the untouched nets' wires, encoded anew. ``net11437`` has 243 ops in the edited block against 451 in the frozen one, with segments split where the frozen wire runs through, and patches gone; ``net13744`` and ``net11652`` differ the same way. The ``eco_wires`` stage already puts the frozen wires back after the route for the same reason (Untouched nets' wires), but the in-place router reads the edited block before that.
* Fix (commit eb571c7): the in-place scheme first gives every net that keeps its wires its frozen wires again (``keep_wires.py``, 63,714 nets in 21 s), and then routes.
* Second run, with that fix (``make eco-gds ECO_ROUTE_SCHEME=in_place`` at eb571c7): the router read the block without a spurious marker, and its first pass ended with 1,786 markers in 17 minutes (16 to 30 GB). Its second pass reached 891 markers at 60% of the die and then stopped on DRT-1231, ``Pin u_dp_out.fifo_count\[2\]$_SDFF_PP0_/SI does not have access point``, a scan input whose net (``_00508_``) the ECO had not touched, as the closing notes of the sign-off command describe. ``route_access.py`` did not find that pin, since the message writes the instance name with its escapes, and the stage stopped after 44 minutes. The lookup is fixed (commit fa3faa0); on this log it names ``_00508_``.
* Third run: the route's second attempt, started by hand with ``_00508_`` in the unwire list, exactly as the stage's command would start it. The first pass ended with 1,832 markers (18 minutes), the second with 898 (18 minutes, peak 32.7 GB), with no stop; the third read 891 at 90% of the die about 18 minutes later, so the count is no longer falling much from pass to pass. Each pass covers the whole die, at about 18 minutes a pass. The route had not ended when this record was written, so no sign-off figure of the in-place scheme exists yet.



In-place route as the default
-----------------------------

The router's own schedule explains why the earlier in-place runs stopped falling near 890 markers. On a database where some nets already have wires, the detailed router runs its first three passes (iterations 0 to 2) in its incremental rip-up mode: each pass covers the whole die, but routes only the nets that had no wires when it started, and leaves every wired net as it is, so markers that involve a held wire cannot go in those passes. Repair of markers by ripping up the nets in them, held ones included, starts with iteration 3, as in any route; in the frozen block's own route, that pass took the count from 1,823 to 60.

Commit f52241d therefore makes ``in_place`` the stage's default, and adds a committed list of nets to unwire before the first attempt (``eco/route_unwire.txt``, ``ECO_ROUTE_UNWIRE``). It holds ``_00508_``, the net of the DRT-1231 stop of the earlier run. The frozen design and the edit repeat exactly, so without the list the same stop would cost an attempt of about 45 minutes again. The stage still unwires and restarts on any new DRT-1231 stop, for at most three attempts.

The build from empty at f52241d (runs/signoff.rst) signed off ``rps`` and went on into the kit update in the same run:

* ``eco_edit``: 145 s; cells added 216, removed 1, resized 6, moved 0; 431 nets to route, as in every build before.
* ``eco_route``: ``keep_wires.py`` gave the 63,714 wired nets their frozen wires again in 32 s. The route started with 431 changed nets and 1 more unwired (``_00508_``). Its first pass ended with 1,832 markers and its second with 898, at about 15 minutes a pass and a peak of 32.1 GB by then, the same counts as the earlier run's second attempt. Its third pass then stopped at 90% of the die with a new DRT-1231, ``Pin u_class_lists.g_next\[1\].pointer\[5\]$_DFF_P_/SI does not have access point``, again a scan input of a net that the ECO had not touched; ``route_access.py`` named its net, ``_11899_``, and the stage's second attempt started with ``_00508_`` and ``_11899_`` unwired. That attempt's passes again read 1,832 and 898 markers. It was still in its third pass when this record was written, so the marker-repairing passes had not yet run and no sign-off figure of the in-place scheme exists yet. That attempt was stopped before the route ended; the next section records the route run again in the same folder, and its sign-off. An earlier record of this build said the route had met no stop; the stop line had not yet been read then.

Sign-off of the kit update routed in place
------------------------------------------

The build folder of the build from empty at f52241d survived on the machine, with the frozen block signed off and the edit stage done, but the route stage's second attempt had been stopped, with every other run on the machine, before it ended. ``make signoff-eco SIGNOFF_FLAGS=--record`` then ran in the same folder at commit 77c8e45, alone on the machine, from 14:31. Every frozen stage and the edit stage reported their inputs unchanged, and the route stage ran from its start with ``_00508_`` and ``_11899_`` unwired (eco/route_unwire.txt).

* ``eco_route``: 7,022 s in one attempt, with no DRT-1231 stop. The router held 33.2 GB when read during its first pass; its peak was not read, since its log was lost (below). The router's passes read 1,832, 898 and 885 markers in the three incremental passes, then 26 in the fourth, the first that repairs markers, then 3 and 3, and it ended with 0 router markers (the stage's count of ``route_drc.rpt``). ``route_moved.py``: 433 changed nets (the 431 of the edit and the 2 unwired ones); of the 63,712 other routed nets the router moved 960.
* ``eco_wires``: 62 s; the 62,752 nets that the route left alone got their frozen wires again. ``eco_gds``: 19 s, 155 cells and 0 errors.
* The views sub-make then started the route stage again. The stage's hash took its command's text through ``echo``, and the command ended with a command substitution that counted the markers in ``route_drc.rpt``; that count ran each time the hash was taken, so the hash changed once the route had written its report. The restarted route was stopped after 6 minutes, but the stage had already emptied its scratch folder: the route's own log (``eco_route_in_place_1.log``), ``routed.odb``, ``route_drc.rpt`` and ``rerouted.txt`` were lost. The marker counts above were read from that log during the route; the final count and the ``route_moved.py`` line come from the make log; the routed, wired block (``build/eco/rps.odb``, DEF, netlist and GDS) was written before the restart and kept.
* Commit b926bc2 counts the markers with ``awk`` instead, so the command holds no command substitution; its hash is now the same with the report absent or present, where the old command's was not. Because that commit changes the stage's command text, the stamps of ``eco_route``, ``eco_wires`` and ``eco_gds`` were then written by hand with the hashes that make computes at b926bc2, so that the kept results of the 77c8e45 run stood; the scripts and every input file of those stages are the same at both commits. ``rerouted.txt`` was written again by ``route_moved.py`` on the kept block against the edited one, and it read the same 960 moved nets, the first 50 of them as in the route stage's own ``eco_route_moved.log``, which survived. This build is therefore not one uninterrupted ``make signoff``; a build from empty at a later commit has not been run.
* ``make signoff-eco SIGNOFF_FLAGS=--record`` at b926bc2 wrote the views (344 s) and ran ``make signoff-own-eco``, which passed: floorplan, pins, macros, supplies and 24 chains of 591 to 592 flops; utilization 56.9%; SLVT 2.7% (1,658 of 61,379 cells, cap 32%); scan shift through every chain; the four-state reset simulation; banned cells 0 of 509,714 instances in the database and in the netlist; the wire-copy check (3,197 nets the same, all 3,197 different in its bad case); and both hand-off SDCs (12 figures each). Its ``signoff run signoff/rps_eco.toml --record`` ended::

     SIGNOFF FAIL rps_eco (not signed off): 27 passed; failed: routing, drc, rebuilt; not applicable: antenna, levels, faults, record

  ``routing`` and ``drc`` failed only because nothing failed under their pending rows any more (``nothing fails under the pending row rps_eco:routing: remove the row``, and the same for ``rps_eco:drc``). ``rebuilt`` failed because the committed views under ``handoff/rps_eco`` were those of the scratch route: 68 to 89 Liberty entries a corner differ, and the resolved SDCs name another clock reference pin.
* Commit d7ad541 commits the new views (``make eco-handoff``) and removes both rows from signoff/pending.

``signoff run signoff/rps_eco.toml --record`` at d7ad541, on the same build, ended at 17:53::

   SIGNOFF PASS rps_eco: 30 passed; not applicable: antenna, levels, faults, record

with ``lock`` 1 of 1 and ``rebuilt`` 6 of 6. ``rps_eco`` is signed off. Its figures, at the updated capacitance:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, func, SS
     - +21.4 ps, ``_89730_/QN`` to the in-flight table's delivered-flag clock gate (entry 3)
   * - Setup, func, TT and FF
     - +162.2 ps and +227.2 ps, ``ls_valid`` to the return path's clock-gate enable
   * - Hold, func and shift
     - +14.2 ps at SS and +13.6 ps at TT (``ls_meta[22]``), +7.5 ps at FF (``u_recirc_queue.row_second[481]`` to ``buffer_entry[1497]``)
   * - Clock slew, TT
     - 47.1 ps, 0 of 14,187 pins over 60 ps
   * - ``clk_core`` port registers from the mean
     - 30.4 ps at SS, 23.0 ps at TT, 18.8 ps at FF
   * - Routing
     - 0 violations, 0 shorts, 0 of 64,155 signal nets open, none above M7; 692,906 um of signal wire and 723,392 vias
   * - DRC
     - no judged marker in 68 of the die's 338 windows (30,446 markers in the 15 rules that stock blocks break too, not judged)
   * - Static IR drop
     - VDD 1.45% (10.1 mV), VSS 1.43% (10.0 mV)
   * - Power, TT, workload
     - 84.02 mW

runs/signoff.csv holds these figures; against the release 1.0 build's ``rps_eco`` row they changed in setup (0.021406 ns against 0.023219), hold (0.007541 against 0.007712), power (84.0222 against 84.0207 mW) and wire length (692,906 against 692,914 um).

The ECO's routed layout, as ``flow/scripts/gds.py`` draws it in the ``eco_gds`` stage, is runs/rps_eco_routed.png.

Pin-access probe of the edited block
------------------------------------

A check before the route would need a property that marks the pins of the two DRT-1231 stops. The first one tried is the pin-access step's own result: ``eco/pin_access_probe.tcl`` (a probe, not a make target) reads the edited block of the build from empty at f52241d (``build/eco/edit.odb``), runs the detailed router's ``pin_access`` on M2 to M7 as the flow routes, lists every signal pin of a core cell that gets no preferred access point, and prints the access points of named pins. On 2 threads it ran 742 s at under 1 GB and printed::

   pin_access_probe: 0 of 219159 signal pins of core cells without a preferred access point
   pin_access_probe: u_dp_out.fifo_count\[2\]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L at 200070 47250 MX, net _00508_): 1 preferred access points {(495 153) M2}
   pin_access_probe: u_class_lists.g_next\[1\].pointer\[5\]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L at 80352 20520 R0, net _11899_): 1 preferred access points {(513 117) M1}

Both stopped pins have an access point after pin access, like every other pin, so the stops do not come from pins that pin access leaves without one, and this probe cannot find them before the route. Both stops came in the third pass, and the message rises where a worker finds none of a pin's access points inside its route box; which pins meet that depends on where each pass puts its workers and on the held wires, which this probe does not model. No pre-route check exists.

Not done
--------

``signoff run signoff/rps_eco.toml --release``, on the same build at d7ad541 with its own output folder, ended ``SIGNOFF PASS rps_eco: 31 passed; not applicable: antenna, levels, faults``, with ``record`` 20 of 20 against the figures above. The build that signed ``rps_eco`` off is not one uninterrupted ``make signoff`` from empty: its route stage's results were kept through the stamps written by hand at b926bc2 (above), and a build from empty after b926bc2 has not been run. Release 1.0 stays at f8242b3, where ``rps_eco`` was not signed off. The in-place route's DRT-1231 stops are handled one at a time: a new untouched pin without an access point would still cost an attempt of about 45 minutes, and no check finds such pins before the route (Pin-access probe of the edited block).

The route in the real database came in as a second scheme of the stage, ``ECO_ROUTE_SCHEME=in_place`` (commit 290030f); since f52241d it is the default, and ``ECO_ROUTE_SCHEME=scratch`` gives the scheme of release 1.0. On the flow's gcd design, with 13 cells widened and their 42 nets unwired, it routed to 0 router markers and moved 5 of 389 routed nets; ``drt::check_drc`` then read 6 markers against the routed gcd's 5, the same corner-spacing marker and, in place of a group of same-net spacing markers at an M3 pin edge on ``net124``, a group on ``net36``. On the ECO's edited block of the release build, every one of the 63,714 wired nets has stored guides that touch all of its pins, so the stale guides that stopped the second scheme do not arise there.

Short pass schedule
-------------------

The in-place route spends most of its 7,022 s in passes that visit the whole die. On a database where nets already have wires, the router's own schedule runs iterations 0 to 2 in its incremental rip-up mode, in which only nets without wires may be ripped up, so the markers that pair a new wire with a kept one stay until iteration 3. On the edited block those passes read 1,832, 898 and 885 markers at about 15 to 18 minutes each, and both DRT-1231 stops met so far came in iterations 1 and 2.

``ECO_ROUTE_PASSES=short`` (``flow/scripts/route_in_place.tcl``) runs the router through its single-step interface (``detailed_route -single_step_dr``, ``drt::step_dr``, ``drt::step_end``). It runs iteration 0 as the stock schedule does, then the stock schedule's marker-repair iterations 3 to 16 and 18 to 23 with their costs and offsets, and stops at 0 markers. The stock ``-droute_end_iter 64`` schedule stays the default, and both now write a marker report after every pass (``route_drc.rpt-N.rpt``).

On the flow's gcd design (``$FLOW_HOME/designs/asap7/gcd``, routed by the stock ORFS flow), with every twelfth routed signal net unwired (35 nets, all with guides), both schedules ran at two threads from the same database:

+----------------------+----------------------------+----------------------------+
| Pass                 | Stock schedule             | Short schedule             |
+======================+============================+============================+
| 0, incremental       | 23 markers                 | 23 markers                 |
+----------------------+----------------------------+----------------------------+
| 1                    | 4 (incremental)            | 0 (marker repair)          |
+----------------------+----------------------------+----------------------------+
| 2                    | 4 (incremental)            |                            |
+----------------------+----------------------------+----------------------------+
| 3                    | 0 (marker repair)          |                            |
+----------------------+----------------------------+----------------------------+

``ROUTE_PASSES`` set to any other value stops the script with an error (tried once with ``bogus``).

On the kit update's edited block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the build from empty at a11520b (runs/signoff.rst), ``make eco-route ECO_ROUTE_PASSES=short`` ran at f42412a on the frozen block that the build had just routed, alone on the machine. The edit stage added 216 cells, removed 1 and resized 6, and left 431 nets to route, as in every earlier build (127 s). The route started with those 431 nets and the 2 nets of eco/route_unwire.txt without wires. It met no DRT-1231 stop, and its stage took 3,796 s, against 7,022 s for the stock schedule on the same edit at f52241d::

    pass   kind                      markers   elapsed   cpu
       0   incremental                 1,832     17:27   3:19:27
       1   markers, offset 0             526     19:57   3:42:33
       2   markers, offset -1             19     12:37   1:02:56
       3   markers, offset -2              0      9:35   0:10:22
    route_moved: 433 changed nets; of 63712 other routed nets the router moved 1741
    router markers left for sign-off: 0

The route ended with 693,004 um of wire and 724,772 vias. It moved 1,741 of the other routed nets, against 960 in the stock schedule's route at f52241d. Pass 3 ran on about one core for its 9.6 minutes, like the late passes of the frozen route (runs/detail_route.rst, Where the late passes go).

In the same clone, still at f42412a, ``make signoff-eco ECO_ROUTE_PASSES=short`` then wrote the wires (27 s), the GDS (15 s) and the views (274 s), passed ``make signoff-own-eco`` (floorplan, pins and chains, utilization 56.9%, SLVT 2.7% of 61,379 cells against the 32% cap, scan shift through every chain, the four-state reset simulation, banned cells 0 of 509,714 instances in the database and in the netlist, the wire-copy check with its bad case, both hand-off SDCs), and its ``signoff run signoff/rps_eco.toml`` ended::

   SIGNOFF FAIL rps_eco (not signed off): 30 passed; failed: rebuilt; not applicable: antenna, levels, faults

The only failure was ``rebuilt``: the committed Liberty views and SDCs of ``rps_eco`` came from the stock schedule's route, and the new route changes the pin capacitance of 14 to 16 input-port entries in each Liberty view (``ls_meta[99]`` reads 3.6704 fF in the committed FF view and 3.4478 fF in the new one) and the resolved SDCs with them. ``record`` passed 20 of 20 against runs/signoff.csv, and every other item passed, routing and DRC among them:

+-------------------------+-------------------------------+-------------------------------+
| Figure                  | Stock schedule (d7ad541)      | Short schedule (this build)   |
+=========================+===============================+===============================+
| Route stage             | 7,022 s                       | 3,796 s                       |
+-------------------------+-------------------------------+-------------------------------+
| Setup at SS, TT, FF     | +21.4, +162.2, +227.2 ps      | +21.8, +162.1, +226.9 ps      |
+-------------------------+-------------------------------+-------------------------------+
| Hold at SS, TT, FF      | +14.2, +13.6, +7.5 ps         | +14.4, +13.7, +7.6 ps         |
+-------------------------+-------------------------------+-------------------------------+
| Clock slew at TT        | 47.1 ps                       | 47.1 ps                       |
+-------------------------+-------------------------------+-------------------------------+
| IR drop, power at TT    | 1.45%, 84.02 mW               | 1.45%, 84.02 mW               |
+-------------------------+-------------------------------+-------------------------------+

The views of this route were written to handoff/rps_eco by ``make eco-handoff`` and committed, the abstract LEF unchanged, and the short schedule became the default (d688459).

With those views committed, ``signoff run signoff/rps_eco.toml --out DIR`` ran again in the same clone at d688459 on the same databases, with ``rebuilt`` now 6 of 6, and ended::

   SIGNOFF PASS rps_eco: 31 passed; not applicable: antenna, levels, faults

The own checks were not run again for it, since they had passed on the same databases and views in the run before. This build is not one uninterrupted ``make signoff``: it was stopped after the frozen block's GDS, the kit update ran in two further ``make`` invocations and a hand-started sign-off run, and ``rps`` has no views, own checks or sign-off in it.

``signoff run signoff/rps_eco.toml --release``, run after it with its own output folder on the same build at d688459, ended ``SIGNOFF PASS rps_eco: 31 passed; not applicable: antenna, levels, faults``.

Kit update in release 1.1
-------------------------

The release build of release 1.1 (commit a02cbda, runs/signoff.rst, Release 1.1) ran the kit update from empty in the same ``make signoff`` as the frozen block, after that block's sign-off, with the short pass schedule. Every figure below is that build's.

* ``eco_edit`` (148 s) decomposed the one banned instance, an ``AOI221x1_ASAP7_75t_L``, set the 125 banned masters dont_use and repaired at the derived capacitance: cells added 216, removed 1, resized 6, moved 0; 431 nets to route again. In its own session, with both corners loaded, it read setup +22.7 ps at SS and hold +8.0 ps at FF after repair.
* ``eco_route`` (4,266 s, peak 33.5 GB) gave 63,714 nets their frozen wires back, unwired the 2 nets of eco/route_unwire.txt, and routed in one attempt with no DRT-1231 stop: 1,832, 526, 19 and 0 router markers after its four passes. 433 nets were routed as changed, and of the 63,712 other routed nets the router moved 1,741.
* ``eco_wires`` (40 s), ``eco_gds`` (22 s) and the views (366 s) followed. ``make signoff-own-eco`` passed: utilization 56.9%, SLVT 2.7% (1,658 of 61,379 cells, limit 32%), floorplan and pins (17 items), banned cells 0 of 509,714 instances in the database and in the netlist, scan shift through every chain and the four-state reset simulation of the final netlist, both hand-off SDCs (12 figures each), and the wire-copy check (3,197 nets the same, and its bad case failing as it must).
* ``signoff run signoff/rps_eco.toml --record`` ended at 12:19, with ``frozen`` (ports, pins, pin order, outline, clock tree: 0 changes each) and ``rebuilt`` (6 of 6 against handoff/rps_eco) passed::

     SIGNOFF PASS rps_eco: 30 passed; not applicable: antenna, levels, faults, record

Worst slack in ps, ``func`` mode, from the two sign-off runs of this build:

======  ===============  ===================  ==============  ==================
Corner  setup ``rps``    setup ``rps_eco``    hold ``rps``    hold ``rps_eco``
======  ===============  ===================  ==============  ==================
SS      +43.7            +21.8                +13.5           +14.4
TT      +166.9           +162.1               +10.3           +13.7
FF      +229.8           +226.9               +1.4            +7.6
======  ===============  ===================  ==============  ==================

Clock slew at TT rose from 44.8 to 47.1 ps, the ``clk_core`` port registers' spread at SS fell from 31.1 to 30.2 ps, and their mean arrival rose from 374.0 to 379.5 ps. IR drop stayed at 1.45% (10.1 mV), and power at TT rose from 83.71 to 84.02 mW. Signal wire went from 693,070 to 693,004 um and vias from 721,373 to 724,772. These figures equal those of the earlier sign-off of the short route on the build from empty at a11520b, and runs/signoff.csv now carries them for ``rps_eco``. The paths that the capacitance rise moved are those of Capacitance rise on the frozen block above.

Kit update after the register port's kept write
-----------------------------------------------

The frozen block was laid out again after the kept write (runs/signoff.rst, Layout again after the register port's kept write), so the kit update was taken again on it, in the same build folder and with the short pass schedule. It ran twice: once on the block as first repaired, whose sign-off failed on one port register's clock, and once after ``routed_repair`` had made that register's clock buffers SLVT (e20568f). The edit and the route behaved alike both times.

* ``eco_edit`` (145 s, then 141 s) decomposed the three banned instances, all ``AOI221x1_ASAP7_75t_L`` (``_85657_``, ``_86806_``, ``_88842_``), and repaired at the derived capacitance: cells added 176, then 177, removed 3, resized 9, moved 0; 372, then 374, nets to route again. Its own session read setup +22.9 ps at SS and hold +8.0 ps at FF after repair. Two inverters that the repair took from x1 to x2 (``_59971_``, ``_60153_``) moved one site in legalization, which the edit counts as resized.
* ``eco_route`` started with an empty unwire list and met no DRT-1231 stop. It took 3,474 s (1,713, 465, 1, 1 and 0 markers after its passes), then 3,664 s (1,731, 476, 5, 1, 1 and 0), at peaks of 31.1 and 32.3 GB. The router moved 1,714, then 1,738, of the 63,682 other routed nets.
* ``eco_wires`` (29 s), ``eco_gds`` (16 s) and the views (319 s) followed.

The sign-off of the first pass through the kit update failed the same item as the frozen block did (``u_class_lists.done_table[47]``, 60.5 ps from the mean at SS and 52.9 ps at TT) and passed every other, ``frozen`` among them with ``placement`` kept, with setup +6.7 ps at SS and hold +6.7 ps at FF::

     SIGNOFF FAIL rps_eco (not signed off): 29 passed; failed: clocks; not applicable: antenna, levels, faults, record


After the port-register swaps the kit update's own checks passed (``make signoff-own-eco``: utilization 57.0%, SLVT 3.2%, 1,966 of 61,294 cells, limit 32%; banned cells 0 of 508,780 instances in the database and in the netlist; scan shift and the four-state reset simulation of the final netlist; the wire-copy check, 3,195 nets the same and its bad case failing; both hand-off SDCs), and ``make eco-handoff`` wrote the views committed in 163efa7. ``signoff run signoff/rps_eco.toml --record`` then ran at that commit, in a second checkout of it on the same build folder so that its record and that of ``rps`` wrote separate copies of runs/signoff.csv, from 10:16 to 10:33::

     SIGNOFF PASS rps_eco: 30 passed; not applicable: antenna, levels, faults, record

``frozen`` found 0 changes in ports, pins, pin order, outline and clock tree, and 0 in placement beyond the five excepted cells, so every other cell of the frozen block, the ten macros among them, keeps its master, place and orientation. Its figures: cells added 177, removed 3, resized 9, moved 2; 2,113 nets routed again.

Worst slack in ps, ``func`` mode, from the two sign-off runs after the swaps:

======  ===============  ===================  ==============  ==================
Corner  setup ``rps``    setup ``rps_eco``    hold ``rps``    hold ``rps_eco``
======  ===============  ===================  ==============  ==================
SS      +27.5            +7.3                 +24.8           +25.9
TT      +189.2           +183.3               +12.9           +14.7
FF      +258.1           +254.4               +1.2            +6.6
======  ===============  ===================  ==============  ==================

The worst setup endpoint of both is the partner-entry clock-gate enable of the recirculation queue. The edit's own session read +22.9 ps there after repair, on estimated wires for the changed nets, and the extracted route reads 15.6 ps less, so the kit update misses the 20 ps that it aims for while it meets the frozen limits. Clock slew at TT rose from 48.3 to 50.3 ps, the ``clk_core`` port registers' spread at SS from 43.5 to 44.3 ps, and their mean arrival from 365.0 to 370.4 ps. IR drop stayed at 1.45% (10.1 mV), and power at TT rose from 83.52 to 83.84 mW. Signal wire went from 685,969 to 686,211 um and vias from 717,243 to 720,933. runs/signoff.csv carries these figures for ``rps_eco``.
