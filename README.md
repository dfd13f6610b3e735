# Mummichog-RPS

The recirculation pass scheduler (RPS) sits at the head of one ingress pipeline of a 6.4 Tb/s switch, between the parser and match-action stage 0. Every cycle it sends one header into stage 0, a new one from the parser or one that the last stage sent back for another pass, with the 48-bit table-set select of that pass. Finished headers wait in a reorder buffer until every older header of their ordering class has left, and then go to the deparser. It is one flat block, `rps`, on ASAP7 at 1.0 GHz at SS (0.63 V, 100 C), with ten SRAM macros.

![routed layout](runs/rps_routed_full.png)

Release 1.2 (commit 4cbd20a) is the design in this repository: the RTL with the register port's kept write, an RTL change after freeze, with `rps` and `rps_eco` both built and signed off by one uninterrupted `make signoff SIGNOFF_FLAGS=--record` from an empty build folder. Release 1.1 (commit a02cbda) holds the RTL before that change, with `rps` and `rps_eco` both signed off by one uninterrupted `make signoff SIGNOFF_FLAGS=--record` from an empty build folder. Release 1.0 (commit f8242b3) signed off `rps` only. Open items are listed under Status.

## Release 1.2

Commit 4cbd20a, built and signed off by one `make signoff SIGNOFF_FLAGS=--record` from an empty build folder in 4 hours 17 minutes on 8 and 12 threads, without a stop (runs/signoff.rst, Build in one run at 4cbd20a). `signoff run signoff/rps_eco.toml --release` and `signoff run signoff/rps.toml --release` followed in runs of their own, side by side, and both ended SIGNOFF PASS (31 and 30 passed, `record` compared). The records of this build, the README and the integration notes were committed after it, in commits that change no file that the build reads. Changes since release 1.1:

* The register port keeps each write that it performs until the request drops after its acknowledge, and performs a kept write again when the wait after a core reset ends (22fa1a2). A write acknowledged across a core reset was otherwise not in effect after it. The bench files are the locked ones, whose run `core_reset_access` failed on the earlier RTL and passes now. The specification lists the change (Floorplan).
* The frozen block was laid out again, and the kit update taken again on it (runs/signoff.rst, Layout again after the register port's kept write; runs/eco.rst, Kit update after the register port's kept write).
* `routed_repair` makes the leaf clock buffer of every port register more than 45 ps late at SS, and that buffer's driver, SLVT (e20568f). The first sign-off of the new block had failed the 50 ps port-register bound on one scan-chain head, at 59.4 ps.
* `routed_repair` makes SLVT, after its other swaps, the LVT register that launches the worst path from an LVT register into each endpoint under 45 ps at SS, while the fast corner's hold slack from it stays at least 10 ps (afeb026, 672753c). repair_timing's Vt swaps leave registers alone, and the paths into the clock-gate enables of the recirculation queue start at registers clocked late behind the return path's clock gate.
* The kit update's sign-off keeps `placement` in its frozen table, so every cell of the frozen block but five named ones, the ten macros among them, is measured at its frozen place (3f86044).
* The in-place route's unwire list is empty for this netlist. The list of release 1.1 is kept in eco/route_unwire_release_1.1.txt, which no make target reads.
* The interface document states when each count and status field changes and several edges that it had left open, including that a mgmt reset during the wait after a core reset can clear a kept write, and the integration notes and the specification give 50 ps as the port-register bound.

## Release 1.1

Commit a02cbda, built and signed off by one `make signoff SIGNOFF_FLAGS=--record` from an empty build folder in 4 hours 58 minutes on 8 and 12 threads, without a stop (runs/signoff.rst, Release 1.1). `signoff run signoff/rps_eco.toml --release` and `signoff run signoff/rps.toml --release` followed in runs of their own, the second started before the first had ended, and both ended SIGNOFF PASS (31 and 30 passed, `record` compared). The records of this build, the README and the integration notes were committed after it, in commits that change no file that the build reads. Changes since release 1.0:

