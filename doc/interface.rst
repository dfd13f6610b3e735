Interface
=========

This document specifies what the recirculation pass scheduler (RPS) shows at its ports and registers. A testbench written from it alone must be able to check every header, every counter and every register. Cycle numbers count rising edges of ``clk_core`` unless a register-port rule says otherwise. "Sampled at edge n" means the value present just before edge n.

Parameters
----------

============== ======= ===================================================================
Parameter      Value   Meaning
============== ======= ===================================================================
NUM_CLASSES    16      Ordering classes. Legal 16 to 64, set from the first synthesis.
S0_CREDITS     16      Stage-0 credits after reset. Must equal stage 0's input buffer, at most 31.
DRAIN_CYCLES   256     Cycles after a core reset in which nothing is admitted.
============== ======= ===================================================================

The block holds 128 tags, so at most 128 headers are in flight between admission and delivery. A program has 1 to 4 passes.

Ports
-----

All ports are on ``clk_core`` except the register port, which is on ``clk_mgmt``. The wide buses sit on the south edge from west to east in the order of this table, each bus in field order and bit order from bit 0.

=============== ====== ===== ==========================================================
Port            Dir    Bits  Use
=============== ====== ===== ==========================================================
clk_core        in     1     Header clock, 1.0 GHz
rst_core_n      in     1     Core reset, active low, asynchronous at the pin
clk_mgmt        in     1     Register port clock, 125 MHz, asynchronous to clk_core
rst_mgmt_n      in     1     Register port reset, active low, asynchronous at the pin
parser_hdr      in     384   New header from the parser
parser_valid    in     1     parser_hdr is valid
parser_ready    out    1     The block takes a header this cycle if parser_valid is high
s0_hdr          out    384   Header to stage 0
s0_meta         out    112   Carried state
s0_pass         out    2     Pass number, 0 for a new header
s0_prog         out    3     Program
s0_tag          out    7     In-flight tag
s0_sel          out    48    Table-set select of this program and pass
s0_valid        out    1     One header is sent this cycle
s0_credit       in     1     Stage 0 returns one credit
ls_hdr          in     384   Header back from the last stage
ls_meta         in     112   Carried state after the pass
ls_pass         in     2     Pass just finished
ls_prog         in     3     Program
ls_tag          in     7     Tag
ls_recirc       in     1     The program asks for another pass
ls_valid        in     1     One header returns this cycle
dp_hdr          out    384   Finished header to the deparser
dp_valid        out    1     dp_hdr is valid
dp_ready        in     1     The deparser takes dp_hdr this cycle if dp_valid is high
reg_req         in     1     Register request, held until reg_ack
reg_we          in     1     1 for a write
reg_addr        in     16    Byte address
reg_wdata       in     32    Write data
reg_ack         out    1     One-cycle acknowledge
reg_rdata       out    32    Read data, valid with reg_ack
scan_en         in     1     Scan shift enable, 0 in functional mode
scan_in         in     24    Scan chain inputs
scan_out        out    24    Scan chain outputs, 0 while scan_en is 0
=============== ====== ===== ==========================================================

Header fields
-------------

The block reads two fields of a new header and passes every bit through unchanged.

=================== ============================================
Bits of parser_hdr  Field
=================== ============================================
2:0                 Program (0 to 7)
135:32              Flow key, 104 bits
=================== ============================================

The ordering class of a header is computed from its flow key. The key is cut into six 16-bit pieces (bits 47:32, 63:48 and so on up to 127:112) and one 8-bit piece (bits 135:128, zero-extended). The XOR of the seven pieces is the 16-bit hash ``h``, and the class is ``(h * NUM_CLASSES) >> 16``. For example, at 16 classes the class is ``h[15:12]``.

Parser in
---------

A header is taken at every edge at which ``parser_valid`` and ``parser_ready`` are both high. ``parser_ready`` comes from a register and does not depend on ``parser_valid`` in the same cycle. It is low during a core reset and in the first cycle after it ends. The parser may change ``parser_hdr`` or drop ``parser_valid`` at any time when ready is low. The block holds up to three parser headers (two in the skid buffer and one waiting for a grant). A header taken at edge n is granted at edge n+2 at the earliest.

A parser header is admitted when it wins arbitration and all of the following hold: its program is enabled, a tag is free, a stage-0 credit is available, and the drain window is over. A header whose program is disabled waits at the head and blocks every header behind it. It is admitted once its program is enabled again. The enable bit gates only new headers from the parser: a header of a disabled program that is already in flight keeps recirculating and is delivered, so that INFLIGHT can reach zero.

Stage-0 out
-----------

