Recirculation pass scheduler
============================

The recirculation pass scheduler (RPS) sits at the head of one ingress pipeline of a 6.4 Tb/s switch, between the parser and match-action stage 0. In every cycle it can send one header into stage 0, either a new one from the parser or one that the last stage has sent back for another pass. A program with more tables than the pipeline has stages is folded over up to four passes, and the fold map gives each pass its 48-bit table-set select. Finished headers wait in a reorder buffer until every older header of their ordering class has left, and then go to the deparser. The switch has sixteen pipelines and one RPS in each.

The block is hardened flat as one level, ``rps``, on ASAP7 at 1.0 GHz at the SS corner (0.63 V, 100 C). It was planned at about 47,000 placed instances and ten SRAM macros. At 16 ordering classes the routed block holds 61,512 standard cells besides taps and fill, because it holds 14,236 flops where the plan assumed 11,000, and 2,338 hold buffers (Size, below). What is seen at the ports and registers is specified in the interface document (Interface). This document describes how the block is built and derives its sizes and margins.

Units
-----

=================== ================== ===============================================================
Unit                Module             Contents
=================== ================== ===============================================================
Parser input        rps_parser_in      two-entry skid buffer at the pins, candidate register with program and class
Admission arbiter   rps_admit          deficit-weighted round robin, stage-0 credits, drain window, the grant
Tag pool            rps_tag_pool       128 tags: free list, and per tag the outstanding bit, program and pass count
Fold map            rps_fold_map       8 programs by 4 passes of 48-bit selects in flops
Stage-0 output      rps_s0_out         output register at the pins, credit input register
Return input        rps_return_in      input register at the pins, tag check, steering to queue or reorder buffer
Recirculation queue rps_recirc_queue   pairing buffer, macro scheduler, four-header head buffer, bypass
Reorder buffer      rps_rob            write staging, six regfile macros, read staging
Class lists         rps_class_lists    per-class lists of tags in age order, done bits, release arbiter
Deparser output     rps_dp_out         five-header output buffer at the pins
Registers           rps_regs           quanta, program enables and pass counts, fold-map staging, counters, in-flight counts
Register port       rps_reg_port       clk_mgmt side, the four-phase handshake crossing, kept write
Wrappers            rps_sram_64x256,   SRAM macros, clock gates and synchronizers
                    rps_rf_128x64,
                    rps_clock_gate,
                    rps_sync
=================== ================== ===============================================================

Header flow
-----------

A new header is taken into the skid buffer straight from the parser pins. On its way into the candidate register its program (``parser_hdr[2:0]``) and ordering class are found. The class is a 16-bit XOR fold of the 104-bit flow key, scaled to ``NUM_CLASSES`` by taking the high half of its product with the class count, as the interface document gives it.

The arbiter grants the candidate when its program is enabled, a tag is free, stage 0 has a credit and the drain window is over. In the grant cycle the tag pool hands out a tag and records the program and the program's pass count, the candidate's select for pass 0 is read from the fold map, the class lists append the tag, and the stage-0 output register loads at the edge that ends the cycle. Grant, deficit update, credit update and tag allocation close in this one cycle, so that headers can enter back to back. The select is read in the grant cycle itself rather than one stage earlier, so a header that waited at the head while its program was rewritten always uses the current map (second review, case 2).

A returning header is registered at the last-stage pins. In the next cycle its tag is looked up in the tag pool. It is accepted only if the tag's outstanding bit is set and ``ls_prog`` matches the recorded program, which clears the bit. Any other return is dropped and counted. An accepted header with ``ls_recirc`` set and ``ls_pass + 1`` below the recorded pass count goes to the recirculation queue with its new pass number. Every other accepted header is finished and is written into the reorder buffer at its tag. Its done bit is set in the cycle after the write, so that a release never reads a row in the cycle it is written.

The queue head competes with the parser candidate. A recirculated header goes out with its stored header, metadata, program and tag, its new pass, and the select of that pass read in the grant cycle.

