===============================
Miramichi-FTE integration notes
===============================

1 Design
========

Miramichi-FTE is the flow-table lookup engine of one 800 Gb/s pipeline of
the DPU, built in ASAP7 for 1.49 GHz at the slow corner. It is delivered as
one hard block, ``fte``, which holds four slice partitions and a front-end
partition. The block is an L around the inline crypto engine and routes on
M1 to M7. A lookup accepted on a lookup lane is answered on the result lane
of that lane 17 core cycles later when nothing contends (*Miramichi-FTE
interface specification*, section 3.2).

Two revisions are delivered, the base and the owner revocation revision.
They have the same outline, pins, clocks and port budgets, and differ in
function as section 9 describes. Every figure in these notes that was read
from a build is the base's, and its source is named with it.

2 Outline and keep-out
======================

The die outline is the polygon listed in the following table, read from the
routed DEF of the base (``build/fte/results/final.def``). Coordinates are in
um from the block's origin, counterclockwise from the origin.

======  ================
Corner  Position (um)
======  ================
1       (0, 0)
2       (368.496, 0)
3       (368.496, 136.128)
4       (178.272, 136.128)
5       (178.272, 506.52)
6       (0, 506.52)
======  ================

The bounding box is 368.496 x 506.52 um, and the L covers 116,193 um2
(*Miramichi-FTE specification*, section 7.1). The notch is the rectangle
from (178.272, 136.128) to (368.496, 506.52), 190.224 x 370.392 um, and it
is reserved for the inline crypto engine. The layout lies within the L, so
nothing of the block stands in the notch, and no pin lies on the two edges
that face it (corner 3 to 4 and corner 4 to 5). The partitions of the west
arm reach the notch's west edge with no channel, so any spacing that the
chip's own rules need between the block and the crypto engine must be kept
inside the notch.

The block's abstract (section 8) takes the bounding box as its size,
because a LEF macro is a rectangle. Its obstructions are cut to the L, so
the notch is free on every layer, and they cover M1 to M7 only. M8 and above are free over the whole
block for the chip's routing and supply straps.

3 Pins
======

The signal pins are placed by interface as listed in the following table,
read from the routed DEF of the base. Positions are the pins' centres along
their edge in um, and the port functions are given in the interface
specification, section 2. The west edge carries 358 pins, the north edge
148 and the south edge 198.

==========================================  =====  =====  ==================
Ports                                       Edge   Layer  Position (um)
==========================================  =====  =====  ==================
``lk1_*``                                   west   M4     y 137.29 to 190.76
``core_rst_n``                              west   M4     y 191.05
``core_clk``                                west   M4     y 191.34
``lk0_*``                                   west   M4     y 191.68 to 245.15
``mb_*``                                    north  M5     x 13.55 to 93.52
``mgmt_clk``, ``mgmt_rst_n``                north  M5     x 96.64, 97.60
``reg_*``                                   north  M5     x 98.60 to 176.75
``scan_en``, ``scan_mode``                  south  M5     x 13.45, 14.46
``scan_*`` of chains 0 to 31 and 40 to 47   south  M5     x 15.42 to 93.61
``res0_*``                                  south  M5     x 96.54 to 136.28
``res1_*``                                  south  M5     x 137.10 to 176.84
``scan_*`` of chains 32 to 39               south  M5     x 193.74 to 269.87
==========================================  =====  =====  ==================

The lookup lanes face the parser on the west edge, and the mailbox and the
register port sit on the north edge of the west arm. The result lanes leave
the south edge below the west arm. The scan pins of chains 32 to 39 belong
to the slice in the south arm and lie below it. The supply pins are given in
section 7.

4 Clocks and resets
===================

4.1 Clocks
----------

The block has two clocks, which are asynchronous to each other, as listed
in the following table. Both must run during a reset of either domain.

============  ===========  ============  ==========================================
Clock         func period  shift period  Domain
============  ===========  ============  ==========================================
``core_clk``  0.671 ns     5.0 ns        everything but the register-port handshake
``mgmt_clk``  4.0 ns       5.0 ns        register-port half of the register bridge
============  ===========  ============  ==========================================

