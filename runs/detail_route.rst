Detailed route: stopped by memory
=================================

Detailed routing of the flow's global-route database (62,050 nets, four
threads, ``-droute_end_iter 64``) finished its first pass in 42 minutes with
the usual count of first-pass markers, most of them on M2 and M3::

    [INFO DRT-0199]   Number of violations = 19111.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing       57      0    428      0   1046      0    545      0    158      0     79      0      7
    Short                0      1   1463     57    382     20    393     34    106     14    146      7      0
    eolKeepOut           0      0   4674      0    526      0    599      0    144      0      6      0     18
    [INFO DRT-0267] cpu time = 02:45:25, elapsed time = 00:42:01, memory = 24430.92 (MB), peak = 25369.89 (MB)
    Total wire length = 634846 um.

In the second pass a second detailed route of the same size started on the
machine, the two held 47 GB between them, and the kernel ended ours 17 minutes
into the pass, with 13,914 markers left at 30%::

    /bin/bash: line 1: 10455 Killed   openroad ... flow/scripts/detail_route.tcl
    make: *** [mk/backend.mk:34: detail-route] Error 1

No routed database, fill, GDS, views or sign-off run came out of this attempt,
and whether 64 passes converge is still open. One router of this block needs
about 26 GB at four threads, so only one can run at a time on a 48 GB machine.

+----------------------------+-----------------------------+
| Figure                     | At the stop                 |
+============================+=============================+
| Passes completed           | 1 of up to 64               |
+----------------------------+-----------------------------+
| Markers after pass 0       | 19,111                      |
+----------------------------+-----------------------------+
| Wire length after pass 0   | 634,846 um (M3 205,000 um)  |
+----------------------------+-----------------------------+
| Peak memory                | 25.4 GB, then killed        |
+----------------------------+-----------------------------+

Detailed route of the clean build: routed, then stopped at fill
---------------------------------------------------------------

A clean build of the same commit in a second build folder (chains stitched,
global route at +5.0 ps setup and +8.0 ps hold) was routed alone on the machine
at 14 threads. Its clock-tree and global-route stages ran at about 05:00 with
the scripts of that time; the stamps show that ``cts.tcl`` and
``global_route.tcl`` were edited afterwards, so a rerun from the clock tree is
needed to reproduce it from the committed scripts. The router converged::

    [INFO DRT-0199]   Number of violations = 20336.   (pass 0)
    [INFO DRT-0199]   Number of violations = 2480.    (pass 1)
    [INFO DRT-0199]   Number of violations = 1488.    (pass 2)
    [INFO DRT-0199]   Number of violations = 54.      (pass 3)
    [INFO DRT-0199]   Number of violations = 8.       (pass 4)
    [INFO DRT-0199]   Number of violations = 1.       (passes 5 and 6)
    [INFO DRT-0199]   Number of violations = 0.       (pass 7)
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 659970 um.
    [INFO DRT-0267] cpu time = 11:46:57, elapsed time = 01:10:03, memory = 31289.57 (MB), peak = 35798.79 (MB)

The fill step that follows in the same script then stopped the session before
any database was written::

    [ERROR DPL-0050] No fillers found for SLVTN.

The filler list named only the LVT fillers, and rows that hold SLVT cells need
the SLVT ones. The script now writes ``route.odb`` right after routing, so that
a later step cannot lose the routing, and fills with both flavours. The new
fill command was tried on the global-route database of the same build and
placed 539,069 fillers with a clean ``check_placement``. The route itself has
to be run again, and with it the GDS, the views and the sign-off run.

+----------------------------+-----------------------------+
| Figure                     | Clean build, 14 threads     |
+============================+=============================+
| Passes to zero markers     | 7                           |
+----------------------------+-----------------------------+
| Wire length                | 659,970 um (M3 205,001 um)  |
+----------------------------+-----------------------------+
| Elapsed time               | 70 min                      |
+----------------------------+-----------------------------+
| Peak memory                | 35.8 GB                     |
+----------------------------+-----------------------------+
| Database written           | none (fill error)           |
+----------------------------+-----------------------------+