Each cycle the class-list arbiter picks, round robin, one class whose oldest header is done, while the deparser output buffer has a free slot for every release still in flight. Its tag addresses the reorder buffer, the read data is registered beside the macros and enters the output buffer, and the tag returns to the pool when ``dp_ready`` takes the header.

The output buffer holds five headers: the output register and a four-entry FIFO behind it. A header released in cycle t reaches the output register at t+4 at the earliest, and the release logic learns that it was taken from a registered copy of the take at t+5. At full rate the release in cycle t must therefore still count the four headers released in the four cycles before it, and if ``dp_ready`` then stays low all five must fit. With the four places of the plan the rate is capped at four headers in five cycles, which the egress unit bench showed (1,440 headers in 1,800 cycles with four places, 1,800 with five).

Class lists
~~~~~~~~~~~

Each class keeps its tags as a linked list, with a next pointer per tag and a tail per class. The first three entries of every list sit in per-class slots with their done bits, and slot 0 of each class feeds a registered head-ready bit. The round-robin arbiter looks only at those flops, so one class can release in every cycle. A release shifts the winner's slots down and, if the list goes on past slot 2, starts a refill: in the next cycle the pointer of the last slot is read, the fetched entry lands at slot 1 or 2, and in the cycle after that its done bit is read from the done table. A fetched entry never lands at slot 0, and the only 128:1 reads are the pointer read and the done-table read, each addressed from a register. The slots plus the refill in flight always hold the first three entries of the list, or all of a shorter one.

The following rules were fixed while the pipeline was model-checked (Verification). Appends are registered before the lists use them, so a done pulse is accepted from the cycle after the grant. A done pulse at cycle t makes the head releasable in cycle t+1 and ``release_valid`` rises at t+2 at the earliest. The round robin runs over class indices in ascending order from class 0 after reset, so a class with a done head waits at most ``NUM_CLASSES`` - 1 cycles. The done bit of a released tag is cleared one cycle after the release, and a done pulse in that cycle wins. A next pointer is written only when the class is not empty, because a stale tail left by an emptied class can belong to another class by then.

Arbitration
-----------

The arbiter is a deficit-weighted round robin over two sources with one programmable quantum each. It holds a turn and a remaining count. A contested grant goes to the source whose turn it is and lowers the count, and at zero the turn passes and the count is loaded with the other quantum. An uncontested grant changes nothing, so the arbiter is work-conserving.

The empty-queue bound needs one exception. A header that enters a queue that holds nothing else is marked urgent. It competes normally in its first cycle at the head, and if it loses it is forced in the next cycle. The plan first gave such a header the next arbitration outright. With one return per cycle into an empty queue each arrival then found the queue empty again, so the queue never built up and the parser lost every slot whatever the quanta (second review, case 1). With one lost arbitration allowed, the second arrival finds the first still waiting, is not urgent, and from then on the quanta decide.

Empty-queue latency
~~~~~~~~~~~~~~~~~~~

The pipeline's pass budget allows 7 cycles from the edge that samples ``ls_valid`` to the edge that launches ``s0_valid``. The path is the return register (edge 0), the head buffer (edge 1), and the stage-0 register at the grant edge (edge 2). One lost arbitration adds a cycle, so the bound is 3 cycles and the interface document promises 4, leaving 3 for wire stages between the pipeline's last stage and this block.

Stage-0 credits
~~~~~~~~~~~~~~~

The block starts with ``S0_CREDITS`` (16) credits. The credit loop runs through the grant, the stage-0 register, the wires to stage 0, stage 0's own buffer, the credit back to the ``s0_credit`` pin register and the count, which is about six cycles. So 16 credits keep full rate with ten to spare.

Tags and round trip
~~~~~~~~~~~~~~~~~~~

A tag is held from admission until the deparser takes the header. At one new single-pass header per cycle, a round trip of ``R`` cycles and 6 to 8 cycles from the return to the deparser, about ``R + 10`` tags are in use, counting the cycles from the parser pins to stage 0. The 128 tags therefore hold full rate up to a round trip of about 115 cycles. With two passes, new headers enter every other cycle and each holds its tag for ``2R + 10`` cycles, which gives the same bound.

