======================================
Clock trees and routing of every level
======================================

1 Partitions, runs R1 to R3
===========================

R1 took both partitions from placement through the clock tree, global and
detailed routing, fill and GDS for the first time. Both routed with no router
fault, but hold repair after the tree inserted 3,822 hold buffers in the
slice and 4,456 more at global routing, and the slice's utilization rose to
67.6%. Almost every padded endpoint was an SRAM input or a scan input.

The SRAM clock pins had been hung on the leaf net of the nearest register.
The wire from that leaf buffer to a pin at the far end of the macro's edge
was routed at 130 to 144 ps, so the SRAM was clocked late and every input
of it missed hold:

.. code-block:: text

    56.0  299.9 ^ clkbuf_leaf_27_core_clk/Y (BUFx24_ASAP7_75t_R)
   143.6  443.5 ^ u_array.g_way[0].g_word[1].u_sram.u_macro/clk (fakeram_256x128)

Each SRAM clock pin now gets a copy of that leaf buffer, placed beside the
pin and fed from the same branch. Of the remaining hold endpoints, 1,832 of
2,445 were scan inputs between flops under different leaf buffers, where the
skew and the 5% derates of two branches exceed ASAP7's clock-to-output. The
chains are now reordered by leaf after the tree. The tree was also built of
LVT buffers under a 25 ps skew bound, which took the slice's insertion delay
from 290 to 298 ps down to 192 to 213 ps.

In R2 the front end missed setup by 8.8 ps from its reset synchronizer,
an RVT flop with 92 ps from clock to output, to ``lk0_ready``. The
synchronizers were made LVT flops in the RTL (commit c45f747).

=====  ===========  =========  =========  ==============  ============
Run    Level        Setup SS   Hold FF    Hold buffers    Utilization
=====  ===========  =========  =========  ==============  ============
R1     fte_slice    +0.2       -3.4       8,278           67.6%
R1     fte_front    -8.8       +1.0       3,868           63.4%
R3     fte_slice    +5.2       +0.1       2,314           60.1%
R3     fte_front    +10.6      +4.6       1,600           60.0%
=====  ===========  =========  =========  ==============  ============

Slack is in ps, in the flow's own timing after routing, with extracted
parasitics. Utilization is the cell area without taps over the rows.

2 Top, runs R4 to R8
====================

R4 was the first global route of the top on the plan's floorplan, with 12 um
channels. It overflowed by 111,163 edges, on M2, M4 and M6:

.. code-block:: text

   [WARNING GRT-1285] 1534 nets must cross the edge of the area from (179.6, 0.0)
   to (372.8, 136.2) um, but at these settings the router counts 797 tracks
   across it, so the route can't finish.

Of the 1,534 nets that crossed into the east arm, 1,086 joined only cells of
the top. The placer had spread the crossbar into every channel, the result
queues of S1 and S3 among them into the channel between S1 and S2. A denser
placement (0.80) left 83,628 edges.

The changes of R5 were judged at global routing, one at a time, from the
congestion map and the nets that crossed each cut. They are listed in the
following table with the overflow that each left.

====================================================================  ==========
Change                                                                Overflow
====================================================================  ==========
First floorplan, 12 um channels                                       111,163
Placement density 0.80                                                83,628
Front end routes its signals to M5; the top uses M6 over it           35,587
No rows in the east arm (but for a 5 um strip at the south edge)      8,980
No strip: the crossbar crowded the southwest corner instead           33,184
Result ports' whole modules in their region under S1                  34,267
30 um channels beside the front end, result pins east                 20,715 to 30,433
Result ports in the channel between S1 and S2 (24 um)                 2,033
More tracks kept on the upper layers                                  901
====================================================================  ==========

Design repair at global routing then inserted 12,461 buffers, for wire
length and for crosstalk into the partitions' inputs, and overflowed again;
it is skipped at the top. The detailed route of that state ran 34 minutes
and left 40 faults, all within 25 um of the point where the channel between
S1 and S2 meets the channel south of the front end (x 183 to 204 um, y 115
to 125 um): shorts on M3, M5 and M7 and end-of-line spacing. The result
reads turn down there across the westward ports of S2.

R6, with 30 um channels beside the front end, left 46 faults at the same
place after 25 minutes. The routing ECO stage then tore out the 72 nets of
those faults and routed them again, and the count rose over three rounds to
152, 662 and 1,017. The stage now keeps the database with the fewest faults.

R7 widened the channel between S1 and S2 to 36 um. Global routing overflow
fell to 19 edges, and detailed routing finished with no fault in under two
minutes. Setup at SS missed by 235 ps on the result ports: the result pins
spread 100 um east under S2, where no cell may stand, and ``res0_ready``
reached the enables of the output flops through 16 buffers.

.. code-block:: text

   Startpoint: res0_ready (input port clocked by core_clk)
   Endpoint: u_res_port0.out_data[5]$_DFFE_PP_
   -169.3   slack (VIOLATED)

In R8 the result pins lie right below the channel and the result ports'
region keeps to its lowest 40 um. Every corner met.

=====  =========  ==========  ===========  ===========  ========  ====
Run    Channels   Overflow    Setup SS     Hold FF      Faults    Time
=====  =========  ==========  ===========  ===========  ========  ====
R4     12         111,163     n/m          n/m          n/m       --
R5     30/24      901         n/m          n/m          40        34 min
R6     30/24      1,109       n/m          n/m          46        25 min
R7     30/36      19          -235.5       -2.1         0         2 min
R8     30/36      19          +3.8         +5.5         0         2 min
=====  =========  ==========  ===========  ===========  ========  ====

Channels are those beside the front end and between S1 and S2, in um.
Slack is in ps, in the flow's own timing. The times are those of detailed
routing with 8 to 10 threads.

3 What was not run
==================

A flat timing of the whole hierarchy, the sign-off of the top and the
project's own checks on these layouts are recorded in ``runs/signoff.rst``.
