===========================
Miramichi-FTE specification
===========================

1 Design
========

Miramichi-FTE is the flow-table lookup engine of one 800 Gb/s virtual-switch
pipeline of the DPU. It is built in ASAP7 for 1.49 GHz at the slow corner
(SS, 0.63 V, 100 C). It holds 4,096 flows in four slices of 256 buckets with
four ways each, and it answers two lookups per core cycle, one on each of two
lookup lanes. A lookup is hashed and queued for its slice in the front end,
carried over the top-level crossbar to that slice, compared against the ways
of one bucket and returned on the result lane of its lookup lane, in that
lane's order.

Each flow belongs to an owner, which is a confidential VM. Flows are written
only by update messages from the security processor on the mailbox, and a
message commits only when its SipHash tag verifies under the owner's key and
its sequence number advances. A lookup from the host's control plane misses
on any flow whose owner does not grant the host.

The design has three levels, listed in the following table. Their module and
instance names are used by the RTL, the constraints and the sign-off
configurations.

=========  =============  ======================  ==========================================================  =========
Level      Module         Instances               Contents                                                    Planned
                                                                                                              placed
                                                                                                              instances
=========  =============  ======================  ==========================================================  =========
Top        ``fte``                                crossbar buses, mailbox and result port registers,          18,000
                                                  register bridge, clock and reset
Front end  ``fte_front``  ``u_front``             hash, request queue per slice, result queues and gather,    40,000
                                                  reorder buffers, owner table, mailbox and SipHash,
                                                  registers
Slice      ``fte_slice``  ``u_slice0`` to         request issue, bucket lock, 8 SRAMs, ECC, compare, owner    55,000
                          ``u_slice3``            mask                                                        each
=========  =============  ======================  ==========================================================  =========

The sizing parameter is ``WAYS``, the number of ways per bucket (planned 4,
accepted 2 to 6). It is a parameter of ``fte_slice`` and of the package
``fte_pkg``, which also defines the entry format and the words that cross a
partition edge.

The top-level ports and registers are specified in the *Miramichi-FTE
interface specification*, and the ports between the levels in *Miramichi-FTE
partition ports*. Those two documents are binding for the ports, and this
specification gives the plan of the design behind them.

The RTL of the base revision was first frozen at commit c45f747. It was
reopened for one change, which moved the crossbar's request and result
queues from the top into the front end (section 7.1), and it is frozen
again at commit 2c979a0, which ends that change. Later changes of the base are
made to the layout and its scripts only. The owner-revocation revision is
built on this RTL.

2 Function
==========

2.1 Lookups
-----------

A lookup word carries a 144-bit key, a host bit and a 31-bit context that is
returned unchanged. The front end mixes the key with a fixed bijection of its
144 bits in two stages. Bits [1:0] of the mixed key select the slice, bits
[9:2] the bucket and bits [143:10] are the 134-bit signature. Because the
mixing is invertible, equal signatures in one bucket mean equal keys, and each
way stores the signature in place of the key.

The slice reads all ways of the bucket and corrects each 128-bit code word. A
way matches when it has no uncorrectable word, its valid bit is set and its
signature equals the lookup's. A way with an uncorrectable word never matches
and sets ``fault``. Because keys are unique in a bucket, at most one way
matches. The owner mask is applied last. Each slice holds the current host
grant of all 256 owners in flops, and a host lookup misses unless the matching
way's owner grants the host. A lookup that misses returns action 0, whether no
way matched or the mask removed the match. The outcome of a lookup is defined
in the interface specification, section 3.4.

2.2 Updates
-----------

Update messages arrive as 64-bit beats on the mailbox, and the front end
handles one message at a time in mailbox order. It reads the owner's row of
the owner table, computes SipHash-2-4 over the message with the owner's
128-bit tag key, and checks that the sequence number is greater than the
owner's commit sequence. A committed insert or delete goes on the update
channel to its slice, which takes SRAM slots for it and not lane slots. The
owner's commit sequence is written only when the slice reports the write.

An owner set for an unconfigured owner needs no tag, because only the
security processor reaches the mailbox and the owner has no key yet. An owner
set for a configured owner must carry a tag under the current key, and its
sequence start must be greater than the commit sequence. This keeps the
commit sequence from moving backwards, which would let an earlier message be
replayed. An owner set sends the new host grant to all four slices and
commits when all four have acknowledged it.

An insert or delete whose matching way belongs to another owner ends as an
owner conflict, and the way is not written. A rejected message is counted and
reported in a status register, and no table changes. The message types, the
commit rules and the outcomes are given in the interface specification,
sections 4.1 to 4.4.

Host lookups from the register port use the update channel with ``host``
set. Host lookups and update messages are served one at a time, and each
ends, with its result written or its outcome recorded, before the next is
sent to a slice. The order of a host lookup against the messages is given in
the interface specification, section 8.2, and the bound on a message's
outcome in its section 4.3, which section 3 derives.

2.3 Bucket lock
---------------

A slice locks a bucket from an insert's or delete's read to its write-back.
Lookups of the locked bucket wait in the slice's request buffer, and lookups
of other buckets may pass them. The lock is released on every outcome, after
the write-back, or at once when nothing is written. Because updates are
serialized, a slice has one lock entry, and the check at issue compares the
request's bucket against that entry in the same cycle.

2.4 Protocol models
-------------------

The update protocol and the slice's lock pipeline are model-checked in Murphi
(rumur) before their RTL is written. The models use the smallest size at
which requests collide, which is two owners, one bucket of two ways and two
lanes. A third model adds the epoch command and the scrubber of the owner
revocation revision (section 11.3). ``make model`` runs all three outside
CI. The *Miramichi-FTE protocol models*, section 1, gives the figures of the
last run of each model, and its sections 4 and 8.3 give their findings.

3 Pipeline
==========

The stages as built from the lookup ports to the result ports are listed in
the following table. Edge 0 is the edge that accepts the lookup, and
``res*_valid`` is first seen at edge 17, so the latency is 17 cycles as the
interface specification, section 3.2, gives it. The limit is 18 cycles.

=================================================================  ===============  ======  =======
Stage                                                              Level            Cycles  Edges
=================================================================  ===============  ======  =======
Lane input register, two hash stages, issue register               front end        4       0 to 3
Request queue and ``rq`` output register                           front end        1       4
Slice input register                                               slice            1       5
Lock check and SRAM address                                        slice            1       6
SRAM read register                                                 slice            1       7
ECC correction, compare and mask, result register                  slice            3       8 to 10
``rs`` input register                                              front end        1       11
Result-queue head register                                         front end        1       12
Gather and reorder-buffer write register                           front end        1       13
Reorder-buffer read, or bypass from the write register             front end        1       14
``rr`` output register                                             front end        1       15
Result port register                                               top              1       16
Total                                                                               17
=================================================================  ===============  ======  =======

The plan had 16 cycles. The head register in front of each gather adds one,
so that the gather's modulo-64 age compare starts from a flop and not from
the input register of a bus that crossed the top. The gather's write
register drives the reorder buffer's write port, and the read bypass takes
that cycle back. No bus between the front end and a slice carries a pipeline
register in the top, because each would add two cycles to every lookup
(design review, row R22).

The front end gives each lookup a 6-bit sequence number of its lane and
writes it into the request queue of its slice. There is one request queue
per slice, which both lanes can write in one cycle and which sends one
request a cycle to its slice's request buffer while it holds a credit of
that buffer. The lanes' issue stage holds a credit counter for each queue
and stalls a lane whose target queue has no credit.

A slice issues one bucket access a cycle and returns at most one result a
cycle. The front end holds two result queues for each slice, one per lane,
and a slice issues a lookup only while it holds a credit for a slot in the
queue of that lookup's lane. A single result queue per slice would block one
lane behind the other's head. For each lane, the front end gathers the heads
of the four queues oldest first, by sequence number counted from the lane's
reorder head, into one write a cycle into that lane's reorder buffer.