* the kit update's changed nets are routed in the real database by the detailed router's incremental mode (f52241d), where release 1.0 routed them in a scratch design and left 90 routing and 22 DRC markers. Every net that is not routed again gets its frozen wires back, before the route and after it. A stop on a pin without an access point (DRT-1231) unwires that pin's net and starts the route again, and the nets of earlier stops are unwired from the start (eco/route_unwire.txt);
* the in-place route runs one incremental pass and then the router's marker-repair passes (`ECO_ROUTE_PASSES=short`, d688459), which took it from 7,022 s to 3,796 s and 4,266 s in the two builds that have used it;
* the route stage's hash stays the same when the route writes its marker report (b926bc2), and the frozen route writes a marker report after every pass (a11520b);
* `rps_eco` signed off at the updated capacitance: SIGNOFF PASS with setup +21.8 ps at SS and hold +7.6 ps at FF, 0 routing and 0 judged DRC markers, no banned cell (0 of 509,714 instances), SLVT 2.7%, IR 1.45% and 84.02 mW; its hand-off views under handoff/rps_eco are this build's;
* `rps` signed off with every figure as in release 1.0: setup +43.7 ps at SS, hold +1.4 ps at FF, IR 1.45%, 83.71 mW;
* the integration notes give the kit update's views, clock insertion delays and figures beside the frozen block's (Integration notes, Kit update).

## Release 1.0

Commit f8242b3, built and signed off by one `make signoff SIGNOFF_FLAGS=--record` from an empty build folder (4 hours 35 minutes on 8 and 12 threads). It holds:

* the RTL of `rps`, frozen at 5fe36bf with the per-unit registered core reset since, and its bench, coverage, mutants and Murphi models;
* the flow from RTL to GDS on ASAP7 with the project's own stages: scan stitching by location, leaf-split clock trees, the 60 fF load limit at global route, and Vt-swap repair on the extracted routed block;
* `rps` signed off at 1.0 GHz in `func` and `shift` at SS, TT and FF: setup +43.7 ps, hold +1.4 ps, IR 1.45%, 83.71 mW;
* the late kit update `rps_eco` as scripted stages (derived wire RC, banned-cell list and check, edit, route, wires, GDS, views), not signed off in that release: 90 routing and 22 DRC markers were open in its signoff/pending;
* hand-off views of both designs under handoff/ and the integration notes in doc/.

## Targets

