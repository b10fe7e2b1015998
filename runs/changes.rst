=====================================
Metal-only changes on the spare cells
=====================================

The owner revocation revision carries spare cells at every level, and a
change after the base layers are fixed is made in metal and vias alone
(specification, sections 7.7 and 7.8). Two trial changes were made on the revision's
routed layouts with spares: a timing change of the slice, carried through
the top, and a functional change of the front end. This record gives the
stage, the figures of both trials and what was left unchecked.

1 The change stage
==================

``make change CHANGE=NAME REVISION=final`` reads ``tests/cases/change_NAME.txt``
and builds the change in ``build/final/change/NAME``. The level's routed
database, DEF, netlist, parasitics and GDS are copied there once, as the
change's start, and kept when the level is built again
(``CHANGE_SOURCE_DIR`` names another routed level folder). A top's
partitions are copied with its start. The scripts are in ``flow/change/``.

A change list names its level, then one line a gate, as in the following
table.

==================================  =====================================================
Line                                Meaning
==================================  =====================================================
``level LEVEL``                     the level that the list changes
``partition LEVEL CHANGE``          a top takes that partition from change ``CHANGE``
``patch FILE``                      the RTL patch of a functional change
``FUNCTION GATE PIN=NET ...``       a gate on a spare of ``FUNCTION``, with its pins
``takes=INSTANCE/PIN,...``          loads that leave their net for the gate's output
``near=INSTANCE``                   where the spare is measured from
==================================  =====================================================

The functions are the islands' recipe: ``nand2``, ``nor2``, ``aoi21``,
``oai21``, ``ao22``, ``inv2``, ``inv4``, ``buf2``, ``buf4`` and ``sdff``. A net
written ``+NAME`` is made by the change. A load written as a net stands for
every load of that net. The spare is the nearest free one of its function
(``spare_*``, output open) to the loads that the gate takes, or else to the
drivers of its input nets. A list is refused, before anything is copied,
when it names a net, instance or pin that the level lacks, a function with
no spare, or a gate whose nearest free spare lies more than 30 um away,
because that wire would cost more than the 30 ps that a metal-only change
may add.