The crossbar in the top (``fte_xbar``) is the set of buses between the front
end's queues and the slices: a request bus ``rq*`` to each slice, a result
bus ``rs*`` from each slice, and their credits. Every bus runs flop to flop
between partition port registers, with only the top's wires and repeaters
between them.

An update message takes a path of fixed length once the sequencer has taken
its header, because SipHash takes a fixed number of cycles for each word,
the slice's SRAM port serves an update's read and write-back ahead of
lookups, and no scrub pass runs while an insert or delete is in its slice
(section 11.1). The interface specification, section 4.3, bounds the outcome
of an insert, delete or owner set at 61 core cycles from the later of the
edge that accepts its last beat and the end of the message or host lookup
served before it. The bound is derived for an insert or delete that writes
its bucket, the longest case, in the following table.

=============================================================================  ======
Step                                                                           Cycles
=============================================================================  ======
Header taken by the sequencer, at most: it is in the front end's buffer by      2
the later edge, because the top's mailbox register holds two beats and
accepts the last beat only after it has passed the header on, and the
sequencer takes each null message that waits ahead of it in a cycle of its
own; one null message can wait ahead of an insert or delete, which gives
this row's 2 cycles, and two ahead of an owner set
Owner-table read, row fetch and tag key load into SipHash                       3
Header absorbed                                                                1
Compression of the header and of the three key beats, 6 cycles each, the       24
last ending when the tag beat is taken
Compression of the length word, then the finalization started                  6
Finalization, nine steps, then the tag compared                                10
Checks, then the operation register that drives ``up_*``                       2
Slice port register and operation register                                     2
Read request, then the read slot                                               2
Macro read register, corrected register and compare register                   3
Write-back register                                                            1
Status register that drives ``us_*``                                           1
Front end's status register, commit, outcome, and the edge at which             4
``UPD_STATUS`` and its counter take it
Total                                                                          61
=============================================================================  ======

An insert or delete that writes nothing ends one cycle earlier, at its
decision. An owner set ends within 50 cycles: a second null message can
wait ahead of its header (1 cycle more), it has one key beat fewer (6
cycles fewer), and each slice answers it from its operation register
without a read (6 cycles fewer). A message that its checks reject ends two
cycles after the tag compare. No run of the bench measures these bounds.

4 Clocks and modes
==================

The two clocks are listed in the following table.

============  ==========  ===========  ============  ==========================================
Clock         Port        func period  shift period  Domain
============  ==========  ===========  ============  ==========================================
``core_clk``  core_clk    0.671 ns     5.0 ns        everything but the register-port handshake
``mgmt_clk``  mgmt_clk    4.0 ns       5.0 ns        register-port half of the register bridge
============  ==========  ===========  ============  ==========================================

The clocks are asynchronous to each other. The partitions have ``core_clk``
only. Setup uncertainty is 20 ps and hold uncertainty 8 ps in both modes, and
5% OCV is applied to cells and nets. Paths between the two clocks and from
the asynchronous reset inputs are bounded to one core period (0.671 ns) and
are not cut.

The two SDC modes are listed in the following table.

=========  =============================  ==========================  ===================
Mode       ``scan_en``, ``scan_mode``     Clocks                      Timed paths
=========  =============================  ==========================  ===================
``func``   0, held by case analysis       1.49 GHz and 250 MHz        all functional paths
``shift``  1                              200 MHz from their own      scan paths only
                                          ports
=========  =============================  ==========================  ===================

The external delays are set by interface, as listed in the following table.
Each applies to both directions of the interface's ports, and the minimum
external delay is 0 on all ports.

======================  ===========================================  ============  ==============  ======================
Interface               Ports                                        Clock         External delay  Edge
======================  ===========================================  ============  ==============  ======================
Lookup lanes 0 and 1    ``lk0_*``, ``lk1_*``                         ``core_clk``  270 ps          west
Result lanes 0 and 1    ``res0_*``, ``res1_*``                       ``core_clk``  340 ps          south
Mailbox                 ``mb_*``                                     ``core_clk``  360 ps          north of the west arm
Register port           ``reg_*``                                    ``mgmt_clk``  1.8 ns          north of the west arm
Test                    ``scan_en``, ``scan_mode``,                  both          set by the      south
                        ``scan_in[47:0]``, ``scan_out[47:0]``                      project
Clocks and resets       ``core_clk``, ``core_rst_n``,                              asynchronous    west, north
                        ``mgmt_clk``, ``mgmt_rst_n``                               resets
======================  ===========================================  ============  ==============  ======================

Inputs are driven by ``BUFx2_ASAP7_75t_R``, and outputs are loaded with
10 fF. SLVT cells are limited to 35% of the instances at each level.

Each level's clock tree is built of LVT buffers with a skew bound of 25 ps,
because the registers on port paths must lie within 5% of the period of
their mean arrival and the 5% derates grow with the insertion delay. The
SRAMs are not sinks of the tree. After it is built, each SRAM clock pin gets
a copy of the leaf buffer of its nearest register, placed beside the pin. In
the front end the copy is fed from the net that feeds that leaf buffer, so
that the SRAM is clocked with the registers that it exchanges data with. In
the slice of both revisions the copy is fed one tree level nearer the root
(``MACRO_CLOCK_LEAD_LEVELS`` = 1), so that each way macro is clocked ahead of
its registers: the macros hold their inputs 50 ps past the clock edge, and
the earlier clock spares the hold buffers on their inputs.
The port budgets are read again over the built tree, before timing repair,
because they count from the mean clock arrival. At the top the partitions
are sinks, and the top's tree balances its own registers to the insertion
delay at each partition's clock pin, taken from the partition's timing
view. That delay spans every register of the partition, so each partition
also states the mean clock latency of its port registers beside its view.
After detailed routing the top is extracted, and its clock buffers that
serve one partition or one leaf change threshold flavour, without moving,
until each partition's port registers (its pin's arrival plus that latency)
and each leaf of the top's registers on the partitions' paths come near
the mean arrival of those registers. The clock arrival at the port
registers of two levels that meet then spreads by no more than 5% of the
period.

A clock gate whose enable comes from an input port is checked at its own
clock pin, which stands high in the tree, while the port budget counts from
the registers' mean arrival. The first buffer of such a gate's tree is
therefore placed ahead of the gate, which then drives the next level
itself, and the gate is SLVT.

Every clock gate of the front end is an ICG cell behind ``fte_clock_gate``,
with its test enable on ``scan_en``. In ``func`` a gate passes a clock edge
only in the cycles listed in the following table, so its registers load
only then. Paths are given below ``u_front``, and ``*`` stands for both
lanes (``u_lane0``, ``u_lane1``, ``u_rob0``, ``u_rob1``), each of the four
slices (``g_request[0]`` to ``g_request[3]``) or each of the eight entries
of a request queue (``g_entry[0]`` to ``g_entry[7]``).

======================================================  ==========================  ==============================================================
Gate                                                    Registers                   Cycles in which they load
======================================================  ==========================  ==============================================================
``u_lane*.u_entry_gate``                                lane input word             every cycle with ``lk*_valid`` high at the port
``u_lane*.u_first_gate``                                first skid entry            a lookup enters an empty skid buffer, or the skid buffer
                                                                                    moves on while it holds a second lookup or takes a new one
``u_lane*.u_second_gate``                               second skid entry           a lookup enters the skid buffer while its first entry stays
                                                                                    full
``u_lane*.u_hash.u_first_gate``                         first mixing stage          a lookup enters the mixing stage
``u_lane*.u_hash.u_second_gate``                        mixed key                   the mixing stage holds a lookup and the issue stage is free
                                                                                    or issues
