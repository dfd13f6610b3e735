Integration notes
=================

The recirculation pass scheduler is hardened flat as one level, ``rps``, on ASAP7 at 1.0 GHz at SS (0.63 V, 100 C), with ten SRAM macros inside. The chip places one instance at the head of each of its sixteen ingress pipelines, and the pipeline stages abut its south edge. These notes give what the chip needs to place, connect, time and test the block. What the block does at its ports and registers is specified in the interface document, and the specification derives its sizes and margins.

The frozen block ``rps`` is signed off: the whole sign-off run of release 1.2, built at commit 4cbd20a by one ``make signoff`` from an empty build folder (Mummichog-RPS overview, Targets), ended SIGNOFF PASS in both modes at SS, TT and FF, with +43.5 ps of setup at SS, above the 30 ps that the plan keeps for the late kit update. Everything below describes the frozen design as routed, except where the kit update (``rps_eco``) is named.

Hand-off views
--------------

Every view is built by ``make`` from a clean checkout, under ``build/flow``. The abstract LEF, the Liberty models and the two SDC files are also committed under ``handoff/rps``, and sign-off checks that they equal the ones just built. The SRAM macros come from the kit, and the views refer to ``fakeram7_64x256`` and ``fakeregfile_128x64`` by name.

.. list-table::
   :header-rows: 1

   * - View
     - File under build/flow
     - Target
   * - Routed database, DEF and netlist
     - ``rps.odb``, ``rps.def``, ``rps.v``
     - ``make flow-final``
   * - GDS, with a picture
     - ``final.gds``, ``final.png``, ``final_routed.png``
     - ``make flow-final``
   * - Abstract LEF
     - ``views/rps.lef``
     - ``make views``
   * - Liberty timing models
     - ``views/rps_SS.lib``, ``views/rps_TT.lib``, ``views/rps_FF.lib``
     - ``make views``
   * - SPEF
     - ``views/rps_SS.spef``, ``views/rps_TT.spef``, ``views/rps_FF.spef``
     - ``make views``
   * - SDC of each mode, resolved
     - ``views/rps_func.sdc``, ``views/rps_shift.sdc``
     - ``make views``
   * - Scan chain list
     - ``scan_chains.txt``
     - ``make scan-stitch``

The views are written from the routed database in one session per corner. The netlist and the LEF hold for every corner. The three SPEF files come from the kit's one set of extraction rules. The timing models are written from a copy of the functional SDC without any driving cell. The clock port's driving cell would otherwise count into every arc, and a data input's into its setup and hold values, where the chip adds its own driver again.

The SDC of each mode is written out from the project's constraints with every port budget resolved on the routed block. The budgets count from the mean clock arrival (see Port timing), and the resolved file names the register clock pin nearest that mean at SS as the ``-reference_pin`` of each delay, so it needs no procedure of the sign-off command. ``make check-handoff-sdc`` times each resolved file against its sources at SS and finds the same worst slack in every path group, the same checked endpoints and summed slack, and the same unconstrained ports and endpoints. At FF the register nearest the mean may be another one, so a chip that times the block at FF with these files can read a slack a few picoseconds off the block's own sign-off.

The LEF is an abstract in which every layer used inside the block is one obstruction over the whole outline. The block uses M1 to M9, so the chip routes nothing across it. The kit has no layout for the two SRAM macros, so they stay empty cells in the GDS, and no chip-level DRC or LVS can see inside them. The kit has no usable simulation model for them either, so a chip-level simulation of the block needs the project's models in ``tb/models``, together with the clock-gate model there.

Outline and pins
----------------

The outline is a 2:1 rectangle with the long side south. The floorplan stage derives it from the synthesized cell area at a 52% starting utilization, so it holds only while the RTL does.

========== ========================================= ======================================================
Figure     Value                                     Source
========== ========================================= ======================================================
Die        258.12 by 129.06 um, 33,313 um2               floorplan stage, 52.6% starting utilization
Core       253.80 by 124.74 um, 462 rows                 the same, 2.16 um in from every die edge
Macros     four of 33.25 by 46.8 um, six of 8.36 by  kit LEF
           33.6 um
