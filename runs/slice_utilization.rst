=========================================
Hold buffers and utilization of the slice
=========================================

1 Figures before the change
===========================

The slice was built with the flow settings of commit 8940181. Its placed
utilization, as the specification defines it in section 7.6, is 56.7%
(3,085 um2 of standard cells with taps and the placement's buffers, in
5,439 um2 of core less the macros and their halos). The routed figure,
with the clock tree and the hold buffers, is 61.9% (3,369 um2). The
placement is the same in both runs below, so the placed figure does not
change.

Every hold buffer of the database was traced through its repeaters to the
pins that it serves and to the driver behind it
(``tests/scripts/hold_census.tcl``). The groups are listed in the following
table for the database after the clock tree and after routing. Run R3 of
the routing record had counted 2,314 on an earlier layout.

=================================  ==========  ============
Group                              After CTS   After route
=================================  ==========  ============
SRAM inputs                        328         471
Input ports                        754         754
Register to register               208         604
Scan links between neighbours      88          163
Scan input ports                   24          24
``scan_en`` tree                   0           0
Total                              1,402       2,016
=================================  ==========  ============

No hold buffer serves ``scan_en``, which the functional constraints hold by
case analysis. The buffers of its tree come from the design repair after
the clock tree, which also cuts every wire longer than 50 um, so that 848
wire-length buffers stand in the routed slice.

2 Causes
========

The hold buffers were taken out of the database after the clock tree again
and the endpoints under the 10 ps hold margin were grouped at the fast corner
(``tests/scripts/hold_causes.tcl``). Skew is how much later the capture
clock arrives than the launch clock, derates and reconvergence included.

.. code-block:: text

   hold endpoints below 10 ps at fast: 744
   cause SRAM inputs      128 endpoints  worst -21.2 ps  mean slack   1.2 ps  capture clock 129.7 ps  skew 27.5 ps
   cause input ports      362 endpoints  worst -25.2 ps  mean slack -16.9 ps  capture clock 119.8 ps  skew  n/a
   cause register paths   164 endpoints  worst  -5.2 ps  mean slack   5.3 ps  capture clock 126.3 ps  skew 29.2 ps
   cause scan links        82 endpoints  worst  -4.7 ps  mean slack   5.6 ps  capture clock 123.7 ps  skew 24.7 ps
   cause scan_in ports      8 endpoints  worst -29.8 ps  mean slack -26.8 ps  capture clock 119.1 ps  skew  n/a

The way macros require their inputs held 50 ps past the clock edge. Their
clock pins were fed by a copy of the leaf buffer of the nearest register,
so each macro was clocked like an ungated leaf, 27 ps later than the write
registers behind their clock gate:

.. code-block:: text

   103.43 ^ u_update.write_data[228]$_DFF_P_/CLK
   159.58 v u_array.g_way[0].g_word[1].u_sram.u_macro/wd_in[100]
   129.86 ^ u_array.g_way[0].g_word[1].u_sram.u_macro/clk
    50.00   library hold time
   -21.20   slack (VIOLATED)

The scan chains were reordered by leaf, with the leaves in the order of
their place along the chain. About half of the links between leaves then
went from an early leaf to a later one, and a skew of 25 to 30 ps exceeds
what the scan flop's 33 ps from clock to output leaves over the 8 ps
uncertainty, the hold time and the margin.

The input ports carry a minimum input delay of 0 from the register nearest
the mean clock arrival. Its early arrival is compared with the late arrival
of the port register, with no common path between them, so the 5% derates
alone take about 11 ps of a 110 ps tree at the fast corner. The 12 ps of the
port buffer cannot cover that, the uncertainty, the hold time and the
margin, and each input takes two hold buffers. The port registers cannot be
clocked earlier, because most paths that they launch have only 14 to 40 ps
of hold slack.

The register paths are mostly the signature and tag registers that pass
from ``issued_*`` (ungated) to ``u_array.read_*`` (read gate) and on to
``u_compare.corrected_*`` with no logic between them. The read gate's
leaves lie in the channels between the macros, and their nets are slower
on the global routes than the tree builder estimated (``clkbuf_leaf_11``
of the read gate: 33.3 ps on placement parasitics, 41.7 ps on a global
route of the same database). Global routes alone put 129 endpoints under the margin, and hold
repair then adds about 600 buffers. After routing, the read-stage endpoints
hold 17 to 51 ps of slack, about 35 ps in the middle, against the 10 ps
margin.

3 Fix
=====

Two options of the clock tree scripts are turned on for the slice in its
``config.mk``. Both default to off, so the other levels build as before.