``u_queues.g_request[*].u_queue.g_entry[*].u_gate``     request queue entry         a lane issues (to any slice) and the entry is the queue's
                                                                                    next free slot or the one after it
``u_queues.g_request[*].u_queue.u_send_gate``           ``rq`` output register      the queue holds a credit of its slice and is not empty, or
                                                                                    a lane issues
``u_rob*.u_head_gate``                                  reorder-buffer head         the head result is read towards the result port, and while
                                                                                    the core reset is asserted
``u_owner.u_row_key_gate``                              owner row tag key           the cycle after each owner-table read of a message
``u_update.u_host_hash.u_first_gate``                   host key, first stage       the cycle after the ``HL_CMD`` write that starts a host lookup
``u_update.u_host_hash.u_second_gate``                  host key, mixed             the cycle after the first stage loads
``u_update.u_message_hash.u_first_gate``                message key, first stage    the tag beat of an insert or delete is taken
``u_update.u_message_hash.u_second_gate``               message key, mixed          the cycle after the first stage loads
``u_update.u_siphash.u_state_gate``                     SipHash state words         one cycle to load the tag key, five after each absorbed
                                                                                    word and nine after the last word
======================================================  ==========================  ==============================================================

Two consequences follow. With every port idle and every queue drained, no
gate of the front end passes an edge. The SipHash state loads in bursts of
exactly 1, 5 or 9 consecutive cycles, with at least one idle cycle between
bursts, unless a core reset cuts a burst. Neither is visible at the ports,
and the testbench may not observe the gates inside the design. A separate
clock gate check therefore attaches a monitor to every gate of the front end
in simulation. It judges both consequences, and each row of the table as far
as the ports and the other gates show the row's cycles.

5 Resets
========

5.1 Structure
-------------

Each clock domain has an active-low asynchronous reset (``core_rst_n``,
``mgmt_rst_n``). Each level that uses a reset releases it through a
two-stage synchronizer. Both stages are ``DFFASRHQNx1`` flops with an
asynchronous clear, so the synchronized reset asserts as soon as the pin
falls and is released on the second edge of its clock after the pin rises.
Datapath and control flops use a synchronous reset from the synchronized
signal, because no ASAP7 scan flop has an asynchronous reset. In ``shift``
the synchronized resets are held inactive by ``scan_mode``.

While its domain is in reset, no port accepts a transfer. ``lk*_ready``,
``mb_ready``, ``res*_valid`` and ``reg_ack`` are gated by the synchronized
reset of the logic behind them.

The register bridge synchronizes each reset into the other domain's half. It
tags each request with a toggle bit, so that a late response to an older
request is dropped, and holds ``reg_ack`` low until both halves are idle.

The levels can leave reset one core cycle apart, because each synchronizes
``core_rst_n`` itself. This is harmless, because no lookup or update crosses
a partition edge during the sweep that follows (section 5.4).

5.2 Minimum length
------------------

Each reset must be held low long enough for its synchronizer to see two
edges of its clock, and for the register bridge to carry it into the
other half through a two-stage synchronizer on the other clock. One more
edge of each clock is added, because the edge at which a release meets the
recovery window of a synchronizer can be lost. The terms are listed in the
following table.

==============================================  ================  ================
Term                                            ``core_rst_n``    ``mgmt_rst_n``
==============================================  ================  ================
Synchronizer, 2 edges of its clock              2 x 0.671 ns      2 x 4.0 ns
Bridge synchronizer, 2 edges of other clock     2 x 4.0 ns        2 x 0.671 ns
One edge of each clock lost at recovery         0.671 + 4.0 ns    0.671 + 4.0 ns
Sum                                             14.0 ns           14.0 ns
Minimum length                                  16 ns             16 ns
==============================================  ================  ================

The minimum length of both resets is 16 ns, which is four ``mgmt_clk``
periods and about 24 ``core_clk`` periods. It is far above the minimum pulse
width of the synchronizer's clear. Both clocks must run during a reset of
either domain, because the bridge carries each reset into the other half.
Pipelines need no extra time, because each flop is reset directly by the
synchronized signal, which stays low for at least two edges after the pin
rises.

5.3 Reset of one domain
-----------------------

A reset of one domain alone has the effects listed in the following table,
which restates the interface specification, sections 7 and 8.3.

=================================  ======================================  ==========================================
Effect                             ``core_rst_n`` alone                    ``mgmt_rst_n`` alone
=================================  ======================================  ==========================================
Lookup, result and mailbox ports   closed during the reset and the sweep,  not affected
                                   and everything in flight is lost
Flow and owner tables              swept (section 5.4)                     not changed
Registers                          cleared                                 not changed
Register access in flight          completed with read data 0 and the      dropped, and its core-side completion is
                                   write not done                          discarded
``reg_ack``                        rises once the core side has left       0 during the reset, and the next request
                                   reset                                   is served once the core side has finished
                                                                           the dropped access
=================================  ======================================  ==========================================

When both resets are asserted together, the access in flight is dropped, the
tables are swept, and the first request after both releases is served once
the core side has left reset.

5.4 Table sweep
---------------

After ``core_rst_n`` is released, each slice writes the empty code word into
all 256 addresses of its way macros, and the front end writes each owner row
as unconfigured. The macros of a slice are written together, one address a
cycle, and the sweep takes 256 core cycles. The front end reports
``init_done`` when its own sweep and the four slices' sweeps have ended. Until
then ``lk*_ready`` and ``mb_ready`` stay 0.

Register accesses that would reach the tables are held during the sweep.
A read or write of ``HL_CMD``, ``OWNER_INFO`` or ``OWNER_SEQ`` keeps
``reg_ack`` low until every sweep has ended, because a host lookup or an
owner read would otherwise see power-up data.

After a core reset the front end discards mailbox beats up to and including
the first beat with ``mb_last``. A reset in mid-message loses the header,
and the remaining beats would otherwise be read as a new message. A sender
that starts afresh after a core reset sends a null message first.

6 Memories
==========

The macros are the ASAP7 platform's and are listed in the following table.
Their Liberty is a typical-only view. Their timing therefore carries a 10%
derate, and figures based on it are estimates.

=======================================  =====================  =====  ============  ========================================  ============
Use                                      Macro                  Count  Size (um)     Ports                                     Power for IR
=======================================  =====================  =====  ============  ========================================  ============
Slice ways                               ``fakeram_256x128``    32     16.72 x 84.0  single port, pins on the west edge on M4  4 mW each
Owner table (key, grant and sequence)    ``fakeram_256x128``    2      16.72 x 84.0  single port                               4 mW each
Reorder buffers, one per lane            ``fakeregfile_64x64``  2      8.36 x 28.0   1R1W, both ports on ``core_clk``          1.5 mW each
=======================================  =====================  =====  ============  ========================================  ============

Each macro sits behind a wrapper (``fte_sram_256x128``,
``fte_regfile_64x64``) with a simulation model, which starts from
random contents. A way is two 256x128 macros at one address. Its 240 data
bits hold the valid bit, the signature, the owner, the action and a 4-bit
epoch. The base revision writes the epoch as 0, and the owner revocation
revision writes the owner's current epoch (section 11.1). The entry and
code-word layouts are given in the interface specification, section 5.

7 Floorplan
===========

7.1 Outline
-----------

The die is an L around the inline crypto engine, which sits in a notch that
covers the northeast quarter of the bounding box. The partitions are stacked
in the west arm as S0, S3, FE and S1 from north to south, with S2 east of S1
in the south arm.

.. code-block:: text

      +--------+
      |   S0   |   mailbox and register port on this north edge
      +--------+
      |   S3   |          notch (inline crypto engine)
      +--------+
      |   FE   |   lookup lanes on its west edge
      +--------+--------+
      |   S1   |   S2   |
      +--------+--------+   results on the south edge below S1