Memories
--------

============================ ================== ===== =========================================================
Use                          Macro              Count Organisation
============================ ================== ===== =========================================================
Recirculation queue          fakeram7_64x256    3     64 rows of 768 bits, two 384-bit headers a row
Metadata stash               fakeram7_64x256    1     64 rows of two 128-bit halves: 112 metadata, 2 pass, 3 program, 7 tag, 4 unused
Reorder buffer               fakeregfile_128x64 6     128 tags of 384 bits, both ports on clk_core, write mask tied high
============================ ================== ===== =========================================================

The queue macros are single-port with no write mask, so a row is always written whole with two headers. A lone header waits in the pairing buffer until its partner arrives, or moves straight to the head buffer when the macros hold nothing older, which keeps the queue in order. Each access moves two headers, so alternating writes and reads carry one header in and one out every cycle. The head buffer holds four headers in flops, which covers a read in flight and the pair it returns. The stash is read and written with the queue rows at the same address. The queue never holds more than 128 headers, because every header in it owns one of the 128 tags.

The kit ships no simulation model for ``fakeram7_64x256`` and one with the wrong ports for ``fakeregfile_128x64``, so the project writes both (tb/models). The macros' Liberty is typical only, so sign-off derates them by 10%, and every timing and power figure that depends on them is an estimate.

Clocks, resets and modes
------------------------

========== ========== ================================ ============================= ====================================
Clock      Port       Period                           Setup, hold uncertainty       Drives
========== ========== ================================ ============================= ====================================
clk_core   clk_core   1.0 ns (10 ns in shift)          30 ps, 8 ps                   all header logic, registers, macros
clk_mgmt   clk_mgmt   8.0 ns (10 ns in shift)          240 ps, 8 ps                  the register port's mgmt side
========== ========== ================================ ============================= ====================================

The two clocks are asynchronous. The only crossing is the register port, a four-phase handshake with two-flop synchronizers each way. The port also takes the synchronized mgmt reset into ``clk_core`` through a third synchronizer. Its address, write data and read data are held stable while the request or acknowledge is high, so they cross as held data. Four-phase is used because either side can be reset alone and the handshake still returns to idle.

Each domain has an active-low reset, synchronized into its own domain by a two-flop ``rps_sync``. Every other flop takes the synchronized reset synchronously, because ASAP7's scan flops have no asynchronous reset. Header payload flops have no reset. ``rps_clock_gate`` ORs its domain's synchronized reset into the enable, since a synchronous reset cannot reach a flop whose clock is stopped (plan review, finding 7).

After a core reset the block admits nothing for ``DRAIN_CYCLES`` (256) cycles and drops every return and credit, because stage 0 and the pipeline may still hold headers and credits from before the reset (plan review, finding 6). 256 cycles is longer than the 115-cycle round trip that full rate allows plus stage 0's 16-entry buffer. The register port's core side keeps its read data and its held address and data without reset, and it waits 32 ``clk_core`` cycles after a core reset before it performs an access. Without this a core reset during a read could clear the data just as the mgmt side captures it, and the mgmt side would acknowledge zero (second review, case 3). The 32 cycles cover the mgmt side's two synchronizer flops and one cycle to drop its request, which is 24 ns, with margin. A core reset also clears the acknowledge of a write that the mgmt side may already have caught, and returns the written register to its reset value. So the core side keeps each write that it performs, with its address and data, until it sees the request drop after its acknowledge. A write still kept when the 32-cycle wait ends is performed again before any new access. The kept flag has no core reset. The mgmt reset clears it, so a mgmt reset, alone or with a core reset, never leads to a write performed again, and the flag is known before the first access after power-up.

The modes are ``func`` and ``shift``. In ``shift`` both clock pins carry the 100 MHz test clock and ``scan_en`` is 1. Every flop is on one of 24 scan chains, balanced so that the longest is at most 10% longer than the shortest. The few ``clk_mgmt`` flops head one chain, behind a lockup latch (``DLLx1``). In ``func`` the latch's hop into the first ``clk_core`` flop of that chain reaches only a scan input that ``scan_en`` at 0 leaves unselected; the second functional constraint file, read at sign-off once the chains exist, bounds it to one core period with no hold check, like the register port's crossing. Clock gating is by ICG cells behind ``rps_clock_gate``, with ``SE`` on ``scan_en``, on every register group of eight or more bits that has a load enable.