==============================  =====================  ==========================================
Variable                        Script                 Effect
==============================  =====================  ==========================================
``MACRO_CLOCK_LEAD_LEVELS``     ``cts_post.tcl``       the copy of the leaf buffer at each macro
                                                       clock pin is fed that many tree levels
                                                       nearer the root (the slice uses 1)
``SCAN_ORDER_BY_ARRIVAL``       ``scan_reorder.tcl``   leaves of a chain follow each other from
                                                       the latest clock arrival at the fast corner
                                                       to the earliest, with the leaves of the
                                                       first and last flops kept at the ends
==============================  =====================  ==========================================

One level of lead clocks the macros 23 ps earlier than before, and 18 ps
ahead of the ungated registers (88 ps against 106 ps of minimum latency on
extracted parasitics). The worst setup slack of the SRAM read path rose
from 303 to 350 ps. Two levels clocked the macros so early that the read
registers needed 202 hold buffers. The first and last leaves of
each chain stay beside the scan ports, because a chain that began at the
latest leaf missed the scan input's port budget by 15 ps.

The following changes were tried on the clock tree alone and were dropped.
A skew bound of 10 or 15 ps gave a deeper tree (259 to 266 ps at SS) and
more hold buffers (2,097 after global routing at 15 ps), and a bound of
40 ps built the same tree as 25. Copies of the leaf buffer placed midway to their feed moved 90
buffers from the register paths to the SRAM inputs and ports. Taking hold
buffers out again after global routing, where the slack allowed it, removed
85, and the hold repair that followed added 129 back.

4 Figures after the change
==========================

The slice was built from synthesis to the final files in its own build
folder, with 4 threads, before the change and after it (commit bc8b73c). The figures are listed
in the following table. Slack is in ps, from the routed report (the flow's
own timing with extracted parasitics and the constraints that the flow
wrote), and in the second group from the project's constraints read again
on the routed database.

======================================  ===========  ===========
Item                                    Before       After
======================================  ===========  ===========
Placed utilization                      56.7%        56.7%
Routed utilization                      61.9%        61.0%
Hold buffers after CTS                  1,402        1,070
Hold buffers after routing              2,016        1,695
of them at SRAM inputs                  471          25
of them at input ports                  754          776
of them on register paths               604          751
of them on scan links                   163          119
of them at scan input ports             24           24
Setup WNS at SS                         +5.6         +0.2
Hold WNS at FF                          +9.2         +11.8
Hold WNS at SS                          +25.4        +24.5
Setup WNS at FF                         +94.1        +91.6
Setup WNS at SS, constraints read       -2.2         +4.4
Hold WNS at FF, constraints read        +3.7         +6.3
Hold WNS at FF in shift                 +3.7         +6.3
Worst setup into the SRAMs at SS        +18.5        +50.2
Worst setup of the SRAM read at SS      +303.4       +349.8
Router DRC violations                   0            0
Global route wire length (um)           262,947      265,955
======================================  ===========  ===========

The register paths took 147 more buffers after the change. The copies of
the leaf buffer now load a net one level from the root, which puts the
ungated registers 4 ps and two gated branches 6 to 10 ps later, and global
routing widens the skew of the read gate as before. The setup WNS at SS in
the routed report is an input port padded by three hold buffers
(``rq_data[159]``), as before the change.

The routed netlist after the change shifted through all eight chains in the
scan shift simulation, and the equivalence check proved it equal to the
RTL. The sign-off command's ``slack``, ``clocks`` and ``electrical`` checks
passed on the routed layout after the change, with its own extraction:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 116 s
   PASS  electrical   13 of 13 items passed, 116 s
   PASS  clocks       10 of 10 items passed, 335 s
   figures: period_ns=0.671 setup_slack_ns=0.006796 hold_slack_ns=0.008183

5 Open items and what was not run
=================================

The placed utilization is 56.7% against the 59% target, 2.3 points below it,
because the netlist at freeze is smaller than the outline allows for. It
stays an open item, as the outline is locked. The routed figure is recorded
beside it.

The input ports and the register paths hold 1,527 of the 1,695 hold
buffers. The ports follow from the minimum input delay of 0 at the mean
clock arrival, and a smaller count needs a minimum delay from the front
end's real launch, which is a change of the constraints. The register paths
need clock latencies in the macro channels that hold after global routing.

Neither the front end nor the top was built again. The slice's timing views
change with its clock tree, so the top's flat timing and port skew checks
were not run on the new slice. No whole sign-off run was made, and the
sign-off checks above were not run on the layout before the change.