Every channel of the top, between partitions and along the die edges, is
at most 12 um wide. The west arm and the notch meet without a channel,
because the partitions of the west arm have no pins on their east edges.
The front end spans the width of the west arm, which the slices set, and its
height follows from its area at 63% utilization (section 7.6).

The first full pass kept the request and result queues in the top. There
they held about 6,300 um2 of cells, more than any partition, and the front
end at 63% was only 121 um wide against 168.48 um for the slices. With 12 um
channels, global routing of that top overflowed by 111,163 edges (run R4 in
the run records), and 1,086 of the 1,534 nets across the cut east of S1
joined only the top's queue cells. The queues and the gather were therefore
moved into the front end, and the top keeps the buses between the
partitions (section 3).

The outline is derived as in the following table. The partitions' sizes are
multiples of 2.16 um, a whole number of sites, rows and M4 and M5 tracks.
Their origins lie on the top's track grids, 0.144 um in x and 0.27 um (slices)
or 0.192 um (front end) in y, so that every partition pin stays on a track of
the top. Each channel of 12 um is snapped down onto these grids, which gives
channels of 11.83 um to 11.95 um, and the floorplan script computes the
origins.

=======================================  ==================  ==========
Item                                     Size (um)           Area (um2)
=======================================  ==================  ==========
Slice                                    166.32 x 112.32     18,681
Front end                                166.32 x 110.16     18,322
Width, 3 channels and S1, S2             368.50
Height, 5 channels, 3 slices and FE      506.52
Bounding box                             368.50 x 506.52     186,651
Notch, from (178.27, 136.13)             190.22 x 370.39     70,458
Die (L)                                                      116,193
=======================================  ==================  ==========

The notch begins at the east edge of the west arm, 178.27 um from the west
edge, which is west of half the width (184.25 um). Its south edge is the
north edge of the channel above S1 and S2, at 136.13 um, far below half the
height (253.26 um). The notch therefore contains the northeast quarter of the
bounding box. The front end's southeast corner meets the notch's southwest
corner.

7.2 Partitions
--------------

The placement of the partitions is listed in the following table. Positions
are the lower left corners of the partitions' outlines.

============  ==========  ===============  ===========  ==============
Partition     Instance    Origin (um)      Orientation  Pin edge
============  ==========  ===============  ===========  ==============
S1            u_slice1    (11.95, 11.88)   R0           north
S2            u_slice2    (190.22, 11.88)  R0           north
FE            u_front     (11.95, 136.13)  R0           west, north,
                                                        south
S3            u_slice3    (11.95, 258.12)  MX           south
S0            u_slice0    (11.95, 382.32)  MX           south
============  ==========  ===============  ===========  ==============

The front end sits in the inner corner of the L. S3 and S1 are its
neighbours above and below, S2 touches the inner corner, and S0 is reached
over S3. Each slice has its pins on one edge, and the slices above the front
end are flipped (MX) so that all four face it.

7.3 Pins
--------

The top-level pins are placed by edge, as listed in the following table. No
top-level pin lies on an edge that faces the notch.

=====================================  ======  ==========================================
Ports                                  Edge    Position
=====================================  ======  ==========================================
``lk0_*``, ``lk1_*``                   west    along the front end's west edge
``core_clk``, ``core_rst_n``           west    next to the lookup lanes
``mb_*``, ``reg_*``                    north   north edge of the west arm, above S0
``mgmt_clk``, ``mgmt_rst_n``           north   next to the register port
``res0_*``, ``res1_*``                 south   below the east half of S1
``scan_*``                             south   below the west half of S1
=====================================  ======  ==========================================

The front end's pins are placed by the edge that each bus leaves by. The
request and result buses of S3 and S0, their status on the update channel,
the mailbox and the register requests leave its north edge. The buses of S1
and S2, their status, the update word and the in-order results leave its
south edge, and the buses of S2 turn east in the channel between S1, S2 and
the notch. The update word has one pin a bit, and the top carries it from
the south edge to S3 and S0 over the front end on M7 (about 280 um to S0,
87 ps). The lookup lanes enter its west edge. Its east edge faces the notch
and has no pins.

The lookup lanes enter the front end's west edge directly. The mailbox and
the result lanes are registered in the top's channels next to their pins,
each with a buffer, so that ``mb_ready`` and ``res*_ready`` meet a flop
directly (section 10.6). The result port registers lie in the channel along
the south edge, below S1.

7.4 Macros
----------

The eight way macros of a slice stand upright in one row along the edge away
from the slice's pins. The two macros of a way face each other, pins inward,
across a channel in which their read registers are placed, and neighbouring
ways stand back to back. Each way takes one eighth of the core's width, so
the four channels are each about 8 um wide, with the halos on the macros'
backs.

The front end's two owner-table macros stand upright at its east end, with
their pins facing west and a gap for the pins of the eastern one. The front
end must therefore be at least 90 um tall. An 84 um macro with a 2 um halo
above and below needs 88 um, and 1 um is kept at the front end's north and
south edges. A macro turned by 90 degrees would put its M4 pins on a
horizontal edge, which M4 cannot leave. The reorder buffers lie near the front
end's south edge, above the result path. The request and result queues of
each slice are placed toward the edge that its buses leave by, S3 and S0 at
the north edge and S1 and S2 at the south edge, with S2 at the east end.

7.5 Routing
-----------

The slices route on M1 to M6. The front end routes its signals on M1 to M5,
and M6 over it carries only its supply straps, so its abstract leaves M6
open and the top can run horizontal wires over the front end on M6 between
those straps. The top routes up to M7. It crosses the slices vertically on
M7 and runs horizontal wires only in the channels and over the front end.
The buses of S0 and the top's north ports cross S3 on M7, which has about
2,600 tracks over a 166.32 um slice at its 64 nm pitch.

Every net of S2 enters it through its north edge, so about 466 nets (its
request and result buses, update word, status, scan and clock) cross the cut
east of S1. The channel above S1 and S2 offers about 247 tracks on M4, 185
on M6 and 330 on M2 in 11.88 um, less its supply straps. The request and
result buses take that channel. The router may take the rest down over S1
on M7, east in the channel along the south edge and up over S2 on M7, which
is about 370 um (115 ps) and fits the budget of a partition-to-partition
path. The floorplan is judged at global routing with zero overflow before
detailed routing.

7.6 Utilization
---------------

Utilization is the standard-cell area, with taps and the placement's buffers
but without fill and decap, over the core area less the macros and their
halos. It is measured on the placed database of the frozen netlist. The
routed figure, with the clock tree and the hold buffers, is recorded beside
it. Hold buffering is reduced at its cause (clock skew between the
neighbours of a scan chain, late SRAM clock pins) and not by a larger
outline. The targets at RTL freeze are 59% for a slice and 63% for the front
end.

The macros with their halos take 20.72 x 88 um for each 256x128 macro and
12.36 x 32 um for each 64x64 macro, less the parts of the halos that lie
outside the core. The outlines at RTL freeze are derived from placements of
the frozen netlists, as listed in the following table. A is the placed
standard-cell area with taps and placement buffers, and B the area of the
macros and halos in the core.

=================================  ===============  ===============
Step                               Slice            Front end
=================================  ===============  ===============
A, placed (um2)                    3,085            8,471
Rows at the target (um2)           5,229 at 59%     13,446 at 63%
B (um2)                            about 12,880     4,180
Core height (um)                   110.16           107.4, from the
                                                    core width
Core width (um)                    164.3, from the  164.16
                                   rows
Outline on the 2.16 um grid (um)   166.32 x 112.32  166.32 x 110.16
Utilization placed                 59.7%            62.5%
=================================  ===============  ===============