Size
----

The plan put the block at about 47,000 instances plus the ten macros, at the smallest ordering-class count that the requirements accept. Synthesis at 16 classes gives 54,074 cells, and the signed-off routed block (the build of release 1.2 at 4cbd20a, ``make instance-count``) holds 61,512 standard cells besides taps and fill: 14,236 flops, 231 clock gates, 2,177 clock-tree buffers, 2,338 hold buffers, 6,269 repair buffers and 36,261 logic cells. The function is not cut to meet the plan's figure, so the planned size is restated here as measured. The excess over the plan is in the flops (14,236, against about 11,000 in the plan), mostly the recirculation queue's buffers and the five-header deparser buffer, and in the buffers that the tree, hold and repair add after synthesis.

The table gives each unit's cells in the synthesized netlist and in that routed block (``make instance-count``). A cell takes its unit from its instance name, and a cell that synthesis or a tool left unnamed goes with the unit of the named cells that it drives. Logic therefore counts under the unit that registers its result, and a read multiplexer counts under the reader, not under the unit that holds the flops. Logic includes the 231 clock gates. The flops include the scan lockup latch, which the register port's row carries. "Several units" holds cells that feed more than one unit, such as the header and tag fanout buffers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Logic, synthesized
     - Cells, synthesized
     - Clock tree, final
     - Hold, final
     - Repair, final
     - Logic, final
     - Cells, final
   * - ``u_parser_in``
     - 1,162
     - 907
     - 2,069
     - 100
     - 914
     - 434
     - 821
     - 3,431
   * - ``u_admit``
     - 25
     - 125
     - 150
     - 7
     - 2
     - 1
     - 123
     - 158
   * - ``u_tag_pool``
     - 1,180
     - 4,088
     - 5,268
     - 104
     - 80
     - 133
     - 3,686
     - 5,183
   * - ``u_fold_map``
     - 1,536
     - 136
     - 1,672
     - 194
     - 7
     - 88
     - 130
     - 1,955
   * - ``u_s0_out``
     - 558
     - 5,237
     - 5,795
     - 56
     - 187
     - 810
     - 4,748
     - 6,359
   * - ``u_return_in``
     - 510
     - 4
     - 514
     - 68
     - 486
     - 525
     - 5
     - 1,594
   * - ``u_recirc_queue``
     - 4,096
     - 9,856
     - 13,952
     - 458
     - 275
     - 1,416
     - 8,960
     - 15,205
   * - ``u_rob``
     - 800
     - 441
     - 1,241
     - 114
     - 128
     - 303
     - 822
     - 2,167
   * - ``u_class_lists``
     - 1,802
     - 5,954
     - 7,756
     - 560
     - 108
     - 377
     - 5,331
     - 8,178
   * - ``u_dp_out``
     - 1,974
     - 4,325
     - 6,299
     - 273
     - 58
     - 505
     - 3,975
     - 6,785
   * - ``u_regs``
     - 399
     - 1,738
     - 2,137
     - 96
     - 4
     - 50
     - 1,611
     - 2,160
   * - ``u_reg_port``
     - 178
     - 3,727
     - 3,904
     - 25
     - 51
     - 227
     - 3,357
     - 3,838
   * - rps
     - 16
     - 2
     - 18
     - 2
     - 2
     - 7
     - 2
     - 29
   * - several units
     - 0
     - 3,275
     - 3,275
     - 120
     - 18
     - 1,341
     - 2,921
     - 4,400
   * - no unit
     - 0
     - 24
     - 24
     - 0
     - 18
     - 52
     - 0
     - 70
   * - total
     - 14,236
     - 39,839
     - 54,074
     - 2,177
     - 2,338
     - 6,269
     - 36,492
     - 61,512