The stage unties the spare's named inputs from the island's tie net,
rewires it, and writes the patched DEF without wires on the changed nets:
every net that the list names or makes, every net whose loads it takes, and
each tie net that a spare leaves. In a scratch session from that DEF every
other net is made special with its shapes as special wires, and the
changed nets alone are routed globally and in detail. Their wiring is then
spliced into the patched DEF, from which the database, netlist, parasitics,
GDS (the flow's merge) and, for a partition, the LEF and one Liberty view a
corner are written. A list with a patch is synthesized in the change's
folder from a patched copy of the revision's sources.

``make change-slack CHANGE=NAME`` compares the slack of every endpoint with
the start's, in both modes at the slow, typical and fast corners, with the
flow's timing engine and the sign-off's 5% derates. An endpoint counts as
changed where a path to it runs through a changed net, and as coupled where
it runs through a net whose extracted capacitance the new wires moved by
more than 0.01 fF. Every other endpoint must stay within 1 ps of the start.

2 Trial 1: a spare buffer in the slice
======================================

The buffer takes the inverter that tag bit 0 of the corrected register
drives (``_25599_/A`` on ``_00170_``), while the scan chain's load stays on
the flop. The path had 414 ps of setup and 70 ps of hold slack at SS. The
stage took ``spare_14_buf2_0`` (BUFx2, 9.6 um from the pins) and routed 3
nets: ``_00170_``, the new ``change_tag_0`` and ``spare_14_tie_lo``. The
change took 1 min 45 s from the start copy to the views.

The top's change (``change_top_slice_buffer``) reads the changed slice's
LEF, Liberty, GDS and sign-off report and keeps every cell and wire of its
own. Its DEF differs from the start's in the order of one group's members.

The sign-off's frozen figures are given in the following table.

======================  =============  ==========
Figure                  Slice          Top
======================  =============  ==========
``cells_added``         0              0
``cells_removed``       0              0
``cells_resized``       0              0
``cells_moved``         0              0
``nets_rerouted``       3 (goal 3)     0
======================  =============  ==========

The sign-off's worst slack of the slice before (a slack run on the start)
and after is given in the following table, in ps. The top's start was not
run on its own.

============  ===============  ===============  ==================
Corner        Setup func       Hold func        Top after (setup, hold)
============  ===============  ===============  ==================
SS            7.0 / 6.9        10.4 / 10.4      28.8, 21.0
TT            65.9 / 65.9      8.0 / 8.0        113.4, 10.4
FF            94.9 / 94.9      4.0 / 4.0        155.8, 6.1
============  ===============  ===============  ==================

The buffered path went from 414.3 to 368.8 ps of setup at SS, and its hold
from 118.5 to 158.0 ps. Off the changed paths, no endpoint of the slice
moved by more than 0.21 ps, and none of the top by more than 0.45 ps, at
any corner. The new wires coupled to 74 neighbours of the slice, whose
paths moved by up to 2.81 ps (setup into the scan input of
``u_queue.g_entry[7].data_q[149]``, which has over 600 ps to spare).

The runs of the slice and of the top with the checks of a metal-only
change gave the following lines.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 54 s
   PASS  frozen       4 of 4 items passed, 58 s
   PASS  slack        42 of 42 items passed, 88 s
   PASS  routing      6 of 6 items passed, 100 s
   PASS  rtl          7 of 7 items passed, 236 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PARTIAL change_slice_buffer (not signed off): 7 passed

   PASS  slack        45 of 45 items passed, 31 s
   PASS  equiv        6 of 6 items passed, 30 s
   PASS  frozen       4 of 4 items passed, 33 s
   PASS  rtl          6 of 6 items passed, 35 s
   PASS  routing      6 of 6 items passed, 79 s
   FAIL  levels       1 of 2 items passed, 0 s
           fail fte_front: no run of its own has judged this GDS; see 'signoff help levels'

The top's ``levels`` needs a whole run of each partition on the GDS that it
reads. A whole run of the slice change first passed every check but
``record``, which had no row for the change in ``runs/signoff.csv``. It was
run again with ``--record``, which wrote the change's 16 figures there, and
gave ``SIGNOFF PASS change_slice_buffer: 29 passed`` (antenna, rebuilt,
levels, faults and record not applicable), after which the top's item for
the slice passed. The front end's last whole run is older than its spares,
so its item stays failed until the revision's front end is signed off on
the layout that the top change copied. The top's goals need the bench's
figures, so its ``nets_rerouted`` is read from the report by
``make change-trials``.

3 Trial 2: a sticky rejected-update flag in the front end
=========================================================

``tests/cases/change_front_flag.patch`` sets bit 3 of the ``STATUS``
register when an update is rejected and holds it until reset. The netlist
change uses three spares, and their nets tap the register logic at the
following points.

============  ========================  =========================================================
Gate          Spare                     Pins
============  ========================  =========================================================
sdff          ``spare_36_sdff_0``       D from the OAI21, QN is the flag, SE ``net2108``, SI ``_00121_``
oai21         ``spare_36_oai21_0``      the flag, the counter enable ``_16693_``, reset ``net4966``
ao22          ``spare_11_ao22_0``       read mux ``_15790_`` (both A pins), ``STATUS`` decode ``_15725_``, the flag
============  ========================  =========================================================

The flop holds the complement of the flag, so its QN is the flag. The
counter enable of ``upd_rejects`` is also asserted in reset, which the
released reset (``net4966``) then masks. The flop takes the scan chain into
``u_regs.upd_rejects[0]``, whose scan input now comes from the spare's QN.
The stage routed 11 nets, 6 named, 3 made and 2 tie nets, and took under
2 min from the start copy to the views with synthesis and the slack
comparison.

A first version placed the flag logic beside ``u_regs.cr_rdata[3]``. Its
wire back to the counter enable, 60 um long, cost the ``upd_rejects``
counter 104 ps and left it at -5.9 ps at SS. The flag logic was moved
beside the counter, where it taps the enable and a two-pin reset net, and
the counter then lost 10.5 ps (98.6 to 88.1 ps). The read of bit 3 went
from 110.8 to 17.9 ps of setup at SS, with the AO22 10.6 um from the mux.

The frozen figures were 0 cells added, removed, resized or moved, and 11
nets rerouted (goal 11). The sign-off's worst slack before (a slack run on
the start) and after is given in the following table, in ps.

============  ===============  ===============
Corner        Setup func       Hold func
============  ===============  ===============
SS            -1.3 / -1.8      29.2 / 29.2
TT            55.0 / 54.7      17.2 / 17.0
FF            79.4 / 80.0      5.0 / 5.7
============  ===============  ===============