The slice's height holds its macros (84 um), their halos and the logic band
at their pins, so its width follows from its rows. It was first drawn at
168.48 um, where it placed at 56.7%, and is one 2.16 um step narrower now.
The front end spans the west arm, so its width is the slice's and its
height follows from its rows, rounded to the nearest step. Both heights are
above the 90 um that the owner-table macros need.

7.7 Spare cells
---------------

Both revisions are delivered for tapeout, so every level carries islands of
spare cells, and a change after the base layers are fixed can be made in
metal and vias alone (section 7.8). Each island holds the recipe in the
following table on two neighbouring rows, 3.02 x 0.54 um, with one tie-low
cell that holds every spare input. Spare outputs are left open. The library
has no two-input mux, so an ``AO22`` with the island's inverter serves as one.

==========  =====================  ==========  ==============================
Function    Cell                   Per island  Row of the island
==========  =====================  ==========  ==============================
``nand2``   ``NAND2x1``            2           lower
``nor2``    ``NOR2x1``             2           lower
``aoi21``   ``AOI21x1``            1           lower
``oai21``   ``OAI21x1``            1           lower
``ao22``    ``AO22x1``             1           upper
``inv2``    ``INVx2``              1           upper
``inv4``    ``INVx4``              1           upper
``buf2``    ``BUFx2``              1           upper
``buf4``    ``BUFx4``              1           upper
``sdff``    ``SDFHx1``, LVT        1           upper
tie         ``TIELOx1``            1           lower, not a spare
==========  =====================  ==========  ==============================

The combinational spares and the tie cell take the Vt that most of the
level's combinational cells have at global placement, which is RVT at every
level. The spare flop is LVT, as every flop of the design. The spares are
named ``spare_NN_FUNCTION_K`` and the tie nets ``spare_NN_tie_lo``.

The islands are created after global placement and the scan stitching by
``flow/common/spares.tcl``, which finds the rows, macros, halos and fixed
cells by query. The islands take about 1% of the level's cell area at global
placement. About half of them stand on a regular grid over the free rows.
Each grid cell that holds registers of the logic that changes most gets up
to four more islands at its quarter points, the cell with the most such
registers first. No island lies in a macro halo. The top's rows are all in
its channels, so its islands lie in the channel rows beside its port
registers, the register bridge and the crossbar's repeaters, and the
channels keep their width. The islands of each level are listed in the
following table, and each function's count is the island count times the
recipe's.

==============  ==============================  =======  ====  ====  ==========  ======
Level           Denser over                     Islands  Grid  Hot   Spare area  Share
==============  ==============================  =======  ====  ====  ==========  ======
Slice           compare, mask and update        21       7     14    29.4 um2    0.96%
Front end       lane and update hashes, owner   59       27    32    82.6 um2    0.98%
                table, reorder buffers
Top             port registers, register        8        3     5     11.2 um2    0.96%
                bridge
Revision slice  compare, mask and update        28       16    12    39.2 um2    0.97%
Revision front  as the front end                59       27    32    82.6 um2    0.98%
Revision top    as the top                      8        3     5     11.2 um2    0.94%
==============  ==============================  =======  ====  ====  ==========  ======

The combinational spares and the tie cells are fixed and ``dont_touch``, so
repair, resizing and fill leave them alone. The spare flops are fixed but
free of ``dont_touch``, because the tree builder stops on a ``dont_touch``
sink. Their clock pins join the level's clock net before the tree is built,
so the tree builder puts each on its nearest leaf and the timer checks it.
Their data, scan input and scan enable are tied, and they are on no scan
chain until a change uses one and stitches it in by cutting one chain net.
The utilization targets of section 7.6 are of the function's cells. The
utilization check reports each level with and without the spares.

7.8 Metal-only changes
----------------------

A metal-only change is made on a routed, signed-off database, which is kept
as the change's start. A change list names each new or changed gate, its
function and the nets that it cuts and joins. The change stage takes the
nearest free spare of that function, unties and rewires it, and routes the
changed nets with every other net held, so that no neighbour or clock trunk
moves. The change's sign-off compares it with its start for base layers,
ports, pins and outline, holds the count of rerouted nets to the change
list's, and proves the netlist equal to the changed RTL, or to the unchanged
RTL for a timing change. A slice change serves all four instances, and is
complete only when a change run of the top that reads the changed slice's
views passes too. The procedure is given in the integration notes.

A metal-only change adds a spare gate's delay and its wire to a path, about
30 ps at SS for one gate and an island's pitch. A path with less setup
slack than that cannot take a gate in metal alone. The timing triage lists,
for each level of both revisions, the logic whose paths hold less than that
reserve (``runs/timing_triage.rst``).

8 Power grid
============

8.1 Layers
----------

The grid layers are listed in the following table.

==========  ===========================  =====================================
Level       Grid layers                  Supply pins
==========  ===========================  =====================================
Partition   M1, M2, M5, M6               M6
Front end   as a partition, and M5 over  M6
            its register files at a
            1.08 um pitch
Top         channel grid and M7 straps   M7 straps, which are the block's pins
==========  ===========================  =====================================

The partition grid reaches the macros' M4 supply straps from M5. The top
grid ends on M7, because the top may use no higher layer, and its M7 straps
over the partitions are the block's supply pins. The chip feeds them where
its M8 straps cross them, and the top's drop is analysed with its sources at
those crossings.

The M7 straps are 0.544 um wide, under the 0.64 um limit of the layer's
width, and each net has one every 5.4 um. A partition's current enters the
top grid along its M6 supply pins, and the sign-off's analysis draws each
pin's current at the pin's centre, so the drop of the top grid lies mostly
on the M6 pin between that point and the nearest M7 strap of the net. At a
pitch of 10.8 um that run reached 4.3 um and the drop 2.455% of VSS (run
records, static drop of the top grid). At 5.4 um it is at most 2.7 um,
wherever a partition stands.

8.2 Static drop
---------------

The static drop limit of 3% of the supply is divided between the levels,
because a cell in a partition sees the drop of the top grid and of its own
grid in series. The shares are listed in the following table, in millivolts
at the 0.7 V supply of the typical corner, at which the drop is analysed.

===============  =========  ==========
Grid             Share      Drop (mV)
===============  =========  ==========
Each partition   1.0%       7.0
Top grid         2.0%       14.0
Total            3.0%       21.0
===============  =========  ==========

The top grid has the larger share because it carries the current of all five
partitions from the chip's M8. The drop is computed at the workload's power,
with 4 mW for each 256x128 macro and 1.5 mW for each 64x64 macro. That is
32 mW of macro power in each slice, 11 mW in the front end and 139 mW in the
block.

9 Scan and test
===============

Every flop is a scan flop, except the stages of the reset and bit
synchronizers. The chains are listed in the following table, and their
numbering at the top-level ports is given in the interface specification,
section 9.

==========  ======  ============================
Level       Chains  Clock
==========  ======  ============================
Top         8       7 on core_clk, 1 on mgmt_clk
Front end   8       core_clk
Each slice  8       core_clk
Total       48
==========  ======  ============================

Each chain holds flops of one clock domain. No chain ends on the first stage
of a synchronizer, because that stage samples another clock and its value is
not repeatable. Clock gates are ICG cells behind the wrapper
``fte_clock_gate``, with their test enable on ``scan_en``. Chains shift at
200 MHz in ``shift``.

The chains are stitched by location after global placement. After the clock
tree is built, each chain is reordered so that flops under one leaf buffer
follow each other, keeping the chain's flops and path. A shift between two
leaves sees the skew and the derates of both branches and misses hold on
ASAP7's scan flops. ``scan_en`` and ``scan_mode`` get a buffer tree from
design repair after the clock tree, with their case analysis lifted.