Each admitted or recirculated header is sent as one cycle of ``s0_valid``. There is no ready: stage 0 is flow-controlled by credits. The block starts with S0_CREDITS credits at the end of the drain window. Each header sent uses one, and each cycle of ``s0_credit`` high returns one. The count never exceeds S0_CREDITS; a credit that would raise it past S0_CREDITS is discarded and counted in CREDIT_OVERFLOW. A header is granted in a cycle only if at least one credit is left at the start of that cycle. A credit sampled on ``s0_credit`` at edge n can be used by a grant at edge n+2.

========== ====================================== ===========================================
Field      New header (pass 0)                    Recirculated header
========== ====================================== ===========================================
s0_hdr     parser_hdr as received                 ls_hdr of its last return
s0_meta    zero                                   ls_meta of its last return
s0_pass    0                                      ls_pass of its last return, plus 1
s0_prog    parser_hdr[2:0]                        ls_prog of its last return
s0_tag     tag allocated at admission             its tag
s0_sel     fold-map entry (program, 0)            fold-map entry (program, new pass)
========== ====================================== ===========================================

The select is read from the fold map in the cycle of the grant, which is the cycle before ``s0_valid``. A fold-map commit written at the same edge as the grant is not seen by that header. Every other output of stage 0 holds its last value while ``s0_valid`` is low. They are undefined from power-up or a core reset until the next header is sent.

Tags are allocated from a free pool. Which free tag is given is free to the design, and the testbench must not predict it. A tag stays in use from admission until the deparser takes its header.

Last-stage return
-----------------

A return is sampled at every edge at which ``ls_valid`` is high. There is no backpressure, so every return is accepted or dropped. Each tag has an outstanding bit, set when the block sends a header with that tag on stage 0 and cleared when its return is accepted. A return is accepted only when its tag is outstanding, ``ls_prog`` equals the program recorded for the tag at admission, and ``ls_pass`` equals the pass with which the tag was last sent. Every other return is dropped and counted in RETURN_DROPPED. That covers a free tag, a second return of one pass, a late copy of an earlier pass, a return of a header sent before a core reset, a wrong program, and every return in the drain window.

The block has no way to tell a late copy of a delivered header's return from the return of a new header that has reused its tag with the same program and pass. The pipeline must never return such a copy. If it does, only that one header is affected: it is delivered with the copy's data and its own return is dropped.

At admission the block records the pass count that the program has at that moment (its PROG_CTRL passes field). An accepted return recirculates if ``ls_recirc`` is 1 and ``ls_pass + 1`` is below the recorded pass count. Otherwise the header is finished. A finished header with ``ls_recirc`` at 1 is counted in PASS_OVERRUN. A header that finishes with ``ls_recirc`` at 0 before it has used all its passes is not an error.

A recirculated header waits in the recirculation queue, in the order of its return, and then competes for stage 0. A finished header is written to the reorder buffer and waits for release.

Arbitration
-----------

Two sources compete for stage 0 in each cycle: the parser head and the queue head. The arbiter is a deficit-weighted round robin with one quantum per source (QUANTUM register, 0 counts as 1). The arbiter holds a turn (parser after reset) and a remaining count (the parser quantum after reset).

* When both sources are eligible, the source whose turn it is wins. The remaining count drops by one. When it reaches zero, the turn passes to the other source and the remaining count is loaded with that source's quantum.
* When only one source is eligible, it wins, and the turn and count are unchanged.
* With quanta P and Q and both sources eligible in every cycle, the parser wins P of every P + Q cycles.
* A QUANTUM write takes effect when the turn next passes. During a core reset and the drain window the remaining count follows the parser quantum, so a write in the window applies to the first grants.

A header that enters the queue while the queue holds nothing else is marked urgent. Exactly, a header whose return is sampled at edge n is urgent when every other queued header has been sent at edge n+1 or earlier. In its first cycle at the queue head an urgent header competes under the rules above. If it is not granted, it is forced from the next cycle on: it wins whenever it is eligible, whatever the turn, and a forced grant leaves the turn and the count unchanged. So an urgent header loses at most one arbitration, and the quanta still decide whenever the queue holds more than one header. With a stage-0 credit available and no fold-map commit pending, a header that returns to an empty queue is sent on stage 0 at most 4 cycles after the edge that sampled its return, counting from that edge (cycle 0) to the edge after which ``s0_valid`` is high.

The queue is eligible only while its head holds a header. A header that joins a non-empty queue reaches the head behind rows that leave the single-port macros two headers at a time, and a lone header can wait in the pairing slot for a partner. The head can therefore be empty while the queue holds headers. After a queue grant at edge g this lasts at most two cycles, so the next queued header is at the head from edge g+2 and can be granted at edge g+3. A header whose return is sampled at edge n and that joins a non-empty queue can be granted at edge n+3 at the earliest.

Deparser out
------------