First full pass: routed, filled and written
-------------------------------------------

The clean build of commit d16975c (``global_route.rst``) was routed alone on
the machine at 12 threads with the committed ``flow/scripts/detail_route.tcl``.
The router reached zero markers in its ninth pass, after 2 hours 15 minutes::

    pass   markers   elapsed
       0    21,989     15:02
       1     2,925     22:43
       2     1,741     18:24
       3       154     17:05
       4        80     16:29
       5        14     23:59
       6        10      4:18
       7        10      1:32
       8         0     15:02
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 706974 um.
    Total number of vias = 715450.
    [INFO DRT-0267] cpu time = 15:08:59, elapsed time = 02:14:41, memory = 30425.73 (MB), peak = 34847.34 (MB)
    [INFO DPL-0001] Placed 558491 filler instances.
    Design area 17989 um^2 51% utilization.

From pass 4 on the router worked on a few regions only and used about one
core (cpu time close to elapsed time), so the run took almost twice the 70
minutes of the earlier route at 14 threads, although it needed about the same
number of passes. Fill with the LVT and SLVT fillers went through, so the
DPL-0050 stop of the earlier attempt is fixed, and the final database and DEF
were written. The peak of 34.8 GB confirms that only one router of this block
fits on the 48 GB machine.

Where the late passes go
------------------------

The build from empty at a11520b (runs/signoff.rst, Build from empty at a11520b) routed the block with a marker report after every pass (``-drc_report_iter_step 1``). The route repeated the earlier builds' route exactly, with the same marker counts, 693,069 um of wire and 721,373 vias, so the reports do not change the result. It took 2 hours 34 minutes at 12 threads::

    pass   markers   elapsed   cpu       kind
       0    23,633     19:37   3:43:34
       1     2,911     30:27   5:29:35
       2     1,823     22:10   3:35:00
       3        60     14:22   1:55:57
       4        16     14:29   0:18:01   guides tiles
       5        13     12:19   0:12:21   guides tiles
       6        13     10:32   0:10:34   guides tiles
       7         0     29:54   5:15:58   stubborn tiles
    [INFO DRT-0267] cpu time = 20:41:04, elapsed time = 02:33:54, memory = 29029.38 (MB), peak = 33694.82 (MB)

Passes 4 to 6 each ran on about one core for 10 to 15 minutes. Of their 16, 13 and 13 markers, 13, 10 and 10 lie in one spot of the class lists, at about (72 to 74, 35 to 36) um, between ``_21877_`` and the gated clock nets of ``u_class_lists.g_next[44]``, ``[82]``, ``[94]`` and ``[123]``::

   Metal Spacing M3 73.0980 35.8510 net:_21877_ net:clknet_0_u_class_lists.g_next\[44\].next_clk
   Short M2 72.6970 35.7120 net:u_class_lists.g_next\[44\].next_clk net:net10019
   Metal Spacing M5 72.1200 35.6050 net:clknet_1_0__leaf_u_class_lists.g_next\[82\].next_clk net:clknet_0_u_class_lists.g_next\[44\].next_clk

The 14 x 12 um window around it (66 to 80 um by 30 to 42 um) holds 566 cells on the global-route database, among them 55 ``ICGx2`` clock gates of the class lists and 163 clock buffers (140 ``BUFx12f``, 15 ``BUFx12``, 8 ``BUFx16f``), and 513 nets of the block carry a non-default routing rule. The same spot held the largest share of markers from pass 1 on (394 of the 2,911 markers of pass 1 and 359 of the 1,823 of pass 2 in its 20 x 20 um square). So the late passes are one worker at a time on a cluster of gated clock trees, not the size of the die. Spreading those gates and their buffers, or taking the double-spacing rule off their short trees, would change the frozen block and its hand-off views, so it has not been tried.