Of the 2,338 hold buffers, 1,402 serve input ports, 466 scan inputs, 128 macro pins and 342 paths between registers (``make hold-classes``). The 6,269 repair buffers are mostly the placer's timing-driven buffers (3,150) and the port buffers (938 in, 976 out).

Floorplan
---------

The outline is a 2:1 rectangle, long side south. Starting utilization is the area of the cells that placement starts from, which is the synthesized netlist with its scan flops before the tree, hold buffers and repair, plus the macros' 7,910 um2 (four 33.25 by 46.8 um and six 8.36 by 33.6 um), over the core. The floorplan stage computes it from the synthesized netlist and sizes the core for 52%. Synthesis of the RTL at 16 ordering classes gives 7,692 um2 of cells, and swapping every flop for its scan twin adds 1,038 um2, so placement starts from 16,640 um2 and the core is about 31,999 um2 at 52%. With the 2.16 um core margin the core height is about 125.4 um, or 464.5 rows. The macros stand on every eighth row, so the row count is taken as the nearest count of 6 modulo 8, which is 462. The starting utilization is then 52.6%. The tree, hold buffers and repair bring it to the final utilization given in the README for each run.

The first outline of the frozen design was sized at 52% of a projected final area (the scan netlist plus 15% for the tree and repair), which gave 486 rows and a die of 271.08 by 135.54 um. Its starting utilization was 47.4%, so about 10% of the core was given away, and the outline was set again from the starting area as above.

The RTL was frozen at commit 5fe36bf, and the outline with it. From then on an RTL change needs a reason from a report, a review finding or a failing test, and is listed here with that reason.

================================== ==============================================================================
Change                             Reason
================================== ==============================================================================
Registered core reset, one copy    The first whole sign-off run (runs/signoff.rst) had its 62 worst setup paths at
per unit (``g_core_reset``)        SS all start at the core reset synchronizer, whose one net reached every unit
                                   from the clock pin at the north edge (worst +11.5 ps against the 30 ps margin).
                                   Each unit now takes its reset from a flop of its own, so the core reset acts
                                   and ends one ``clk_core`` edge later (Interface, Resets).
Kept write in the register port    The testbench run ``core_reset_access`` failed: a write that the core side had
(``rps_reg_port``)                 performed just before a core reset was acknowledged, but the reset returned the
                                   register to its reset value (QUANTUM, PROG_CTRL, SEL_LO and SEL_HI). The core
                                   side now keeps each performed write until the request drops after its
                                   acknowledge, and performs a kept write again when the wait after a core reset
                                   ends. The mgmt reset clears the kept write through a synchronizer of its own
                                   in ``clk_core`` (Interface, Resets).
================================== ==============================================================================

The outline is a goal of the sign-off configuration:

=============== ==================
Figure          Value
=============== ==================
Die             258.12 by 129.06 um, 33,313 um2
Core            253.80 by 124.74 um, 31,659 um2
Rows            462, of 0.27 um
=============== ==================

The 1,840 wide-bus pins lie on the south edge, west to east in the order parser in, stage-0 out, last-stage return, deparser out, each bus field by field and bit 0 upward, on M5 and M7 alternately. Across the 253.8 um core that is one pin every 0.138 um, or one every 0.276 um on each layer, against a 0.048 um M5 track. On the 258 um die each interface takes its share of the edge in proportion to its pins, parser in first from the west and the deparser last.

The four 64x256 macros (stash first, then the three queue macros) stand in a row along the north edge over the parser, stage-0 and return pins. The six regfiles form a three-by-two block in the north-east corner over the deparser pins. Every macro has its pins on its west side. A 64x256 has 521 signal pins on one 46.8 um side, so its channel is about 10 um wide and about a third of its nets escape over the macro on M5 to M7, where the supply straps are kept sparse (plan review, finding 10).

Logic follows the pins from west to east: parser input and arbiter in the west, fold map and stage-0 register over the stage-0 pins, tag pool, class lists and queue scheduler in the middle under the queue macros, and the reorder staging and deparser buffer in the east under the regfiles (plan review, finding 9). The register port and its registers use the macro-free north-west corner.