========== ========================================= ======================================================

Every signal pin is 0.5 um deep at the die edge. The positions below are those that the pin stage gives on this outline. They move with the outline, but the order stays.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Place
   * - South
     - the four pipeline interfaces, 1,840 pins in the order below
     - M5, M7
     - x = 2.2 to 255.9 um, the whole core width
   * - North, west end
     - ``clk_mgmt``, ``rst_mgmt_n``, then the register port, 85 pins in all
     - M5, M7
     - x = 2.3 to 27.4 um
   * - North, middle
     - ``rst_core_n`` at x = 127.1 um and ``clk_core`` at x = 127.5 um
     - M5
     - top of the macro channel nearest the middle of the edge
   * - West
     - ``scan_en``, then ``scan_in[0]`` to ``scan_in[23]`` upward
     - M4
     - y = 4.7 to 124.4 um
   * - East
     - ``scan_out[0]`` to ``scan_out[23]`` upward
     - M4
     - y = 3.2 to 53.1 um, below the regfiles

The south order is fixed by the neighbours' pins. The interfaces run west to east, each field by field in the order listed, and each field from bit 0 upward. The pins are spread evenly over the core width (about 0.138 um apart), snapped to their tracks, and alternate between M5 and M7 starting with M5. Every interface has an even pin count, so each one starts on M5, and in every bus the even bits lie on M5 and the odd bits on M7.

.. list-table::
   :header-rows: 1
   :widths: 14 60 8 18

   * - Interface
     - Fields, west to east
     - Pins
     - x (um)
   * - Parser in
     - ``parser_hdr[383:0]``, ``parser_valid``, ``parser_ready``
     - 386
     - 2.2 to 55.3
   * - Stage-0 out
     - ``s0_hdr[383:0]``, ``s0_meta[111:0]``, ``s0_pass[1:0]``, ``s0_prog[2:0]``, ``s0_tag[6:0]``, ``s0_sel[47:0]``, ``s0_valid``, ``s0_credit``
     - 558
     - 55.5 to 132.3
   * - Last-stage return
     - ``ls_hdr[383:0]``, ``ls_meta[111:0]``, ``ls_pass[1:0]``, ``ls_prog[2:0]``, ``ls_tag[6:0]``, ``ls_recirc``, ``ls_valid``
     - 510
     - 132.4 to 202.6
   * - Deparser out
     - ``dp_hdr[383:0]``, ``dp_valid``, ``dp_ready``
     - 386
     - 202.8 to 255.9

On the north edge the register port follows the same rule, in the order ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``.

Supplies and IR drop
--------------------

The block has one supply, ``VDD``, and one ground, ``VSS``, at 0.63 V at SS. Their pins are the M9 straps, which run north to south, 1.6 um wide, with a ``VDD`` and ``VSS`` pair every 10.8 um. M8 straps run east to west below them at the same pitch and carry no pins. The chip connects to the block on M9 only.

Static IR drop stays within 3% per rail (18.9 mV), from the M9 pins to every cell, with 3 mW for each 64x256 and 1.5 mW for each 128x64 macro. That budget takes the supply at the pins as ideal. The chip grid's own drop down to the pins adds to the block's, so the chip must keep its share to what its total budget leaves after the block's 3%. The sign-off drop of the routed block is 1.45% on ``VDD`` (10.1 mV) and 1.43% on ``VSS`` (10.0 mV), and its power on the testbench's workload at TT is 83.52 mW (runs/signoff.rst, Build in one run at 4cbd20a).

Clocks
------