The figures come from the build of release 1.2: one `make signoff SIGNOFF_FLAGS=--record` from an empty build folder at 4cbd20a, whose sign-off runs of `signoff/rps.toml` and `signoff/rps_eco.toml` ended SIGNOFF PASS (runs/signoff.rst, Build in one run at 4cbd20a). runs/signoff.csv holds these runs' figures. The kit update's record is in runs/eco.rst.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | met: worst setup slack +43.5 ps at SS (func), +189.2 ps at TT, +258.1 ps at FF | signoff slack |
| Setup margin for the kit update | 30 ps at SS at freeze | met: +43.5 ps, at the partner-entry clock-gate enable of the recirculation queue | signoff slack |
| Hold | 8 ps uncertainty, every corner and mode | met: worst +1.2 ps at FF, +11.5 ps at TT, +23.2 ps at SS | signoff slack |
| Port registers | within 50 ps of the mean clock arrival | 43.5 ps at SS, 41.3 ps at TT, 41.6 ps at FF (clk_core, `u_class_lists.done_table[47]`) | signoff clocks |
| Clock slew | at most 60 ps at TT | 48.3 ps | signoff clocks |
| Maximum slew | Liberty limits (320 ps) | met: worst 303.1 ps at SS, 246.1 ps at TT, 252.6 ps at FF | signoff electrical |
| Placed instances | about 47,000 plus 10 macros | 61,512 standard cells besides taps and fill (54,074 from synthesis), 10 macros: missed, restated by unit in the specification (Size) | make instance-count |
| Ordering classes | 16 to 64, set to bring the count nearest 47,000 | 16 | runs/synth_full_rtl.rst |
| Outline | 2:1, long side south, 52% starting utilization | die 258.12 x 129.06 um (2.000), 52.6% at the start, 56.9% at the end | signoff goals, make signoff-own |
| Wide-bus pins | 1,840 on the south edge in fixed order, M5 and M7 | in order, 920 on M5 and 920 on M7 | make signoff-own |
| Scan | 24 chains within 10% of each other; shift at 100 MHz | 24 chains of 593 to 594 flops; a pattern flushed through every chain of the final netlist | make signoff-own |
| Reset | no control output unknown after reset | known in the RTL and the final netlist | make signoff-own |
| SLVT share | at most 25% of cells at freeze | 3.2% (1,967 of 61,120) | make signoff-own |
| Routing | no overflow, no DRC | 0 overflow; 0 router markers; 0 judged deck markers in the 68 sampled windows | runs/closure.rst, signoff drc |
| LVS | netlist matches the layout | 7 of 7 items (metal and vias traced to the cells' pins; the kit has no LVS deck) | signoff lvs |
| Static IR drop | at most 3% per rail | 1.45% VDD (10.1 mV), 1.43% VSS (10.0 mV) | signoff ir |
| Power | on the workload | 83.52 mW at TT | signoff power |
| Admission rate | one header per cycle | 1.000 (`admitted_per_cycle`) | bench test=workload |
| Two-pass rate | a new header every other cycle | 0.500 (`two_pass_new_per_cycle`) | bench test=two_pass |
| Empty-queue recirculation | at most 7 cycles | 3 cycles worst (`empty_queue_recirc_cycles`) | bench test=empty_queue |
| Coverage, mutants | 90% of lines and branches; 85% of 30, 70% of 20 in control | pass | signoff coverage, signoff mutants |
| Late kit update (`rps_eco`) | signed off at the updated capacitance with the outline, pins and macros unchanged, 20 ps setup aimed for, no banned cell, SLVT at most 32% | SIGNOFF PASS (30 passed): setup +24.3 ps at SS (20 ps aimed for), hold +7.0 ps at FF, 0 routing markers, IR 1.45%, 83.84 mW; outline, pins, pin order and clock tree unchanged, and every frozen cell, the 10 macros among them, at its frozen place but the 3 decomposed and 2 moved ones (`frozen`); banned cells 0 of 508,785 instances; SLVT 3.2% (1,967 of 61,292) | signoff run signoff/rps_eco.toml, make signoff-own-eco |

Figures that depend on the SRAM macros' timing or power are estimates, because the macros have typical-only Liberty views.

## RTL freeze and outline

The RTL was frozen at commit 5fe36bf. Two changes have been made since, each with its reason listed in the specification (Floorplan). The core reset is registered once more beside each unit, because the first sign-off run had its worst setup paths all starting at the one core reset synchronizer. The register port keeps each write that it performs until its handshake ends and performs a kept write again after a core reset (22fa1a2), because the testbench run `core_reset_access` found writes acknowledged across a core reset that were not in effect after it. The outline is set by the floorplan stage from a 52% starting utilization, the synthesized cells with their scan flops plus the macros over the core (Specification, Floorplan), and the sign-off configuration holds it as goals:

| Figure | Value |
|---|---|
| Die | 258.12 x 129.06 um, 33,313 um2 (locked goal 33,000 to 33,900 um2) |
| Core | 253.80 x 124.74 um, 31,659 um2, 462 rows |
| Starting utilization | 52.6%: 16,640 um2 of cells and macros |
| Final utilization | 56.9%: 10,104 um2 of cells and 7,910 um2 of macros, fill not counted |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `rps` |
| tb/ | top-level testbench, reference model, macro and clock-gate simulation models, scan and four-state benches |
| model/ | Murphi models of the header lifecycle and the class-list release pipeline |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | ORFS synthesis settings and the project's own OpenROAD stages |
| signoff/ | sign-off configuration, the specification's limits and open items |
| doc/ | specification, interface, integration notes, design review |
| eco/ | the late kit update: derived wire RC, banned-cell list and check, ECO stages, and a pin-access probe of the edited block (not a make target) |
| handoff/ | committed hand-off views of `rps` and `rps_eco`: abstract LEF, Liberty at SS, TT and FF, resolved SDC of each mode |
| runs/ | run table, run records and the layout pictures |
| scripts/ | the project's own checks (floorplan, SLVT share, scan shift, four-state, hand-off SDC) and reports (hold buffers, instance count) |
| tests/cases/ | bad inputs that each own check must fail on |

## Tools

The project needs the machine's `signoff` command, which is the sign-off: only SIGNOFF PASS counts as signed off. It also uses OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Debian's `rumur` for `make model`.

## Use

The test command, which CI runs, is:

```
make ci
```

It runs `signoff run signoff/rps.toml --only lock,design,bench,coverage,mutants` (coverage and mutants on the frozen RTL), the flow through global placement with the checks for unconstrained endpoints, unmatched constraints, illegal macros and unconnected supplies, `signoff run --early` on the placed database, and the floorplan, scan and SLVT checks with the bad inputs that each must fail on. It does not route.

`make signoff` rebuilds every result from committed files, for the frozen design `rps` and then for its late kit update `rps_eco`:

* `rps`: synthesis, floorplan, placement, scan stitching, the clock trees, global and detailed routing with fill, net names kept apart from instance names, Vt-swap setup and hold repair on the extracted routed block (`routed_repair`), which moves no cell and no wire, the GDS streamed with the kit's layer map, the layout picture, and the hand-off views (DEF, netlist, abstract LEF, Liberty and SPEF at SS, TT and FF, and an SDC for each mode resolved so that it stands alone).
* `rps_eco`: the wire RC at the updated capacitance and the banned-cell list, both derived from the installed kit (`make eco-rc`, `make eco-banned-list`), the edit of the routed `rps` (banned cells replaced, only new and changed cells legalized, repair at the new RC, fill), the route of the changed nets, the frozen wires put back on every net that was not routed again, its GDS and its hand-off views (`make eco-final`).

The changed nets are routed in the real database by the detailed router's incremental mode, the default since f52241d. Every other net stays an ordinary net with its wires, and a net that the router moves is listed with the changed ones. The nets in eco/route_unwire.txt lose their wires first. It lists none for the present netlist; the two nets of the netlist of release 1.1, which the route at a02cbda unwires, are kept in eco/route_unwire_release_1.1.txt, which no make target reads. A stop for a pin without an access point (DRT-1231) unwires that pin's net and starts the route again, for at most three attempts. Since d688459 the route runs one incremental pass and then goes straight to the router's marker-repair passes (`ECO_ROUTE_PASSES=short`). On the build from empty at a11520b this took 3,796 s to 0 router markers with no stop, and 4,266 s in the release build of release 1.1, against 7,022 s for the router's own schedule (`ECO_ROUTE_PASSES=stock`) on the build at f52241d (runs/eco.rst, Short pass schedule). `ECO_ROUTE_SCHEME=scratch` gives the route of release 1.0 instead. It routes the changed nets in a scratch design where every routed net is held as fixed special wiring and copies the new wires back, for at most four rounds, and leaves spacing markers between new and kept wires for sign-off.

For each design `make signoff` also runs the project's own checks (`make signoff-own`, `make signoff-own-eco`) and the whole `signoff run` of `signoff/rps.toml` and `signoff/rps_eco.toml`. The own checks cover the floorplan, pins, macros, supplies, chains and utilization, the SLVT share (25% for `rps`, 32% for `rps_eco`), scan shift through every chain at 100 MHz, the four-state reset simulation of the RTL and the final netlist, and the hand-off SDCs timed against their sources. For `rps_eco` they add the banned-cell count and the check of the wire copy (`make route-splice-check`). `make signoff SIGNOFF_FLAGS=--record` also writes runs/signoff.csv. The sign-off command refuses `--release` together with `--record`, so a release check is a separate `signoff run signoff/NAME.toml --release --out DIR` after the recording run. `make handoff` and `make eco-handoff` copy the committed views to handoff/.

The ORFS stages (synthesis and placement) run on 8 threads and the project's backend stages on 12. Only one detailed route or router check fits in the machine's 47 GB at a time, so nothing else large may run beside them. An earlier build lost its checker to an out-of-memory kill while a sign-off run ran beside it. Run times of `make signoff` from an empty build folder:

| Part | Release 1.2 build at 4cbd20a | Release 1.1 build at a02cbda | Release 1.0 build at f8242b3 | Build at 99df2a4, route as at f52241d | Build at a11520b, short route |
|---|---|---|---|---|---|
| Frozen block to its GDS | 2 h 16 min (detailed route 1 h 54 min, 31.4 GB) | 2 h 37 min (detailed route 2 h 18 min, 33.6 GB) | 2 h 53 min (detailed route 2 h 29 min, 31.9 GB) | 3 h 32 min (detailed route 3 h 05 min, 34.5 GB) | 3 h 02 min (detailed route 2 h 37 min, 33.7 GB) |
| Views, own checks, sign-off of `rps` | 24 min (views 4 min, own checks 5 min, sign-off 15 min) | 32 min | 31 min | about 31 min | not run |
| Kit update with its own checks and sign-off | 1 h 37 min (edit 118 s, in-place route 1 h 08 min at 32.3 GB, own checks and sign-off 21 min) | 1 h 49 min (in-place route 1 h 11 min, 33.5 GB) | 1 h 10 min (scratch route 39 min) | about 2 h 50 min (in-place route 1 h 57 min, 33.2 GB) | 1 h 35 min (in-place route 1 h 03 min, 32.2 GB) |
| Whole build | 4 h 17 min | 4 h 58 min | 4 h 35 min | about 6 h 50 min | about 5 h 10 min with the `rps` part |

The frozen route spends most of its late passes on one worker at a cluster of class-list clock gates (runs/detail_route.rst, Where the late passes go).

Other targets: `make bench`, `make model`, `make flow-place`, `make flow-final`, `make views`, `make hold-classes`, `make instance-count`, `make check-banned` (on the frozen block with `BANNED_DB=build/flow/rps.odb BANNED_NETLIST=build/flow/rps.v`), `make pictures`.

## Status

One uninterrupted `make signoff SIGNOFF_FLAGS=--record` from a clean checkout and an empty build folder at 4cbd20a built and signed off both designs (runs/signoff.rst, Build in one run at 4cbd20a). Its databases and GDS files are byte for byte those of the earlier build in two parts at 672753c, its hand-off views byte for byte the committed ones under handoff/, and both sign-offs' figures equal those recorded from the earlier build.

* `rps`: SIGNOFF PASS (29 passed) at 4cbd20a, with setup +43.5 ps at SS, hold +1.2 ps at FF, port registers within 43.5 ps of the mean, IR 1.45% and 83.52 mW.
* `rps_eco`: SIGNOFF PASS (30 passed) at 4cbd20a, with setup +24.3 ps at SS and hold +7.0 ps at FF at the updated capacitance, port registers within 44.3 ps of the mean, 0 routing markers, and the `frozen` items (ports, pins, pin order, outline, clock tree and placement) met. Every cell of the frozen block keeps its place but the five that the ECO removes or moves, so the ten macros keep their masters, places and orientations. Its route met no DRT-1231 stop.
* `make signoff-own` and `make signoff-own-eco` passed in the same run, on the databases that the sign-offs judged.
* The bench, coverage and mutants pass on the RTL, and the bench on both netlists (`gatesim`), with the locked bench files.
* `signoff run --release` passed for both designs on this build: SIGNOFF PASS, 31 passed for `rps_eco` and 30 for `rps`, with `record` compared.
* signoff/pending is empty, and no item has a `tool:` row.

Closed: one uninterrupted `make signoff` from empty, the 30 ps setup margin at freeze (+43.5 ps), the outline at 52% starting utilization, hold at every corner and mode, the port-register bound, clock slew at TT (48.3 ps), maximum slew, the supply grid, DRC, LVS and IR drop for `rps`; the sign-off of `rps_eco` at the updated capacitance with no banned cell and +24.3 ps of setup, above the 20 ps aimed for; and the macros measured unchanged by the kit update.

Open:

| Item | Figure | Limit | Cause |
|---|---|---|---|
| DRT-1231 stops in the in-place route | none met in the five routes since the kept write; eco/route_unwire.txt is empty | no stop | untouched scan inputs whose pins lose access next to kept wires; no check finds them before the route (runs/eco.rst, Pin-access probe of the edited block) |
| Placed instances | 61,512 standard cells | about 47,000 plus 10 macros | the smallest accepted class count (16); the specification (Size) gives the count by unit |
| Hold at FF | +1.2 ps on a regfile write input (`u_rob.stage_hdr[34]` into `u_rob.u_rf.g_macro[0]`) | 0 ps with 8 ps uncertainty | met, with little room; a top that times the block flat may read a few ps less |

Release 1.0 stays at f8242b3, where `rps_eco` ended SIGNOFF OPEN on 90 routing and 22 DRC markers with the scratch route. The history of the builds from empty is in runs/signoff.rst and runs/eco.rst.

There is one level, so no flat timing across a hierarchy is needed.