The port budgets of section 5 count from the mean clock arrival at the
block's port registers. For ``core_clk`` that mean is 388.3 ps at SS,
293.6 ps at TT and 239.0 ps at FF from the clock pin, over the top's 241
port registers, as written beside the top's timing views by ``make
handoff`` (``build/fte/views/fte_slow.latency``, ``fte_typ.latency`` and
``fte_fast.latency``). In the owner revocation revision the mean is 374.2
ps at SS, 283.7 ps at TT and 232.2 ps at FF over the same 241 registers,
taken from the loads of the clock pin with the edge that the constraints'
driving cell gives them (``build/final/fte/views``, run R36, whose slices'
clock trees are 218 to 229 ps deep against 196 to 216 ps in R30). For
``mgmt_clk`` the mean is stated only by the
reference pin of the hand-off constraints (section 5). The chip's clock to
the block's neighbours must be balanced to the clock pin plus the mean
arrival at the corner in question, and not to the clock pin alone.
Setup uncertainty is 20 ps and hold uncertainty 8 ps in both modes, with
5% OCV on cells and nets.

4.2 Resets
----------

Each clock domain has an active-low asynchronous reset, as listed in the
following table (specification, sections 5.1 and 5.2).

==============  ==========  ==============  ===================================
Reset           Domain      Minimum length  Release
==============  ==========  ==============  ===================================
``core_rst_n``  core_clk    16 ns           two ``core_clk`` edges after the
                                            pin rises
``mgmt_rst_n``  mgmt_clk    16 ns           two ``mgmt_clk`` edges after the
                                            pin rises
==============  ==========  ==============  ===================================

The minimum length holds for either reset alone and for both together, and
both clocks must run throughout, because the register bridge carries each
reset into the other clock's half. Each reset pin reaches only the
asynchronous pins of two-stage synchronizers, within one core period
(0.671 ns) of the pin, and the release needs no timing at the pin. While its
domain is in reset no port accepts a transfer. After ``core_rst_n`` is
released the tables are swept for 256 core cycles, and ``lk*_ready`` and
``mb_ready`` stay 0 until the sweep has ended (interface specification,
section 7).

5 Port budgets
==============

Each interface has the external delays listed in the following table, for
both directions of its ports, with a minimum external delay of 0 on every
port (specification, section 4). The figures are the external share of the
clock period, counted from the mean clock arrival of section 4.1.

===================  ==========================================  ============  ===========
Interface            Ports                                       Clock         External
                                                                               delay
===================  ==========================================  ============  ===========
Lookup lanes         ``lk0_*``, ``lk1_*``                        ``core_clk``  270 ps
Result lanes         ``res0_*``, ``res1_*``                      ``core_clk``  340 ps
Mailbox              ``mb_*``                                    ``core_clk``  360 ps
Register port        ``reg_*``                                   ``mgmt_clk``  1.8 ns
Scan, in ``shift``   ``scan_in[*]``, ``scan_out[*]``             the chain's   2.0 ns
                                                                 clock
===================  ==========================================  ============  ===========

Inputs are timed with a ``BUFx2_ASAP7_75t_R`` driver and outputs with a
10 fF load. The chip's drivers must be at least as strong, and its loads no
larger. The scan ports are timed in ``shift`` only, and ``scan_en`` and
``scan_mode`` are static in each mode. The hand-off constraints (section 8)
state each budget with a reference pin, a register clock pin of the top
near the mean arrival, so that they load in any timer without the
project's scripts.

6 Test
======

Every flop is a scan flop except the stages of the synchronizers. The scan
ports and the modes are listed in the following table (specification,
section 4, and interface specification, section 9).

=========  ============  =============  ==========================================
Mode       ``scan_en``   ``scan_mode``  Behaviour
=========  ============  =============  ==========================================
``func``   0             0              functional use
``shift``  1             1              all 48 chains shift one bit on each rising
                                        edge of their clock, at 200 MHz, and every
                                        synchronized reset is held inactive
=========  ============  =============  ==========================================

Each chain holds flops of one clock and runs from ``scan_in[n]`` to
``scan_out[n]``. The chains are listed in the following table, with their
lengths counted in the routed netlists of the base
(``build/<level>/results/final.v``).

==================  ==========  ============  ==========================================
Chains              Level       Clock         Flops in each chain
==================  ==========  ============  ==========================================
0 to 6              top         ``core_clk``  131
7                   top         ``mgmt_clk``  81
8 to 15             front end   ``core_clk``  1,733 (8, 10, 12, 14), 1,734 (9, 11, 13, 15)
16 + 8n to 23 + 8n  slice n     ``core_clk``  613, and 614 in the last chain of each slice
==================  ==========  ============  ==========================================

The longest chain has 1,734 flops, so one load takes 1,734 shift cycles
(8.67 us at 200 MHz). Both clocks shift from their own pins, and chain 7 is
the only chain on ``mgmt_clk``. The owner revocation revision adds flops to
the slices, so its chain lengths are read from its own netlists.

7 Power
=======

7.1 Supply pins
---------------