The two clocks are asynchronous to each other. The register port is the only crossing, and it is synchronized inside the block, so the chip needs no relation between them.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Setup, hold uncertainty
     - Insertion delay to the mean port register, SS, TT and FF
   * - ``clk_core``
     - north edge, middle
     - 1.0 ns
     - 30 ps, 8 ps
     - 365.0 ps at SS, 274.2 ps at TT and 223.4 ps at FF, routed and extracted (runs/signoff.rst)
   * - ``clk_mgmt``
     - north edge, west end
     - 8.0 ns
     - 240 ps, 8 ps
     - 109.3 ps at SS, 81.0 ps at TT and 64.7 ps at FF

Port budgets count from the mean clock arrival at the block's registers, not from the clock pin. The chip must therefore allow for the insertion delay when it balances its tree, so that the neighbours' registers see their clock at the same time as that mean. The sign-off bound on the spread of the registers at the ports around that mean is 50 ps, 5% of the period. On the routed block the farthest, the scan-chain head ``u_class_lists.done_table[47]``, lies 43.5 ps from it at SS, 41.3 ps at TT and 41.6 ps at FF, after the routed repair has made its two clock buffers SLVT. The macro clock pins hang on the register tree about 40 ps early, which gives the macros' write inputs their hold margin at FF and needs nothing from the chip.

Port timing
-----------

The table gives the budgets that the block was closed with, from the functional SDC and the specification's limits. A maximum is the part of the period that the outside path takes, counted from the mean clock arrival. For example, ``parser_hdr`` must be stable at the pin 450 ps after that arrival, and the block drives ``s0_hdr`` early enough to leave 400 ps of the period to the outside. Every minimum is 0, so an input may change from the mean arrival on, and an output holds until then. Every input was driven by a ``BUFx4_ASAP7_75t_L``.

.. list-table::
   :header-rows: 1
   :widths: 50 14 10 14 12

   * - Ports
     - Clock
     - Direction
     - Maximum
     - Load
   * - ``parser_hdr``, ``parser_valid``
     - ``clk_core``
     - in
     - 450 ps
     -
   * - ``parser_ready``
     - ``clk_core``
     - out
     - 450 ps
     - 4 fF
   * - ``s0_hdr``, ``s0_meta``, ``s0_pass``, ``s0_prog``, ``s0_tag``, ``s0_sel``, ``s0_valid``
     - ``clk_core``
     - out
     - 400 ps
     - 4 fF
   * - ``s0_credit``
     - ``clk_core``
     - in
     - 400 ps
     -
   * - ``ls_hdr``, ``ls_meta``, ``ls_pass``, ``ls_prog``, ``ls_tag``, ``ls_recirc``, ``ls_valid``
     - ``clk_core``
     - in
     - 500 ps
     -
   * - ``dp_hdr``, ``dp_valid``
     - ``clk_core``
     - out
     - 450 ps
     - 4 fF
   * - ``dp_ready``
     - ``clk_core``
     - in
     - 450 ps
     -
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``clk_mgmt``
     - in
     - 3.2 ns
     -
   * - ``reg_ack``, ``reg_rdata``
     - ``clk_mgmt``
     - out
     - 3.2 ns
     - 10 fF
   * - ``scan_en``, ``scan_in``
     - ``clk_core``
     - in
     - 400 ps
     -
   * - ``scan_out``
     - ``clk_core``
     - out
     - 400 ps
     - 10 fF