Finished headers leave in per-class order. Each class keeps the order in which its headers were admitted from the parser, and a header is delivered only after every older header of its class has been delivered. The order between classes is free. A header is taken at every edge at which ``dp_valid`` and ``dp_ready`` are both high. ``dp_ready`` may change in any cycle, and ``dp_valid`` does not wait for ``dp_ready``. ``dp_hdr`` and ``dp_valid`` hold while ``dp_valid`` is high and ``dp_ready`` is low, and ``dp_hdr`` holds its last value while ``dp_valid`` is low. It is undefined from power-up or a core reset until the next header is delivered. While ``dp_ready`` stays high and released headers are waiting, one header is delivered per cycle, also when all of them belong to one class.

When the deparser takes a header its tag returns to the free pool, and the in-flight count of its program drops by one. For a take at edge n, DELIVERED and INFLIGHT change at edge n+1. If no other tag is free, the freed tag is granted again at edge n+3 at the earliest. Which tag is given stays free to the design. A finished header whose older class members have all been delivered is on ``dp_valid`` at most 8 cycles after its return was sampled, while ``dp_ready`` is high and the buffer is empty. Counted from the edge that samples the return (cycle 0) to the edge after which ``dp_valid`` is high, the design takes exactly 7 cycles for a lone header.

Register port
-------------

The register port is a four-phase handshake on ``clk_mgmt``. The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and holds them until it sees ``reg_ack`` high. ``reg_ack`` is high for exactly one ``clk_mgmt`` cycle, and for a read ``reg_rdata`` carries the data in that cycle. The requester must drop ``reg_req`` in the cycle after ``reg_ack`` and keep it low for at least one cycle before the next request. ``reg_rdata`` holds its value between acknowledges. After a write it is zero, and after a mgmt reset it is zero. From the fall of ``rst_mgmt_n`` until the mgmt reset has acted it is undefined.

An access takes about 4 ``clk_mgmt`` cycles. The access is performed in the ``clk_core`` domain in one cycle, so a register read sees the core state at one edge and a write takes effect at one edge. The counts lag the port events by the edges given under Register map. Accesses are performed in the order they are acknowledged.

Addresses are byte addresses, and bits 1:0 are ignored. A read of an unmapped address returns zero, and a write to it or to a read-only register is ignored and acknowledged.

Register map
------------

=========== =============== ====== ========== =============================================================================
Address     Name            Access Reset      Fields
=========== =============== ====== ========== =============================================================================
0x0000      STATUS          RO     see fields [0] drain window active, [15:8] free tags (0 to 128, lags as below), [20:16] stage-0 credits
0x0004      QUANTUM         RW     0x00000101 [7:0] parser quantum, [15:8] queue quantum
0x0010 + 4p PROG_CTRL       RW     0x00000001 [0] enable, [5:4] pass count minus one. p is the program, 0 to 7
0x0040 + 4p INFLIGHT        RO     0          [7:0] headers of program p admitted and not yet taken by the deparser
0x0080      ADMITTED        RO     0          New headers admitted from the parser
0x0084      RECIRCULATED    RO     0          Headers sent again from the queue
0x0088      DELIVERED       RO     0          Headers taken by the deparser
0x008C      RETURN_DROPPED  RO     0          Returns dropped
0x0090      PASS_OVERRUN    RO     0          Finished returns with ls_recirc set
0x0094      CREDIT_OVERFLOW RO     0          Credits beyond S0_CREDITS
0x0100 + 8e SEL_LO          RW     0          Fold-map entry e, select bits 31:0
0x0104 + 8e SEL_HI          RW     0          Fold-map entry e, select bits 47:32 in [15:0]
=========== =============== ====== ========== =============================================================================

Fold-map entry ``e`` is program ``e / 4``, pass ``e % 4``, so entry 0 is program 0 pass 0 and entry 31 is program 7 pass 3. Reserved bits read zero and ignore writes. After reset STATUS reads 0x00008001 during the drain window (128 free tags, no credits) and 0x00108000 after it.

The six counters are 32 bits wide, wrap at 2^32 and are cleared only by a core reset. A write to them is ignored. A read returns the value at the start of the cycle in which the read is performed, so an event in that same cycle shows in the next read.

The counts change at these edges. ADMITTED, RECIRCULATED and INFLIGHT (up) change at the edge after which ``s0_valid`` is high for the header. RETURN_DROPPED and PASS_OVERRUN change one edge after the edge that sampled the return, DELIVERED and INFLIGHT (down) one edge after the take, and CREDIT_OVERFLOW two edges after the edge that sampled the credit. In STATUS the credit count falls at the grant edge and rises one edge after the credit is sampled. The free-tag count falls one edge after the grant and rises two edges after the take, because both pulses are registered before the count. In steady traffic STATUS therefore shows fewer free tags than the headers in flight leave (for example 79 with 48 tags in use, at one header a cycle and a 40-cycle round trip), and INFLIGHT counts a taken header for one more cycle.