The supply pins are the top's M7 straps, listed in the following table from
the routed DEF of the base. The chip feeds them where its M8 straps cross
them. Every strap is 0.544 um wide, and the straps of each net stand
5.4 um apart, with those of VDD and VSS alternating 2.7 um apart.

=====  ======  ========================  ========================  ================
Net    Straps  Over the west arm         Over the south arm        x range (um)
=====  ======  ========================  ========================  ================
VDD    68      32, y 0.531 to 505.989    36, y 0.531 to 136.056    4.968 to 367.312
VSS    68      33, y 0.531 to 505.989    35, y 0.531 to 136.056    2.268 to 364.612
=====  ======  ========================  ========================  ================

7.2 Static drop
---------------

The static drop limit of 3% of the supply is shared between the levels,
because a cell in a partition sees the drop of its own grid and of the top
grid in series. The shares are listed in the following table (specification,
section 8.2), at the 0.7 V supply of the typical corner.

==============  =====  =========
Grid            Share  Drop (mV)
==============  =====  =========
Each partition  1.0%   7.0
Top grid        2.0%   14.0
Total           3.0%   21.0
==============  =====  =========

The drop is computed at the workload's power, with 4 mW for each of the 34
``fakeram_256x128`` macros and 1.5 mW for each of the 2
``fakeregfile_64x64`` macros, which is 139 mW of macro power in the block.
The shares count from the M7 straps where the chip's M8 crosses them, so the
drop of the chip's own grid comes on top of them.

The sign-off read the figures in the following table on the base (*Sign-off
runs of the routed levels*, section 6, runs S8, S9 and S11). The project's
own check of the total drop, the partition's and the top grid's together,
read at most 1.65% on the same layouts, on VDD in the slice S0.

=========  ==============  ========
Level      Drop VDD (%)    Power
                           (mW)
=========  ==============  ========
Slice      0.39            71.1
Front end  0.50            58.2
Top        1.24            346.8
=========  ==============  ========

8 Timing views and corners
==========================

8.1 Hand-off folder
-------------------

``make handoff`` writes one folder a level, ``build/handoff/<level>``, and
``make handoff-<level>`` writes one of them. With ``REVISION=final`` they
are written for the owner revocation revision under ``build/final/handoff``.
Each file follows only its own sources, so a level that was not routed again
keeps its files. The chip takes the top's folder, ``fte``. The partitions'
folders serve timing across the hierarchy, in which each partition's SPEF is
read at its instances. Each folder holds the files listed in the following
table.

================================================  ==================================================
File                                              Contents
================================================  ==================================================
``<level>.gds``                                   layout, the top's with the partitions' in it
``<level>.lef``                                   abstract with pins and obstructions
``<level>_ss.lib``, ``_tt.lib``, ``_ff.lib``      timing model of the level in ``func``, one a corner
``<level>.v``                                     routed netlist, the top's with the partitions as
                                                  cells
``<level>.spef``                                  extracted parasitics of the routed level
``<level>_ss.spef``, ``_tt.spef``, ``_ff.spef``   links to ``<level>.spef``
``<level>.func.sdc``, ``<level>.shift.sdc``       constraints of each mode
``SHA256SUMS``                                    checksums of the files above
================================================  ==================================================

8.2 Corners
-----------

The corners are those of the kit's standard-cell Liberty, as listed in the
following table, with each corner's process, voltage and temperature read
from the models. Setup and hold are signed off at SS and at FF, in both
modes.

======  =========  =======  ===========
Corner  Process    Supply   Temperature
======  =========  =======  ===========
SS      slow       0.63 V   100 C
TT      typical    0.70 V   25 C
FF      fast       0.77 V   0 C
======  =========  =======  ===========

The kit's flow has one set of extraction rules, which holds one RC corner,
so one extraction serves every corner and the three SPEF names point to it.
No other RC corner is given. The SRAM macros have a typical view only, which
serves every corner with a 10% derate in the constraints, so every figure
that rests on the macros' arcs is an estimate (specification, section 6).

8.3 Models and constraints
--------------------------

Each timing model is written in a tool session of its own, with only its
corner's libraries and the level's extracted parasitics loaded, from the
functional constraints without their driving cells. The clock's source
latency is taken out, so the model's arcs hold the level's own clock tree.
The top's model covers the whole block, partitions included. There is no
model in ``shift``, which is timed on the netlist with ``<level>.shift.sdc``.

The constraints of each mode are the project's own, read over the routed
level and written out. Each port budget then names its reference pin, and
each driving cell is named without its library, so that the file loads with
the models of any corner.