A front-end register (``ERR_INJECT``) inverts one or two bits of the next way
that an insert writes, so that correction and detection can be tested from
the ports.

10 Sizes and margins
====================

10.1 Flows and macros
---------------------

Each way holds 1,024 flows (4 slices x 256 buckets), and each way is two
256x128 macros. The flow and macro counts over the accepted range of
``WAYS`` are listed in the following table.

======  =====  ===============  ============  ============
WAYS    Flows  Macros per       Macros in     Row width
               slice            the block     (um)
======  =====  ===============  ============  ============
2       2,048  4                20            83
3       3,072  6                28            124
4       4,096  8                36            166
5       5,120  10               44            207
6       6,144  12               52            249
======  =====  ===============  ============  ============

The block adds two owner-table macros and two reorder buffers to the slices'
macros.

The first synthesis of each level gave the cell counts in the following
table (slow corner, scan flops not yet inserted). The placed counts include
scan flops, taps, port buffers and repair.

==========  ===================  ==============  ====================
Level       First synthesis      Placed          Plan
==========  ===================  ==============  ====================
fte_slice   14,135 cells         18,801          55,000
fte_front   17,769 cells         24,810          40,000
fte         22,695 cells         37,831          18,000
Block                                            about 280,000
==========  ===================  ==============  ====================

The block places at about 137,800 instances, half the plan's estimate,
because the logic that the function needs is smaller than the plan assumed.
A trial synthesis of the slice gave 10,863 cells at 2 ways, 14,041 at 4 and
17,195 at 6. ``WAYS`` is set to 4, because it is the only setting that gives
the 36 macros, and 6 ways would add about 3,000 cells a slice, 16 macros and
a slice wider than its column. No logic is added to reach a size. The row width counts each macro with its 2 um halos (20.72 um). The
outline is drawn for 4 ways. A row of 10 or 12 macros does not fit a 180 um
slice, and 5 or 6 ways would need a new outline.

10.2 Entry and code word
------------------------

A way entry needs 162 bits. The fields are the valid bit (1), the signature
(134), the owner (8), the action (15) and the epoch (4). The signature is the
144-bit key less the 2 slice bits and the 8 bucket bits, and it cannot be
shorter, because only the whole mixed key is a bijection of the key.

Each macro word is one (128,120) SECDED code word. Seven Hamming check bits
cover 127 positions, which hold the 120 data bits and the check bits
themselves, and an overall parity bit makes 128. One code word holds 120 data
bits, fewer than 162. A way therefore takes two macros, whose 2 x 120 = 240
data bits hold the entry with 78 bits reserved.

10.3 Clock period
-----------------

The clock period follows from the packet rate, as derived in the following
table.

=========================================================  ================
Step                                                       Value
=========================================================  ================
Minimum frame with preamble and gap (64 + 8 + 12 bytes)    672 bits
Packet rate at 800 Gb/s                                    1.190 G/s
Lookups at two per packet                                  2.381 G/s
Lookups per lane, over two lanes                           1.190 G/s
Plus a quarter for commits                                 1.488 GHz
Core clock, rounded up                                     1.49 GHz
Period                                                     0.671 ns
=========================================================  ================

At line rate each lane is offered a lookup in 80% of the cycles. The
remaining cycles leave room for the SRAM slots that committed updates take
in the slices.

10.4 SRAM read path
-------------------

The macro's clock-to-output time is 218 ps in its typical Liberty, 240 ps
with the 10% derate and 252 ps with 5% OCV. Of the 671 ps period, 20 ps goes
to setup uncertainty and about 30 ps to the setup of the read register at SS.
That leaves about 369 ps for clock skew and the wire from the macro's pins to
the read register. The read register is therefore placed at the pins, with no
logic before it, and ECC correction starts in the next cycle. The margin is
an estimate, because it rests on the typical-only macro model.

On the address side, the macro's setup time is 50 ps, or 58 ps with derate
and OCV. The lock check and the issue select drive the macro's address and
enable directly in the cycle that ends at edge 6, and the macro samples
them at that edge.

10.5 Slice bandwidth
--------------------

A bucket access reads all eight macros of the slice, which return 8 x 128
= 1,024 bits a cycle into eight decoders, four 134-bit signature compares and
the owner mask. At 1.49 GHz that is 1.53 Tb/s per slice and 6.1 Tb/s for the
block. With uniformly hashed keys, two lookups a cycle load each slice with
0.5 bucket reads a cycle, which leaves the other half of the slots for
updates, lock waits and uneven hashing.

10.6 Port budgets
-----------------

Partition ports are registered at both ends, and each crossing between
partitions is flop to flop through the top. Inside a partition, 30% of the
period (201 ps) is given to a port path, and the rest goes to the top's wire.
Wire delay is estimated at about 0.31 ps per um of repeated M7 at SS, from
the estimate in the design review, row R7 (112 ps for 356 um). The budgets of
the main paths are listed in the following table.

=========================================  ==============================  ============  ========  ==========
Path                                       Budget                          Length        Wire      Result
=========================================  ==============================  ============  ========  ==========
Lookup pin to front-end input register     671 - 270 - 20 - 201 = 180 ps   12 um         4 ps      met
Mailbox pin to front end, unregistered     671 - 360 - 20 - 201 = 90 ps    260 um        81 ps     no margin
Front end to result pin, unregistered      671 - 340 - 20 - 201 = 110 ps   136 um        42 ps     no margin
Mailbox pin to top register                671 - 360 - 20 = 291 ps         at the pin    small     met
Top register to partition                  671 - 20 - 201 = 450 ps         up to 260 um  81 ps     met
Front end to S0, over S3                   671 - 20 - 2 x 201 = 249 ps     about 140 um  44 ps     met
Front end to S2, along the channel         671 - 20 - 2 x 201 = 249 ps     about 180 um  56 ps     met
Register pin to bridge                     4000 - 1800 - 20 = 2,180 ps     at the pin    small     met
=========================================  ==============================  ============  ========  ==========

The mailbox pins are 260 um from the front end (three channels, S0 and S3),
and the result pins 136 um (two channels and S1). Each budget must also hold
the spread of clock arrival between the two levels' registers, up to 5% of
the period (33.6 ps). The unregistered result
path leaves about 50 ps for the top's repeaters and the output stage into
10 fF, which RVT repeaters do not meet with margin. The mailbox and the
result lanes are therefore registered in the top's channels next to their
pins, so that ``mb_ready`` and ``res*_ready`` meet a flop directly. The
mailbox register has a two-entry skid buffer, and each result port a buffer
of ``RP_DEPTH`` entries (section 10.7). This adds one cycle to the latency, which the stage
count of section 3 includes.

10.7 Queue and credit depths
----------------------------

Flow control across a partition edge uses credits. A link carries one word a
cycle when its depth is at least its credit loop, which is counted from the
cycle in which the sender spends a credit to the first cycle in which it can
spend it again. Each crossing of the top takes one cycle, and the credit
pulse is registered at both ends. The request queue's credits do not cross
a partition edge, because the queue and the lanes' issue stage are both in
the front end. The depths, named as in ``fte_pkg``, are
listed in the following table with their planned loops.

===============  =====  ======  ===========================================================
Constant         Depth  Loop    Reason for the depth
===============  =====  ======  ===========================================================
``XQ_DEPTH``     8      2       the queue drains one request a cycle, and the spare entries
                                absorb cycles in which both lanes target one slice; the
                                queue and its counter are both in the front end
``SQ_DEPTH``     8      4       a lock lasts about five cycles, and the spare entries let
                                lookups of other buckets pass those that wait
``RQ_DEPTH``     4      9       one lane's results from one slice can arrive at 0.44 a
                                cycle, above the mean of 0.25 with uniform keys; the
                                front end's ``rs`` input register is one cycle of the loop