A write to SEL_LO stores the word in a write staging register and leaves the fold map unchanged. A write to SEL_HI commits all 48 bits of entry ``e`` at one edge: bits 47:32 from the write and bits 31:0 from the staging register. The staging register is shared by all entries, is kept after a commit and is cleared only by a core reset, so software writes the SEL_LO and SEL_HI of one entry in that order with no other SEL_LO write between them. Reads of SEL_LO and SEL_HI return the committed entry, not the staging register.

Changing a program
------------------

Each pass of a header reads its select at its own grant, so a program is changed only while it has no header in flight. Software clears the enable bit, waits until INFLIGHT of that program reads zero, writes the fold-map entries and the pass count, and sets the enable bit again. A header of that program which is waiting at the parser head while its program is disabled has not been admitted, holds no tag and is not counted in INFLIGHT. When it is admitted later it takes the new pass count and, on every pass, the new selects.

Resets
------

Each reset pin is synchronized into its own domain in two flops. The mgmt reset acts two to three ``clk_mgmt`` edges after its pin falls and ends two to three edges after it rises. The core reset is registered once more beside each unit, so it acts three to four ``clk_core`` edges after its pin falls and ends three to four edges after it rises. Both clocks must run during reset.

A core reset, alone or with a mgmt reset, clears all traffic state: every tag is free and not outstanding, the queue, reorder buffer and deparser buffer are empty, and all registers return to their reset values. While the core is in reset ``parser_ready``, ``s0_valid`` and ``dp_valid`` are low, returns and credits are ignored, and a register access waits. After the core reset ends the drain window lasts DRAIN_CYCLES cycles. In the window the block admits nothing, drops every return (counted in RETURN_DROPPED) and ignores every credit (not counted). Headers sent before the reset are never delivered, and headers taken from the parser but not yet admitted are discarded. Stage 0 and the pipeline must return every header and credit that they hold at the reset, copies included, within the window. A credit that comes later is counted as a new one and can overrun stage 0, and a late header can be taken for the return of a new header with the same tag. ``parser_ready`` may be high in the window, so the skid buffer can fill. At the end of the window the credit count is S0_CREDITS. The register port serves accesses in the window.

A mgmt reset alone leaves traffic and every register unchanged, apart from a kept write (below). While it is asserted and for four ``clk_mgmt`` cycles after it ends, ``reg_ack`` is low and no new access starts. A request that is held high through the end of the reset is performed afterwards as a new access. An access that was in flight when the mgmt reset came is either performed completely in the core domain or not at all, and is not acknowledged. A fold-map commit or any other write is never partly performed.

After a core reset ends, the core side of the register port waits 32 ``clk_core`` cycles before it performs a new access. An access that the core had not performed when the reset came is performed after the reset ends, on the reset register values. An access that the core had performed just before the reset, whose acknowledge was still crossing to ``clk_mgmt``, ends in one of two ways: the requester sees the acknowledge with the result from before the reset (its read data is the value read then), or the acknowledge is lost and the access is performed again after the reset ends, on the reset values. Either way the requester sees exactly one acknowledge, and a write is in effect after the reset. To this end the core side keeps each write that it performs until it sees the request drop after its acknowledge, and a kept write is performed again at the end of the 32-cycle wait, before any new access. A mgmt reset whose pin falls before that wait has ended can clear the kept write, and the write is then not in effect after the reset. Like an access performed after the reset, it acts on the reset values, so a SEL_HI commit then takes bits 31:0 from the cleared staging register.

Requests that meet
------------------

============================================================= ===========================================================================
Case                                                          Outcome
============================================================= ===========================================================================
Fold-map commit at the edge of a grant that uses the entry     The header uses the old entry. A grant one cycle later uses the new one.
PROG_CTRL write at the edge of a grant of that program        The header uses the old enable and pass count.
Counter read in the cycle it increments                       The read returns the value before the increment.
INFLIGHT read as a header is admitted or delivered            The read returns the value before the change.
Return and release of one tag                                 Cannot meet. A tag is released only after its return was accepted and its outstanding bit cleared, so a later return with that tag is dropped.
Return sampled at the edge that sends a header with its tag   The return is accepted as that header's return. Returns are checked against the outstanding bits as they stand after the sampling edge.
Append to a class and release from it in one cycle            Both take effect. The appended header is younger and is released later.
Credit return and grant in one cycle                          Both take effect, and the count can stay unchanged.
Parser head and queue head both eligible                      Decided by the arbitration rules above.
Core reset during a register access                           See Resets: completed before, or performed after.
Mgmt reset with an access in flight                           Performed completely or not at all, and not acknowledged.
Second SEL_LO write before SEL_HI                             The later SEL_LO value is committed.
============================================================= ===========================================================================