The partitions' abstracts obstruct M1 to M6 (slice) and M1 to M5 (front
end, whose M6 holds only its supply straps), and they are used by the top
alone. The top's abstract is described in section 2.

9 Revisions
===========

The owner revocation revision gives each owner a 4-bit epoch, which a new
mailbox command changes, and a way stored under an earlier epoch of its
owner no longer matches (specification, section 11.1). It keeps the base's
outline, partition shapes, pin positions, clocks, port budgets and lookup
latency of 17 cycles (specification, sections 11.1 and 11.4). The
differences seen at the block's ports are listed in the following table
(interface specification, sections 4.1, 4.3 and 8.2).

================================  =========================  =====================================
Item                              Base                       Owner revocation revision
================================  =========================  =====================================
Mailbox opcode 4                  reserved, rejected as a    epoch command of two beats, the
                                  bad message (outcome 7)    header with the new epoch in argument
                                                             bits [3:0] and a tag beat
Outcome of an epoch command       none                       recorded within 6,400 core cycles
                                                             (4.29 us), after every slice has
                                                             scrubbed its stale ways
``ID`` bits [3:0], revision       0                          1
``STATUS`` bit 1, update busy     1 while a message is       also 1 while an epoch command waits
                                  processed or waits         for the acknowledgements of the
                                                             four slices
================================  =========================  =====================================

Every other port and register behaves alike in both revisions. The
revision adds a third to the slices' logic (section 11.4 of the
specification), and its slices keep their macros 1 um from the rows, not
2 um, so its timing models,
netlists, parasitics and scan chain lengths are its own. They are built
with ``make REVISION=final handoff`` and must not be mixed with the base's.

10 Spare cells and metal-only changes
=====================================

10.1 Spare inventory
--------------------

Every level of both revisions carries islands of spare cells, so that a
change after the base layers are fixed can be made in metal and vias alone.
Each island holds two ``NAND2x1``, two ``NOR2x1``, one each of ``AOI21x1``,
``OAI21x1``, ``AO22x1``, ``INVx2``, ``INVx4``, ``BUFx2`` and ``BUFx4`` in
RVT, one LVT scan flop ``SDFHx1`` and a tie-low cell that holds every spare
input (*Miramichi-FTE specification*, section 7.7). The spares of each level
are counted in the following table.

================  =======  =====  =====  =====  =====  ====  =====  =====  =====  =====  =====
Level             Islands  NAND2  NOR2   AOI21  OAI21  AO22  INVx2  INVx4  BUFx2  BUFx4  SDFH
================  =======  =====  =====  =====  =====  ====  =====  =====  =====  =====  =====
``fte_slice``     21       42     42     21     21     21    21     21     21     21     21
``fte_front``     59       118    118    59     59     59    59     59     59     59     59
``fte``           8        16     16     8      8      8     8      8      8      8      8
``fte_slice``,    28       56     56     28     28     28    28     28     28     28     28
revision
``fte_front``,    59       118    118    59     59     59    59     59     59     59     59
revision
``fte``,          8        16     16     8      8      8     8      8      8      8      8
revision
================  =======  =====  =====  =====  =====  ====  =====  =====  =====  =====  =====

The spares are named ``spare_NN_FUNCTION_K``, and island ``NN``'s tie net
is ``spare_NN_tie_lo``. The combinational spares and the tie cells are fixed
and ``dont_touch``. The spare flops are clocked by ``core_clk`` from the
nearest leaf of the level's tree and are on no scan chain. Each hand-off
folder holds its level's inventory, ``<level>.spares.txt``, one line a cell
with its function, cell, island and place, beside the routed DEF and
database that a change starts from (section 8.1). The top's islands lie in
its channel rows, in the north channel beside the mailbox port and the
register bridge, in the south channel beside the result ports, and between
S1 and S2 beside the crossbar's repeaters.

10.2 Making a change
--------------------

A change is written as a change list, ``tests/cases/change_NAME.txt``,
whose first line names the level and, for a functional change, a further
line names the RTL patch. Each further line is one gate: its spare function
(``nand2``, ``nor2``, ``aoi21``, ``oai21``, ``ao22``, ``inv2``, ``inv4``,
``buf2``, ``buf4`` or ``sdff``), a name, and its pins as ``PIN=NET``, where
``+NAME`` is a net that the change makes. ``takes=INSTANCE/PIN`` moves a
load onto the gate's output, and ``near=INSTANCE`` places the gate by that
cell when no load is moved. A change of a slice is run with the following
command, and the top is carried along by a list with the line
``partition fte_slice NAME``.

::

  make change CHANGE=NAME REVISION=final

