===========================================
The queues in the front end, 12 um channels
===========================================

1 Cause
=======

The first full pass kept the request and result queues in the top. The
floorplan check then found the top's channels at 59.5, 30 and 36 um against
12 um, and run R4 showed why a 12 um plan could not route:

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 111163 tracks ...
   1,086 of the 1,534 nets across the cut east of S1 joined only the top's cells

The queues held about 6,300 um2 of cells, more than any partition, in the
channels, and the front end at 63% was 121 um wide against 168.48 um for the
slices. The RTL was reopened for one change (commit 2c979a0): the request
queue of each slice, the two result queues of each slice and the two
gathers moved into ``fte_front``, and ``fte_xbar`` became the buses between
them and the slices. The front end lands each result bus on a plain input
register, and the gather's write register now feeds the reorder buffer, so
the latency stays at 17 cycles. The bench passed unchanged at every level
(2.00 lookups a cycle, 17 cycles).

2 Outlines
==========

The front end synthesized to 39,812 cells (13,870 registers, 10,197 um2).
A trial placement at 168.48 x 151.2 um placed 8,513 um2, and the outline
was derived from it (specification, section 7.6). The slice placed at 56.7%
in its first outline of 168.48 x 112.32 um (run record of the slice's
utilization), so it was made one 2.16 um step narrower, and the front end
spans that width.

=========  ===================  ===============  ===========
Level      Outline (um)         Placed           Target
=========  ===================  ===============  ===========
fte_slice  166.32 x 112.32      59.7%            59%
fte_front  166.32 x 110.16      62.5%            63%
fte        368.50 x 506.52, L   116,193 um2      channels 12 um
=========  ===================  ===============  ===========

At 168.48 x 108.0 um the routed front end missed setup by 3.6 ps from
``lk0_valid`` to the clock gate of the lane's input register. Each queue
entry's gate drives 181 registers, so the gates stand high in the tree, and
that gate saw its clock 115 ps before the registers' mean, from which the
port budget counts:

.. code-block:: text

   271.1  271.1   clock network delay (propagated)
   469.7  740.8 ^ input external delay
   156.4  827.4   clock network delay (propagated)      u_lane0.u_entry_gate.u_icg/CLK
    -3.6          slack (VIOLATED)

The tree now makes copies of the gates beside their registers (481 copies),
which took that path to +1.7 ps and the tree's latency from 271 ps to
about 220 ps.

3 Global routing of the top
===========================

The top was judged at global routing in three runs, each with the fixes
that its congestion report and picture justified. R13 and R14 ran on the
working scripts that commit 78eb4e2 then took in their R15 form.

R13 had every channel at 12 um. Global routing ended with 2,824 tracks of
overflow, and the router named the cause:

.. code-block:: text

   [WARNING GRT-1285] 1143 nets must cross the edge of the area from
   (179.6, 0.0) to (372.8, 136.2) um, but at these settings the router
   counts 918 tracks across it

The design repair after the tree cut every wire at 50 um and added 4,539
buffers. Those of the buses to S0 found their nearest rows in the west
channel beside S3, and their wires turned through its corners, where
horizontal congestion stood over S3 with no capacity at all. The result
ports' 1,300 gates spread into the east arm. For R14 the top's repair cuts
no wire for length alone, the west channel beside S3 and S0 and the south
channel under S2 have no rows, and the chains of S2 have their pins under
S2.

R14 still overflowed by 2,624 tracks, with 1,193 nets across the same edge.
A count of the cells in the east arm showed AO32, OA332 and INV cells of the
result ports there. The placer keeps every cell that is not in a region out
of it, and the result ports' region held only their registers, so their
logic was pushed to the nearest free rows, in the channel between S1 and S2
and the west channel's foot. For R15 the region takes the logic between its
registers too (2,047 cells), and it spans the whole channel under S1.

R15 routed with an overflow of 2 tracks, then with no router fault.

=====  =========================  ===========  =======  =========  =======
Run    Change                     Overflow     Setup    Hold FF    DRC
                                  (tracks)     SS (ps)  (ps)
=====  =========================  ===========  =======  =========  =======
R4     channels 12 um, queues in  111,163      n/m      n/m        n/m
       the top
R13    queues in the front end    2,824        n/m      n/m        n/m
R14    rows cut, no length cut    2,624        n/m      n/m        n/m
R15    result logic in its        2            +15.9    +11.0      0
       region
=====  =========================  ===========  =======  =========  =======

The design repair at global routing was turned back on for these runs. It
inserted 4,581 buffers in 3,869 nets and resized 3,489 cells; the setup
repair after it took out none of them and resized 3,576 cells to recover
from -218 ps to +13.5 ps:

.. code-block:: text

   [INFO RSZ-0037] Found 1413 long wires.
   [INFO RSZ-9972] Found 3665 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 4581 buffers in 3869 nets.

Most are on the buses between the front end and the slices and on the
update word, which cross S3 and S1 on M7 and run through the channels to S2
and S0. Legalizing them moved the result ports' registers and leaf buffers
apart, which made that branch of the tree 25 to 40 ps later than built
(``port_skew.rst``); holding the tree and the registers during the repair
cured that (run R17). Once the front end's clock gates were no longer
copied, the same repair inserted 6,211 buffers in 5,076 nets, and global
routing then failed with 3,261 tracks of overflow near the corner of S1 and
the front end:

.. code-block:: text

   [INFO RSZ-0038] Inserted 6211 buffers in 5076 nets.
   [ERROR GRT-0232] Routing congestion too high.

The top's design repair at global routing is therefore off again in the
final flow, and timing alone is repaired there, with the tree held. Slew and
load are repaired at placement and after the tree.

4 Not run
=========

No run with 12 um channels kept the queues in the top again, and no
channel between 12 um and the first pass's widths was tried.
