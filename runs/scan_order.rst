Scan order by clock gate
========================

The first stitching cut the die into 24 horizontal strips of equal flop count and walked each strip in short columns. Neighbouring flops there often sit under different clock gates, and after the tree those hops see the skew between two gated subtrees, up to 90 ps. In a clean build of commit cc5d708, hold repair after the tree then needed 8,304 buffers on a chain hop or port input and still ended at -26.1 ps at FF::

   tree slow: setup wns -181.1 ps, tns -1085 ps, hold wns -90.7 ps, tns -74963 ps
   [INFO RSZ-0032] Inserted 8304 hold buffers.
   repaired fast: setup wns 159.9 ps, tns 0 ps, hold wns -26.1 ps, tns -268 ps

We tried two orders in a second build folder of the same commit, with only ``flow/scripts/scan_stitch.tcl`` changed (it now also counts the hops between gates):

* Strips as before, cut into 20 um bins, with the flops of one gate together inside each bin. This left 2,284 hops between gates. The tree was not built on it.
* No strips. The flops of each gate follow each other, the gate groups go in the order of their centres along 40 um columns from the north-west corner, each group is walked in 10 um columns, and the 24 chains are cut from that one sequence. This left 239 hops between gates, and the chains still hold 590 or 591 flops.

The second order, committed as 5638964, went through repair, detailed placement and the tree::

   chain hops between clock gates: 239
   tree fast: setup wns 157.9 ps, tns 0 ps, hold wns -34.8 ps, tns -30522 ps
   [INFO RSZ-0032] Inserted 2566 hold buffers.
   repaired slow: setup wns 27.1 ps, tns 0 ps, hold wns 12.9 ps, tns 0 ps
   repaired fast: setup wns 160.2 ps, tns 0 ps, hold wns 4.1 ps, tns 0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Strips by location
     - Gate groups
   * - Hops between clock gates
     - not counted
     - 239
   * - Hold buffers after the tree
     - 8,304
     - 2,566
   * - Hold WNS at FF after repair (ps)
     - -26.1
     - +4.1
   * - Setup WNS at SS after repair (ps)
     - +9.1
     - +27.1
   * - HPWL after detailed placement (um)
     - 530,715
     - 578,915

The remaining hold buffers are mostly the port inputs against the mean clock arrival, as before the chains were stitched. The gate order costs 9% more wire length, because a chain now crosses the die between gate groups and a group's flops lie further apart than neighbours in a strip. The chains may start and end far from their scan pins, which the 100 MHz shift clock allows. The flow keeps the gate order.