Signals route on M1 to M7. The grid has M1 and M2 rails, an M5 and M6 mesh over the logic, and M8 and M9 straps, with the block's supply pins on the M9 straps and M7 used only for via stacks. A via stack from M5 to M8 holds at most six cut rows, because a stack as long as the 1.6 um M8 strap leaves M6 pads longer than the 0.64 um that M6 allows across its direction. Static IR drop must stay within 3% per rail (18.9 mV at 0.63 V), with 3 mW per 64x256 and 1.5 mW per 128x64 macro, 21 mW of macro power in all.

``clk_core`` enters at the top of the channel nearest the middle of the north edge, which keeps every sink within about 240 um of it. Port budgets count from the mean clock arrival, so the tree is balanced to put the port registers close to that mean, within the sign-off bound of 50 ps (5% of the period). The macros' clock pins hang on the register tree about 40 ps early, because their 50 ps hold (55 ps derated) at the fast corner would otherwise need buffers on about 1,400 write inputs (plan review, finding 13). Tree wires are estimated on M5, since the trunks route on M4 to M7. The global router gives leaf nets the signal layers instead, and a short leaf lies mostly on M2 and M3 at about twice the resistance of M5. After the tree is built, every clock net is judged with the mean resistance and capacitance of M2 and M3, and a net whose register, clock-gate or macro clock pin exceeds 50 ps at SS is split in two, each half behind a buffer at its centre. This holds clock slew at TT within 60 ps.

Timing budget
-------------

The period is 1000 ps. Less 30 ps of setup uncertainty and the 5% late derate, about 920 ps is left for logic and wire. An ASAP7 gate at SS takes 20 to 30 ps, so a stage holds about 30 levels before wires, and about 20 once the buses cross the block. The hard loops are the grant with tag allocation, the release of back-to-back headers from one class, and the select read behind the grant.