The change's run gave the following lines.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 28 s
   PASS  equiv        6 of 6 items passed, 119 s
   PASS  frozen       4 of 4 items passed, 128 s
   PASS  rtl          6 of 6 items passed, 142 s
   FAIL  slack        41 of 42 items passed, 201 s
           fail setup/func/SS: -0.00177 ns (at least 0), rs_data[57] to u_queues.arrived_data[57]$_DFF_P_/D; 13 of 28099 endpoints miss, by 0.01395 ns in all
   PASS  routing      6 of 6 items passed, 321 s
   PASS  goals        3 of 3 items passed, 0 s

The slack check fails on the start's own misses. The front end with spares
misses setup at SS by 1.3 ps on the same endpoints (``rs_data[57]`` into
``u_queues.arrived_data[57]`` first), none of which the change touches. The
change moved that endpoint by 0.5 ps in the sign-off's timing, and the
flow's timing moved no endpoint off the changed and coupled paths by more
than 0.71 ps at any corner. The new wires coupled to 337 neighbours, whose
paths moved by up to 3.56 ps. The shift through every chain passes on the
changed netlist, with the spare in its chain's inverting count:

.. code-block:: text

   spare flops: 59, 1 of them on a chain
   13927 scan flops in 8 chains, 3596 shift cycles, 4 s
   scan shift: PASS (fte_front)

4 Runs on release 1.1's layouts
===============================

Sections 2 and 3 give the first runs, whose starts were earlier layouts of
the spare cells, on which the front end still missed setup. Run S29 of
release 1.1 made both trials again by ``make change-trials`` from the
release's own layouts (``runs/signoff.rst``, section 12), with the
following results (setup SS / hold FF, ps).

======================  =================  ======================  =================================
Change                  Frozen figures     Slack after             Verdict
======================  =================  ======================  =================================
``slice_buffer``        0 / 0 / 0 / 0, 3   +13.2 / +5.1            SIGNOFF PASS, whole run
                        rerouted (goal 3)  (start +13.2 / +4.7)
``top_slice_buffer``    0 / 0 / 0 / 0, 0   +19.3 / +8.0            every check but ``levels``, which
                        rerouted           (start +19.3 / +8.0)    fails on the front end's verdict
``front_flag``          0 / 0 / 0 / 0, 11  +4.2 / +5.8             passed on the working build, see
                        rerouted (goal 11) (start +3.1 / +5.7)     below
======================  =================  ======================  =================================

The frozen figures are cells added, removed, resized and moved, then the
rerouted nets. The slack comparison of each change with its start passed in
S29, and the shift through every chain passed on the front end's changed
netlist. In S29 the front end's sign-off run could not start, because the
change's rule did not make the patched sources and their synthesis in a
clean build. With the rule corrected, the change was made again on the
working build, whose layouts are the release's, and its run passed
``frozen``, ``equiv``, ``rtl``, ``routing``, ``slack``, ``placement`` and
``goals``.

5 Open items and what was not checked
=====================================

The top's ``levels`` fails on the front end's verdict, which fails on its
``tool:`` mutant row, as the top itself does. The trials with the
corrected rule have not been run from a clean clone. Only the checks that
judge a metal-only change were run on the top and the front end, with
``placement`` for the area goal. The slice's coverage of spares is uneven:
its islands stand only in the rows above the macros, so the logic in the
channels between them has no spare within 30 um
(``tests/cases/change_bad_reach.txt`` uses such a net). No bench ran on the
changed front end, whose bench would read the new bit in ``STATUS``, and
the specification's register table does not name it. Coupling from the
new wires moves neighbours by up to a few ps, above the 1 ps that holds
elsewhere.

6 Commands
==========

.. code-block:: sh

   make change change-slack REVISION=final CHANGE=slice_buffer
   make change change-slack REVISION=final CHANGE=top_slice_buffer
   make change change-slack REVISION=final CHANGE=front_flag
   signoff run signoff/change_slice_buffer.toml --only frozen,equiv,rtl,routing,slack,placement,goals --out build/signoff/change_slice_buffer
   signoff run signoff/change_slice_buffer.toml --record --out build/signoff/change_slice_buffer
   signoff run signoff/change_top_slice_buffer.toml --only frozen,equiv,rtl,routing,slack,placement,levels --out build/signoff/change_top_slice_buffer
   signoff run signoff/change_front_flag.toml --only frozen,equiv,rtl,routing,slack,placement,goals --out build/signoff/change_front_flag
   make scan-check-fte_front REVISION=final SCAN_NETLIST=build/final/change/front_flag/results/final.v
   make change-refusal REVISION=final
   make change-trials REVISION=final