``RP_DEPTH``     6      5       each lane must deliver one result a cycle, and one entry
                                covers an added register in the loop
``MQ_DEPTH``     4      4       the mailbox can take one beat a cycle
===============  =====  ======  ===========================================================

The result port loop runs from the reorder-buffer read in cycle 14 through
the front end's output register, the top's port register and the transfer at
the port, and back through the credit registers. The same credit can be spent
again in cycle 19. With two entries a lane could deliver only 2 results in 5
cycles (0.4 a cycle), and the block 0.8 lookups a cycle against the goal of
1.98. The result port buffer must hold at least 5 entries per lane, and this
specification sets 6. The design review, row R16, records the change from the
two entries of the first plan.

10.8 Outstanding lookups
------------------------

Each lane counts its lookups between acceptance and delivery on its result
port, and ``lk*_ready`` falls at 64. The 6-bit lane sequence number and the
64-entry reorder buffer therefore never wrap onto an unread result. At one
lookup a cycle and a latency of 17 cycles, a lane holds 17 lookups in steady
state. The limit of 64 leaves 47 cycles for lock waits, slices that fall
behind and a held result port before the lane stops.

11 Owner revocation revision
============================

11.1 Function
-------------

The owner revocation revision is the final RTL drop. It gives each owner a
4-bit epoch, which a new mailbox command changes. A way stored under an
earlier epoch of its owner no longer matches, and a scrubber in each slice
empties such ways. Sections 1 to 10 hold for this revision except where this
section differs. The interface specification covers both revisions and marks
each difference at the ports and registers.

Each slice holds the epochs of all 256 owners in 256 x 4 flops, which a core
reset clears to 0. An owner's epoch is written when the slice's operation
register takes an epoch operation for that owner (``up_t.op`` = 4,
``UP_EPOCH``), from ``up_t.epoch``, and it applies at once. The epochs cannot
be read through the register port.

The epoch command is mailbox opcode 4, which the base rejects as reserved. It
has two beats, a header whose argument bits [3:0] hold the new epoch and a tag
beat. The front end checks it like an insert and sends the epoch operation to
all four slices (``up_valid`` = 4'b1111). The command commits only when all
four slices have acknowledged it on ``us_*`` with ``US_DONE``. The front end
sends nothing else on ``up_*`` before then, neither an update message nor a
host lookup. The new epoch may be any of the
16 values, and the security processor normally sends the current value plus
one, so that 15 is followed by 0. The message, its checks and its outcomes are
given in the interface specification, sections 4.1 to 4.3.

An insert stores its owner's current epoch in the way's epoch field (entry
bits [161:158]). A way is *stale* when it is valid and not faulty and its
epoch differs from the current epoch of the owner named in its owner field.
The requests that meet a stale way treat it as listed in the following
table.

==========  ==================================================================
Request     Treatment of a stale way
==========  ==================================================================
Lookup      never matches, so a lookup that finds only a stale way with its
            signature misses with action 0, on the lanes and from the
            register port alike
Insert      free, whatever its signature and owner, and never a match. The
            free ways are those that are invalid, faulty or stale, and the
            lowest-numbered is taken.
Delete      no match, so the outcome is not found unless a way that is not
            stale matches. Owner conflict comes only from such a way.
Scrubber    written with the empty code word
==========  ==================================================================

A faulty way is never stale and keeps the treatment of the base. A stale way
does not set ``fault``.

Only the lookup and scrubber rules can be seen at the ports. The front end
sends no insert or delete while a pass runs, and a completed pass leaves no
stale way, so an insert or delete never meets a stale way. The insert and
delete rules are specified for the slice and hold there by construction, and
no run at the ports can check them.

The stale check adds no cycle to a lookup, so the latency stays 17 cycles.
The corrected register holds each way's epoch beside its owner. In the
compare cycle each way's corrected owner field selects its owner's epoch, a
4-bit selection from 256, which is compared with the way's epoch in parallel
with the 134-bit signature compare. The result gates the way's match and
joins the free set that the compare register takes.

Each slice has one scrubber, which is idle except after an epoch operation.
It then makes one pass over buckets 0 to 255, which begins after the slice
has taken the new epoch, and the slice acknowledges the operation on
``us_*`` when the pass has ended. Every epoch operation starts a pass,
including one that writes the epoch already held. For each bucket the scrubber reads
the four ways, finds the stale ways with the epochs current at its compare,
and writes the empty code word (the word of the table sweep) into exactly
those ways. A bucket with no stale way is not written. An idle scrubber
loads no register, so an idle slice passes no edge through its clock gates.

The scrubber holds the bucket lock of section 2.3 from its read to its
write-back, or to its decision when no way is stale, and lookups of the
bucket wait as they do for an update. Scrub operations and update operations
(insert, delete and host lookup) never overlap in a slice, because the front
end sends no operation on ``up_*`` while the slices acknowledge an epoch
operation. The slice therefore keeps one lock entry, which either of them
holds. The bucket of that entry is held in a register, so the lock check
still compares flops within one cycle.

The scrubber's reads and writes share the slice's single SRAM port. A scrub
access takes a cycle in which no lookup issues (an idle slot). Once its
request has waited 8 cycles, it takes the next slot, and lookup issue is
held for that cycle. The port serves its requests in the order listed in the
following table.

=====  ======================================================
Order  Access
=====  ======================================================
1      table sweep after a core reset
2      update write-back
3      update read
4      scrub read or write whose request has waited 8 cycles
5      lookup
6      scrub read or write
=====  ======================================================

Scrub and update accesses never meet, because their operations never overlap.
The forced slot is kept as a guard for the slice on its own. In the block,
a slice issues a lookup only with a result credit of its lane, and the
credits of section 10.7 (4 per lane, loop 9) allow at most 8 lookup issues
in any 9 cycles. An idle slot therefore comes within 9 cycles, so the forced
slot never acts when the slice is driven from the block's ports, and the
pass bound of section 11.2 is met by idle slots alone.

A lookup whose compare comes before its slice takes the new epoch sees the
old epoch, and one whose compare comes later sees the new one. Lookups in
flight when a slice takes the change may therefore see either epoch. A stale
way gives the same outcome whether or not the scrubber has emptied it yet,
because both miss and both are free.

At the ports the new epoch takes effect within 256 core cycles. When every
message and host lookup begun before the command has ended by the edge that
accepts the command's last beat, every lookup accepted on ``lk*_`` 256 or
more core cycles after that edge sees the new epoch in every slice, so a
stale way misses whether or not the scrubber has reached its bucket. The 256
cycles cover the mailbox register, the tag and sequence checks, the crossing
of ``up_*`` and the slice's operation register, and they end long before the
scrubber reaches the last buckets. A lookup accepted after the command's
outcome is readable in ``UPD_STATUS`` sees the new epoch in every slice,
also when other messages were waiting. The interface specification, section
3.5, gives both rules.

A host lookup written while an epoch command waits for its slices is held
until the command commits, because host lookups and messages are served one
at a time (section 2.2). It therefore cannot lengthen a pass, and it sees
the new epoch in every slice. Its result is written after the command's
outcome, within the outcome bound of section 11.2 plus the time of a host
lookup served alone.

At the register port the ID register's revision field reads 1 (0 in the
base), and STATUS bit 1 (update busy) stays 1 while an epoch command waits
for its acknowledgements. No other register changes.

11.2 Epoch wrap
---------------

The epoch has 16 values, so 16 commands bring an owner back to an epoch that
an old way may still carry. A slice acknowledges a command only after a pass
that began after it took the new epoch, and that pass has emptied every way of
the owner whose epoch differs from the new one. The front end commits the
command only after all four slices have acknowledged it, and it sends no
insert or delete before then. When an epoch command commits, every valid way
of the owner therefore carries the current epoch. No way stored under an
earlier epoch is left to match when the epoch comes round to its value again,
however quickly the commands follow each other.

