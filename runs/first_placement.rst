===================================
First placement of every level
===================================

1 Runs P1 and P2
================

Every level was synthesized at full size and placed on its designed
floorplan: the slice at 168.48 x 112.32 um with its eight way macros in one
row, the front end at 120.96 x 92.88 um with its owner-table macros upright
at its east end, and the L-shaped top at 372.82 x 489.24 um (bounding box)
with the five partitions placed from their placed views.

In P1 the partitions met the clock and the top missed it by 166.5 ps. Every
failing top path started at the top's one core reset synchronizer and ended
at the result or mailbox port registers, 490 um apart at the south and north
edges, or at the crossbar's queue counters:

.. code-block:: text

   Startpoint: u_core_rst_sync.u_stage2 (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint:   res0_valid (output port clocked by core_clk)
   slow   setup WNS  -166.5 ps  TNS  -1529.6 ps

The mailbox port and each result port were given a reset synchronizer of
their own beside their pins, and the crossbar's queues register the
synchronized reset locally. The same runs showed that the front end's
reorder buffers took their write port, and the slice its lock compare and
update enables, straight from partition ports, against the rule that
partition ports are registered at both ends. Those inputs now land in plain
flops, and a read bypass keeps the latency at 17 cycles.

The results before and after are given in the following table.

==========  ===================  ===================  ==================
Level       P1 WNS / TNS (ps)    P2 WNS / TNS (ps)    P2 fast hold (ps)
==========  ===================  ===================  ==================
fte_slice   +25.0 / 0            +32.6 / 0            +0.6
fte_front   -0.0 / -0.0          +16.0 / 0            +1.9
fte         -166.5 / -1529.6     +25.9 / 0            +15.2
==========  ===================  ===================  ==================

The early sign-off run (constraints, exceptions, unconstrained endpoints and
taps) passes at every level on the P2 layouts:

.. code-block:: text

   fte_slice  PASS lock, placement, sdc (22 of 22), constrained, exceptions   SIGNOFF PARTIAL
   fte_front  PASS lock, placement, sdc (22 of 22), constrained, exceptions   SIGNOFF PARTIAL
   fte        PASS lock, placement, sdc (23 of 23), constrained (19 of 19),
              exceptions (3 of 3)                                           SIGNOFF PARTIAL

2 Open and unchecked
====================

The top's floorplan check fails one item: the strip west of the front end is
59.5 um wide against the 12 um channel limit. At its 63% utilization target
the front end is 121 um wide, while the slices above and below it are 168 um
wide, and the front end must meet the notch at the inner corner, so the
strip is left over. It holds the crossbar. A front end widened to the
slices' width would fall to about 35% utilization. The item stands in the
pending list.

Clock trees, routing, extraction, IR drop, DRC and LVS were not run. Timing
uses placement parasitics and ideal clocks, and the SRAM and register-file
views are typical-only, so every figure here is an estimate.