Every port is registered at the pin except ``dp_ready``. It goes straight to the clock-gate enable of the deparser output register, so that a stall takes effect in the cycle it is seen. Three more inputs drive a clock-gate enable directly besides their registers: ``ls_valid`` (the return register's gate), ``parser_valid`` (the skid slots' gates) and ``reg_req`` (the held fields' gate). A gate is checked at its own clock pin, which the tree reaches before the leaf registers, so for all four inputs that earlier clock comes out of the input's budget. In scan shift every pin has 4.0 ns either way against the 100 MHz test clock, with 10 fF on every output.

The reset pins have no budget. Each is asynchronous, and inside the block its wire to the first synchronizer stage is bounded to 1 ns.

Resets
------

Each clock domain has its own active-low reset, asynchronous at the pin. Two flops synchronize it into its domain. The mgmt reset acts two to three edges after the pin falls and ends two to three edges after it rises. The core reset is registered once more beside each unit, so it acts three to four edges after the pin falls and ends three to four edges after it rises. Both clocks must run during either reset, since every flop except the synchronizers takes the reset synchronously.

.. list-table::
   :header-rows: 1

   * - Pin
     - Domain
     - Effect
   * - ``rst_core_n``
     - ``clk_core``
     - Clears all traffic state and returns every register to its reset value. The drain window follows.
   * - ``rst_mgmt_n``
     - ``clk_mgmt``
     - Resets the mgmt side of the register port and clears its kept write. Traffic and registers are unchanged.

While the core is in reset ``parser_ready``, ``s0_valid`` and ``dp_valid`` are low, returns and credits are ignored, and a register access waits. A register write whose acknowledge was still crossing to ``clk_mgmt`` when the core reset came is performed again at the end of the register port's 32-cycle wait, so it is in effect after the reset (Interface, Resets). After the reset ends the block admits nothing for ``DRAIN_CYCLES`` (256) ``clk_core`` cycles. In that window it drops every return and ignores every credit, and it may take headers from the parser into its skid buffer. Stage 0 and the pipeline must return every header and credit that they held at the reset, copies included, within the window. A later credit is counted as a new one and can overrun stage 0, and a later header can be taken for the return of a new header with the same tag. Neighbours that are reset with the block and come out of reset empty meet this rule. At the end of the window the block starts with ``S0_CREDITS`` credits.

The register port serves accesses in the window, but after a core reset its core side waits 32 ``clk_core`` cycles before the next access. After a mgmt reset ``reg_ack`` stays low for four more ``clk_mgmt`` cycles. The interface document (Resets) gives what happens to an access that a reset interrupts.

Modes and scan
--------------

The block has two modes, ``func`` and ``shift``, each with its own SDC. In ``func``, ``scan_en`` must be held at 0 and both clocks run at their own rates. In ``shift``, ``scan_en`` is 1 and both clock pins must carry the one 100 MHz test clock with a common phase, because one chain passes from ``clk_mgmt`` flops into ``clk_core`` flops. No separate capture mode is constrained.

============ ===== ==========================================================================================
Port         Width Use
============ ===== ==========================================================================================
``scan_en``  1     Shift enable. It also opens every clock gate through the ICG's ``SE`` pin.
``scan_in``  24    Chain inputs, one per chain
``scan_out`` 24    Chain outputs, each ANDed with ``scan_en`` inside, so they read 0 in functional mode
============ ===== ==========================================================================================

Every flop is on one of the 24 chains, which are balanced so that the longest is at most 10% longer than the shortest. The few ``clk_mgmt`` flops head one chain, behind a ``DLLx1_ASAP7_75t_L`` lockup latch (``scan_lockup``), and the rest of that chain is on ``clk_core``. The chain list from ``make scan-stitch`` gives every chain in shift order, with the position, instance, cell and clock of each element, the lockup latch included.

Parameters and pipeline limits
------------------------------

Three RTL parameters must agree with the rest of the pipeline. They are set at the top of the RTL, so a new value needs a new hardening run.

.. list-table::
   :header-rows: 1
   :widths: 16 8 76

   * - Parameter
     - Value
     - Rule
   * - ``S0_CREDITS``
     - 16
     - Must equal stage 0's input buffer, in headers. It can be at most 31, because the credit count and its STATUS field are five bits wide.
   * - ``DRAIN_CYCLES``
     - 256
     - Must be longer than the round trip plus stage 0's buffer. With 16 entries in stage 0, the round trip must stay below 240 cycles.
   * - ``NUM_CLASSES``
     - 16
     - Ordering classes, 16 to 64. Headers of one class leave in order, and the order between classes is free. A chip-level model that predicts the delivery order must use the same value and the class hash of the interface document.

The block admits one header per cycle while the round trip, from ``s0_valid`` to the matching ``ls_valid``, is at most about 115 cycles. Beyond that the 128 tags run out first and the admission rate falls. For a header that returns to an empty queue, the pipeline's pass budget allows 7 cycles from the edge that samples ``ls_valid`` to the edge that launches ``s0_valid``. The block takes at most 4 of them, which leaves 3 cycles for register stages between the last stage and the block.

The stage-0 credit loop is about six cycles with direct wires. A register stage on the ``s0_`` outputs or on ``s0_credit`` lengthens it by one cycle, and full rate holds while the loop stays within ``S0_CREDITS`` cycles.

Kit update
----------

The late kit update, ``rps_eco``, is the frozen block with every banned cell replaced and the timing repaired at the new wire capacitance (10% more on M1 to M3 and 6% more on M4 to M7). Its outline, pins, supplies and abstract LEF are those of ``rps``: ``handoff/rps_eco/rps.lef`` equals ``handoff/rps/rps.lef`` byte for byte. Its Liberty models and its two resolved SDC files differ, because the clock arrivals and the register nearest the mean moved with the new capacitance. ``make eco-final`` builds its views under ``build/eco`` as those of ``rps`` are built under ``build/flow``: ``rps.odb``, ``rps.def``, ``rps.v`` and ``final.gds``, and under ``views`` the Liberty models and SPEF at SS, TT and FF and the SDC of each mode. Its SPEF comes from the extraction rules derived at the new capacitance (``build/eco/rcx_patterns.rules``). The LEF, the Liberty models and the SDC files are committed under ``handoff/rps_eco``, and its sign-off compares them with the ones just built.

The figures below come from the sign-off runs of ``rps_eco`` and of ``rps`` in the build of release 1.2 at commit 4cbd20a (runs/eco.rst, Kit update in the build in one run at 4cbd20a).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rps``
     - ``rps_eco``
   * - ``clk_core`` insertion delay to the mean port register, SS, TT, FF
     - 365.0, 274.2, 223.4 ps
     - 370.4, 278.1, 226.5 ps
   * - ``clk_mgmt`` insertion delay to the mean port register, SS, TT, FF
     - 109.3, 81.0, 64.7 ps
     - 109.9, 81.4, 65.1 ps
   * - Farthest ``clk_core`` port register from the mean, SS, TT, FF
     - 43.5, 41.3, 41.6 ps
     - 44.3, 42.3, 42.7 ps
   * - Worst setup slack, SS, TT, FF (``func``)
     - +43.5, +189.2, +258.1 ps
     - +24.3, +182.6, +253.8 ps
   * - Worst hold slack, SS, TT, FF
     - +23.2, +11.5, +1.2 ps
     - +25.7, +14.7, +7.0 ps
   * - Static IR drop, ``VDD`` and ``VSS``
     - 1.45%, 1.43%
     - 1.45%, 1.43%
   * - Power at TT on the workload
     - 83.52 mW
     - 83.84 mW

A chip that takes ``rps_eco`` must balance its tree to the ``rps_eco`` insertion delays above, which are 5.4 ps longer than the frozen block's at SS for ``clk_core``, and use the resolved SDC files under ``handoff/rps_eco``. The port budgets themselves are unchanged.

Estimates and open figures
--------------------------

The SRAM macros have typical-only Liberty views, which sign-off derates by 10% at every corner. Every timing figure that depends on them is an estimate, and so is every arc of the block's timing models that passes through a macro. The IR drop takes the fixed macro powers given above rather than measured ones. The late kit update (``rps_eco``) is signed off on the same build, with its changed nets routed in the real database: its sign-off passed with setup +24.3 ps at SS, hold +7.0 ps at FF, no routing marker, IR drop 1.45% and 83.84 mW at TT, all at the updated capacitance, and its views under ``handoff/rps_eco`` are those of that build (Kit update above). The hold margins at FF, +1.2 ps for ``rps`` and +7.0 ps for ``rps_eco``, are the block's own. A chip that times the block flat, with its netlist and SPEF, may read a few picoseconds less, so it should not count on more than these margins. Open items are listed in the overview (Status).