The acknowledgement waits for the pass, so the pass must be bounded under
any lookup load. The worst case for the slice is a lookup that wants every
slot, so that each scrub access waits the full 8 cycles, and a stale way in
every bucket. From the block's ports a scrub access also waits at most 8
cycles, for an idle slot (section 11.1), so the same steps apply. The cycles
of one bucket in that case are derived in the following table from the
slice's pipeline, in which a read passes the issue register, the macro's
read register, the corrected register and the compare register, and a
write-back leaves from its own register.

==================================================================  ======
Step                                                                Cycles
==================================================================  ======
Wait for a read slot, at most                                       8
Read slot, in which the macros and the issue register take the      1
read
Macro read into the read register                                   1
ECC correction into the corrected register                          1
Stale check into the compare register                               1
Decision into the write-back register                               1
Wait for a write slot, at most                                      8
Write slot                                                          1
Total                                                               22
==================================================================  ======

A pass therefore takes at most 256 x 22 = 5,632 cycles of these steps. A
bucket with no stale way ends at its decision, after at most 13 cycles. The
bound is 24 cycles a bucket, or 6,144 core cycles (4.12 us) a pass, from the
cycle in which the slice takes the command to its acknowledgement. It leaves
512 cycles over the derived figure for the scrubber's own steps between
buckets and at the start and end of the pass. The RTL must meet the bound
under any lookup load.

At the ports, the outcome of an epoch command must arrive within 6,400
cycles (4.29 us). The cycles are counted from the later of the edge that
accepts the command's last beat and the edge at which the previous message's
outcome is recorded, or the result of a host lookup served before the
command is written. Commands sent back to back therefore do not add up their
passes. The outcome arrives when ``UPD_STATUS`` and ``UPD_COMMITS`` take it
in the core clock domain. The interface specification, section 4.3, gives
the rule at the register port. The 256 cycles over the pass bound cover the
mailbox register, the front end's tag and sequence checks, the crossings of
``up_*`` and ``us_*``, and the commit.

11.3 Verification
-----------------

The revision runs the base's testbench on its own sources. Every run of the
base applies, except that the revision changes the outcome of opcode 4 and
the ID register's revision field, and the expectations of those two change
with it. A run ``+test=epoch`` is added, which checks the revision from the
ports only. Its cases are listed in the following table.

==================  ============================================================
Case                Check
==================  ============================================================
Revocation          Owners A and B are configured and flows of both are
                    inserted, some in the same buckets. After an epoch
                    command of A, data-plane and host lookups of A's flows
                    miss and B's flows still hit.
Taking effect       A flow of A is stored in bucket 255, the last bucket that
                    the scrubber visits. With no other message or host
                    lookup in the front end, lookups of it accepted 256 or
                    more cycles after the epoch command's last beat, and
                    before the command's outcome is recorded, miss.
Reuse               A bucket whose four ways held flows of A takes four new
                    inserts, which all commit. An insert of an old key of A
                    commits and then hits, and a delete of an old key of A
                    is not found. The pass has emptied those ways by then,
                    so the case checks the pass and not the slice's insert
                    and delete rules for stale ways.
Pass bound          Sixteen more epoch commands of A are sent while both
                    lanes drive lookups at full rate to one slice, each
                    after the previous command's outcome. Before one of
                    them, flows of A are inserted into at least 32 buckets
                    of that slice, so that its pass writes back. Each
                    outcome (outcome 0 in ``UPD_STATUS``, ``UPD_COMMITS`` one
                    higher) arrives within 6,400 cycles of the command's last
                    beat.
Wrap                Flows of A are stored in every slice under one epoch.
                    Right after the commit of the command that brings A's
                    epoch back to that value, 16 commands after their
                    insert, every one of them is looked up and misses.
Host lookup         A host lookup of a flow of A is written while an epoch
                    command of A waits for its slices. Its result is written
                    after the command's outcome, and it misses.
Rejections          An epoch command with a bad tag, a stale sequence, an
                    unconfigured owner or a wrong length gets its outcome and
                    changes no epoch, so the old flows keep their outcome.
Order               Lookups accepted after a command's outcome is readable
                    see the new epoch in every slice.
==================  ============================================================

The lock pipeline model of the *Miramichi-FTE protocol models* is extended
with the scrubber and the epoch command, in a new model that leaves the
base's as it is. It has two owners, two buckets of two ways, one slice and a
1-bit epoch, so that a wrap takes two commands. Cycle by cycle it
holds lookups, an insert or delete with its lock, the scrubber's read and
write-back under the lock, the slot rule with a shorter wait, the epoch
applied at once and the acknowledgement after a pass. It checks that no
stale way matches, that a slice acknowledges only after a pass that began
after the change, that no valid way of the owner carries an old epoch at
the acknowledgement, that no old flow matches after a wrap, and that every
request is answered. The *Miramichi-FTE protocol models*, section 8, records
what it leaves out and its finding, and its section 1 the figures of its
last run. The sign-off's bench check runs ``+test=epoch`` with the bench's
other runs on every level of the revision, and ``runs/signoff.rst`` records
the verdict of each sign-off run.

11.4 Physical
-------------

The revision keeps the outline, partition shapes, pin positions and latency
of the base. The base already carries the epoch field in the entry and in
``up_t``, driven as 0 and unread, so no port or pin changes. The drop adds about 8%
logic, mostly on the slices' hit path. That takes the slices from 59% to
about 64% (59 x 1.08), and to near 65% with the added buffering. As built,
the slice's synthesized logic grew by 33.5% (2,497 to 3,335 um2, 14,373 to
19,209 cells): the 1,024 epoch flops with their 256 row gates take about
370 um2 and the five 256-to-1 selections (four ways and the insert) about
390 um2. The slice therefore places at 78.5% and routes at 82.5% in the
base's outline, with no router fault and positive slack (run R26).

Three attempts at that area were placed (runs P3 to P5,
``runs/final_revision.rst`` section 5). A stale check by the owner and
epoch of the last epoch operation alone, which section 11.2 makes exact,
placed at 71.4%, but a lookup then no longer reads the table, and the
bench no longer catches faults in its rows (mutants 23 of 30). Latch rows
placed at 76.1% outside the scan chains, against full scan. Neither is
taken. The third is: the revision's slice keeps its macros 1 um from its
rows and from the power grid's cells, in place of the 2 um of section 7.6,
which adds 830 um2 of rows, mostly in the channels between the two macros
of a way, where the read and corrected registers stand. The same cells
then place at 67.1% and route at 71.9% (run R36), with the clock tree's
leaves aimed at 45 ps so that it keeps six levels. The table in flops with
its row gates and the five selections take 829 um2, 13.7 points of these
rows, against the estimate of about 8% logic above, so the slice stays
2.1 points over the plan's 65%.

The revision's RTL is frozen at commit fd4eacf, the commit that adds
``eco/final.patch``; later changes of the patch touch only the bench and
one assertion of the slice, which synthesis does not read.

Both revisions build from one checkout, each in its own build folder. The
revision's sources are the base's with the patch ``eco/final.patch``
applied, in a copy that make builds with ``REVISION=final``. The base's
sources are not edited for it, so the base rebuilds unchanged. The
revision has its own sign-off configurations (``fte_slice_final``,
``fte_front_final`` and ``fte_final``) with locked limits equal to the
base's. At every level a ``[frozen]`` table compares its routed layout with
the base's, so that its layouts keep the base's outlines, partition shapes
and pin positions. The top of each revision reads only the partition views
and sign-off reports of the same revision.