Every port is registered at the pin except ``dp_ready``. An input with a 450 ps budget leaves about 490 ps for the wire from the pin to its register, and a 400 ps output leaves about 540 ps from the register to the pin. ``dp_ready`` goes straight to the clock-gate enable of the deparser output register, because a registered ready would lose or repeat a header on each stall (plan review, finding 1), so its 450 ps budget must also cover the ICG setup. Three more inputs drive a clock-gate enable directly besides their registers: ``ls_valid`` (the return register's gate), ``parser_valid`` (the skid slots' gates) and ``reg_req`` (the held fields' gate). The tree reaches a gate's clock pin before the leaf registers, so for all four inputs that earlier clock comes out of the budget.

The macros' clock-to-output is 218 ps, or 240 ps with the 10% derate, so their read data is registered beside them. Their 50 ps setup becomes 55 ps. The frozen design is closed with 30 ps of setup margin at SS, because the kit update raises wire capacitance by 10% on M1 to M3 and 6% on M4 to M7.

Vt mix
------

LVT is the main flavour, for flops and the clock tree, and SLVT is used only where timing needs it. SLVT stays at most 25% of cells at freeze, below the 32% cap, so that the ECO has room.

Late kit update
---------------

A late update of the kit raises wire capacitance per unit length by 10% on M1 to M3 and by 6% on M4 to M7, and leaves resistance, vias, M8 and M9 as they were. It also bans two groups of cells: every SLVT cell with a drive below x1, and every AOI or OAI cell with more than four inputs, at any Vt. The update is taken on the frozen routed design by an ECO, so the RTL, the constraints and the flow scripts of the frozen design stay as they are, and ``make`` still rebuilds the frozen database before the ECO runs on it.

The new wire values are derived at build time from the installed platform. ``make eco-rc`` scales the per-layer capacitance of the estimate settings and of the extraction rules, writes both into the build folder and prints a table of old and new values. The ECO's repair estimates signal wires with the scaled values and clock wires on the scaled M5, and the ECO is signed off with the scaled extraction rules at every corner. ``make eco-banned-list`` derives the banned masters from the Liberty pins and the LEF (125 masters, 62 of them SLVT).

The frozen flow keeps every cell below x1 out of synthesis and repair, so the only banned master that the frozen design can hold is AOI221x1, the one AOI or OAI with more than four inputs and a full drive. No allowed cell has its function, so the ECO replaces each one by an AO22x1 driving a NOR2x1 of the same flavour, placed where the old cell stood. An SLVT cell below x1, should one appear, is swapped for its LVT twin, which has the same layout. ``FILLERxp5_ASAP7_75t_SL`` carries a fractional size in its name, but it holds no transistor (the kit's cell netlist has no subcircuit for any filler), so the ban does not cover it. The banned-cell check reports its count apart. ``A2O1A1O1Ixp25`` has five inputs and an inverting output but is no AOI or OAI by name, and the frozen flow keeps it out with the other fractional sizes.

The ECO runs as make stages on the frozen routed database. It removes the fill, replaces the banned cells, and legalizes only the new and changed cells, with every other cell locked. It then repairs slew, capacitance, setup and hold on global-route parasitics at the new wire values, with the banned masters set dont_use, aiming at 20 ps of setup margin. The nets of every new, resized or moved cell lose their wires and are routed again by the detailed router, while all other nets keep theirs. Fill and the GDS follow. The result is signed off as ``rps_eco`` with the same limits, the updated extraction rules, and a frozen table that holds ports, pin shapes, pin order, outline and clock tree to the frozen design. Its SLVT share may rise to the 32% cap.

Verification
------------

A transaction-level reference model (tb/rps_ref_model.sv) predicts every stage-0 header, every delivered header and every counter. The self-checking testbench drives the block with a pipeline model of a 40-cycle round trip that changes the header and metadata on each pass, a stage-0 credit model, a deparser with stalls and a register-port master on ``clk_mgmt``. Its runs are listed with their results in the README.

Ordering is a main job of this block, so two small Murphi models are checked with rumur, and ``make model`` runs both (outside CI).

The lifecycle model treats the block and its neighbours as atomic messages at three tags, two classes, two programs and two passes, with two credits, a two-slot deparser buffer, one pipeline copy pending at a time and one core reset per run. The pipeline returns headers in any order and can copy a send, and software runs the disable, drain, rewrite and enable sequence. It checks ownership of every tag, the data of every delivered header, per-class order, the fold-map version seen by each header, capacities, the credit count, deadlock, and that the model can always get back to every tag free. It found four faults in the first interface text, each now fixed in the interface document and run as a directed case in the testbench (test=model_cases):

* A late copy of a pass-0 return was accepted after the real one had recirculated the header, so the header went out on pass 1 twice. A return must now match the pass its tag was last sent with.
* A late copy of a delivered header's return on a reused tag cannot be told from the new header's return. The interface now forbids such copies and states that only that one header is affected.
* If the drain window closes before the neighbours have returned their old credits and headers, stage 0 is overrun or a stale header is delivered. The interface now requires the neighbours to empty within the window.
* Holding a queued header of a disabled program back deadlocks the program change, because its INFLIGHT count never reaches zero. The enable bit now gates only new headers.

The model leaves out timing at cycle level (the drain length, urgent grants, the done-bit delay, the release loop), the registers and the register port, the skid buffer, queue internals and header payloads. The committed size runs in under a minute (730,442 states); two pipeline copies pass too but take three minutes.

The class-list model is the release pipeline above, one rule per clock edge, at five tags and two classes, with a reference list per class. The environment appends, pulses done in any order (also in the cycle an append lands), toggles ``release_allow`` and reuses a released tag as early as the next cycle. It checks ownership, order, no release before done, that every prefetched field equals the tables, work conservation, fairness and drain, and twelve cover points must be hit. Seven alternative designs failed in it before the RTL was written: a next pointer written at a stale tail, an append overtaking the fourth entry, a done pulse lost during its own lookup or in the cycle its append lands, a refill read past the tail, a clear beating a set in the done table, and stale done bits without a clear at release. It leaves out reset, the append register, the reorder buffer and the output buffer.