The stage copies the level's routed database and DEF into
``build/final/change/NAME/start`` once, as the change's start. It takes
the nearest free spare of each function, unties and rewires it, and routes
the changed nets in a session of their own in which every other net is held
with its shapes, then splices their wiring back into the DEF. It writes the
database, DEF, netlist, parasitics, GDS and, for a partition, its abstract
and timing views. A list that names a net or pin that does not exist, or a
function with no free spare within 30 um of the gate's pins, is refused
with a message before anything is written (``make change-refusal`` shows
it on three such lists).

Each change has its own sign-off configuration, ``signoff/change_NAME.toml``,
which includes the revision's locked limits. Its ``[frozen]`` table compares
the change with its start for base layers, ports, pins and outline, and a
goal holds the number of rerouted nets to the change list's. ``equiv`` and
``rtl`` compare the netlist with the changed RTL, or with the unchanged RTL
for a timing change. A slice change is complete only when the change run of
the top, which reads the changed slice's views, report and RTL and is frozen
against the top's routed database, passes too. The two trial changes of the
project, a spare buffer in the revision's slice carried to its top and a
status flag with a spare flop in the revision's front end, are recorded in
``runs/changes.rst``.

10.3 Timing triage
------------------

A spare gate and an island's pitch of wire cost about 30 ps at SS, so a
path with less setup slack than that cannot take a gate in metal alone. The
logic of each level that holds such paths is listed in
``runs/timing_triage.rst`` (``make timing-triage``). In every level it is
mostly the port registers behind the port budgets: the slices' request and
update inputs, the front end's lane, slice result and status inputs and its
request outputs, and the top's mailbox inputs. In the revision's slice it
also holds the compare stage's corrected signatures.

11 Release and open items
=========================

Release 1.1 is commit ef96dcd. It adds the spare cells of every level, the
change stage and its two trial changes (section 10) to release 1.0, with
the same RTL, outlines, pins and latency. Its layouts are those of run R39
(*Spare cells: layouts and runs*, section 4). Run S29 judged it from a
clean clone by ``make signoff`` with the release bars and rebuilt every
layout byte-equal to R39's, GDS time stamps aside. The levels gave release
1.0's verdicts. The revision's top also failed ``record`` on one figure,
which was recorded afterwards, and the base failed one item of the port
skew check. The hand-off views are built by ``make handoff`` and ``make
REVISION=final handoff`` (section 8.1), whose folders now hold each level's
routed DEF, database and spare inventory as well.

Release 1.0 is commit 798131c and holds both revisions without spare
cells. Run S27 judged it from a clean clone by ``make signoff`` with the release bars, which rebuilt
every layout byte-equal to the signed-off one (*Sign-off runs of the routed
levels*, section 11). The hand-off views of each revision were then built
in the same clone by ``make handoff`` and ``make REVISION=final handoff``
(section 8.1), into ``build/handoff`` and ``build/final/handoff``. Their
checksums are kept in ``runs/release_1.0_handoff.txt``. A rebuild from the
same commit gives the same files but for the time stamps inside the GDS.

Neither revision is signed off. In S27 both slices gave SIGNOFF PASS, each
front end failed on its mutant row alone and each top on ``levels`` alone,
which reads the front end's verdict. Every project check passed, with the
revision slice's utilization open on its listed row. The open items are
listed in the following table.

==========================================  ==================================================
Item                                        State
==========================================  ==================================================
Front-end mutant score, both revisions      25 of 30 against 26, a ``tool:`` row in
                                            ``signoff/pending`` (the command's proofs ignore
                                            ``patience``). The project's clock gate check,
                                            which judges the front end's gates against the
                                            specification's clock gate table, stands in
                                            (``runs/gate_check.rst``)
Revision's slice utilization                67.2% of the function's cells placed (67.8%
                                            with the spare cells) against the plan's 65%,
                                            after three attempts, of which the best (1 um
                                            macro halos, run R36) is taken
                                            (``runs/final_revision.rst``, section 5)
Base's port-register skew at ``u_front``    33.6 ps at SS in release 1.1 (run S29) against
                                            5% of the period, 33.55 ps; the revision's is at
                                            most 22.7 ps (*Sign-off runs of the routed
                                            levels*, section 12). Listed in
                                            ``signoff/pending`` as
                                            ``port_skew_u_front_func_slow_fte``
==========================================  ==================================================

The revision's slice held +1.0 ps of hold at its request inputs in
release 1.0 (run S24). Its input ports now get a hold repair of their own,
and the sign-off reads +4.7 ps there on run R39 (run S28), so the item is
closed.
