====================================
Sign-off runs of the routed levels
====================================

1 Runs S1 to S4
===============

The sign-off command was run in full on every level, one run at a time,
after the layouts of runs R3 (partitions) and R8 to R11 (top). Each run's
findings were mended in the layout and its scripts, and the next run was
made on the rebuilt levels. The RTL did not change after commit c45f747.

S1 and S2 judged the partitions of R3. The slice failed three checks:

.. code-block:: text

   fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input":
        up_data[11], up_data[12], up_data[13], up_data[14]
   fail slew/func/SS: 5 pins over; worst u_compare.done_action[1]$_DFF_P_/SE 0.3486 ns (at most 0.32)
   fail hold/func/FF: -5.1e-05 ns (at least 0), u_update.write_data[86]$_DFF_P_/QN to
        u_array.g_way[3].g_word[0].u_sram.u_macro/wd_in[86]

The four bits are the owner epoch of the update word, which the base
revision drives as 0 and does not read, and the front end's ``cr_addr[1:0]``
select no register; both are now listed with their reason. Design repair
never saw ``scan_en``, which the functional constraints hold by case
analysis, and one of its branches ran 90 um to three flops that placement had
moved. It is now repaired after the clock tree with the case analysis lifted,
a fifth of each slew limit in hand and wires cut at 50 um. The hold margin
of repair went from 6 to 10 ps. The front end also dropped 1.61% of its supply
at its register files, which met only one or two of the core's M5 straps;
they now get straps of their own at 1.08 um.

S3 judged the top of R8 for the first time. Its crossings check found the
register bridge's toggles and words, the raw reset into each partition and
the scan inputs unlisted; they are now listed with their reasons. The
``scan_en`` tree missed the slew limit at the crossbar's flops (484 ps at
SS), and VSS dropped 2.45% against the top's 2% share, at the centre of S2.

2 Last runs
===========

The runs on commit 80b87eb (layout R11) gave the verdicts in the following
table. The top of that layout had M7 straps 1.088 um wide.

===========  ==================  =========================================================
Level        Verdict             Checks failed or open
===========  ==================  =========================================================
fte_slice    FAIL                record (no recorded figures yet)
fte_front    FAIL                record; mutants 23 of 30, open in ``signoff/pending``
fte          FAIL                ir (VSS 2.24% at the centre of S2, at most 2%); drc (65
                                 markers of M7.W.2, M7 wider than 0.64 um, on those straps);
                                 levels (the partitions' verdicts); record
===========  ==================  =========================================================

Every other check passed at every level (the top ran 35 minutes in 12.6 GB):
timing at SS, TT and FF in both
modes, clocks, port budgets, electrical, crossings, equivalence, gate-level
simulation, routing, DRC, LVS (the kit has no LVS deck, so the GDS's metal
and vias were traced to the cells' pins), placement, grid and static drop in
the partitions. The main figures are listed in the following table.

===========  ==========  ==========  ==========  ============  ===========
Level        Setup (ps)  Hold (ps)   Power (mW)  Cell area     Drop VDD /
                                                 (um2)         VSS (%)
===========  ==========  ==========  ==========  ============  ===========
fte_slice    +4.0        +8.7        71.0        3,282         0.40 / 0.42
fte_front    +10.2       +9.8        46.9        3,968         0.67 / 0.76
fte          +27.1       +5.6        345.9       6,079         1.83 / 2.24
===========  ==========  ==========  ==========  ============  ===========

Slack is sign-off's worst over every mode and corner. Figures that rest on
the SRAMs' typical-only views are estimates.

3 Open after these runs
=======================

The M7 straps went back to 0.544 um, the width of S3, whose DRC passed. The
top was routed again (run R12: setup +5.5 ps at SS, hold +10.3 ps at FF, no
router fault), and only the ``ir`` check was run on it, which read VSS
2.455% at the centre of S2. The full sign-off of that last top layout, DRC
included, has not been run.

The top's static drop on VSS stays over its share. Doubling the width of the
M7 straps took it only from 2.45% to 2.24%, and VDD from 1.96% to 1.83%, so
most of the drop does not lie in the top's straps or in the vias down to the
partitions' M6 pins. The worst point of every partition is its centre, where
the command draws the partition's current; the partitions' own grids, which
pass at 0.4 to 0.8%, and the way the top's analysis reaches that point have
not been looked into yet.

The record check needs a run with ``--record`` on the final layout, whose
figures are then committed in ``runs/signoff.csv``.

4 Runs S5 and S6, after the repartition
=======================================

S5 ran the whole sign-off on the slice of run R15 (commit 78eb4e2 and the
scan reorder of commit 074d54e, which left its layout unchanged), first with
``--record``, which wrote the slice's figures to ``runs/signoff.csv``, and
then again once the open ``record`` row was gone:

.. code-block:: text

   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS fte_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

S6 ran it with ``--record`` on the front end of R15, whose clock gates were
copied by their registers. Every check passed but the mutants, which stand
as a ``tool:`` row (``runs/front_mutants.rst``):

.. code-block:: text

   OPEN  mutants      1 of 2 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN fte_front (not signed off): 26 passed; open: mutants

The equivalence tool could not pair the 481 copied gates with the RTL's, so
the front end's gates are no longer copied, and its layout changed after S6.
S6 was not run again on the final front end, and no whole run of the top was
made on the 12 um floorplan. The top's ``levels`` check needs a passing run
of each partition on the same GDS, so it stays open.

5 Run S7, the top on the layout of R22
======================================

S7 ran the whole sign-off on the top of run R22 (commit b9d5a46) with
``--record``, four cores beside the CI steps. Every check that had ended when
this record was written passed but ``ir``:

.. code-block:: text

   PASS  slack        PASS  clocks       PASS  electrical   PASS  equiv
   PASS  routing      PASS  lvs          PASS  gatesim      PASS  mutants
   FAIL  ir           2 of 3 items passed
         fail pending/*: nothing fails under the pending row fte:ir: remove the row

The ``ir`` check read 0.46% of VDD, but ``tests/scripts/ir_path.py`` refuses
its files: no partition had a power run on its current GDS (the front end
changed after S6), so the partitions drew no current, and the top's drop is
not judged by this run. ``fte:ir`` therefore stays open with that reason.
The ``drc``, ``levels`` and ``record`` checks had not ended after 47
minutes, when this record was written, and their results are not recorded
here; the top's figures are not yet in ``runs/signoff.csv``.


6 Runs S8 to S11, after the clock balance
=========================================

S8 ran the whole sign-off with ``--record`` on the front end of run R23
(commit 8d6b264). An earlier attempt on R21 had failed two checks, which
R23 mends:

.. code-block:: text

   fail port_buffers: 2 ports meet logic with no buffer or pad between: lk0_valid, lk1_valid
   fail hold/func/FF: -0.000878 ns (at least 0), lk1_valid to u_lane1.lk_valid_q$_DFF_P_/D

The lane ports had lost their input buffers to meet the clock gates'
enable checks. They are back, and each port-fed gate is clocked one buffer
later instead (specification, section 4). S8 then gave:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 482 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   SIGNOFF OPEN fte_front (not signed off): 26 passed; open: mutants

S9 ran it with ``--record`` on the slice of R15, rebuilt unchanged:
``SIGNOFF PASS fte_slice: 28 passed``.

S10 ran it with ``--record`` on the top of run R24 (commit 3b159ea), after
S8 and S9 had given every partition a power run on its current GDS. The
drop was judged with the partitions' current for the first time (VDD
1.235%, VSS 0.790%, ``runs/top_ir.rst``), so the ``fte:ir`` row was stale
and failed the check. The ``placement`` check could not run:

.. code-block:: text

   ERROR placement    3 of 4 items passed, 16 s
         error legal: check_placement gave no verdict
   RESULT 1 vector::_M_range_check: __n (which is 1866) >= this->size() (which is 1035)

The top's core holds rows at 1,032 of its 1,872 heights: beside S3 and S0
the west channel had the only rows, and they were cut to keep repair
buffers off the buses to S0. OpenROAD's placement check indexes rows by
height. In R25 each cut row keeps a stub of four sites at the die edge,
which its row ends fill, and the check passes; a placement blockage over
whole rows passed it too, but gave a tree 60 ps deeper and a setup miss of
12.5 ps at ``lk0_ready``. Every other check of S10 passed; its ``levels``
check was open on the front end's verdict.

S11 ran the whole sign-off with ``--record`` on the top of run R25 (commit
162222c), with the ``fte:ir`` row gone:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 15 s
   PASS  ir           2 of 2 items passed, 305 s
   PASS  lvs          7 of 7 items passed, 1137 s
   PASS  drc          3 of 3 items passed, 1706 s
   OPEN  levels       1 of 2 items passed, 0 s
         fail fte_front: build/signoff/fte_front/report.json says OPEN [open: listed at the block's level]
   SIGNOFF OPEN fte (not signed off): 28 passed; open: levels

The main figures of S8, S9 and S11 are listed in the following table, and
``runs/signoff.csv`` holds the recorded ones.

===========  ==========  ==========  ==========  ============  ===========  ==========
Level        Setup (ps)  Hold (ps)   Power (mW)  Cell area     Drop VDD     Mutants
                                                 (um2)         (%)          (%)
===========  ==========  ==========  ==========  ============  ===========  ==========
fte_slice    +11.9       +7.7        71.1        3,213         0.39         90.0
fte_front    +4.6        +0.7        58.2        8,903         0.50         83.3
fte          +30.9       +3.1        346.8       1,190         1.24         96.7
===========  ==========  ==========  ==========  ============  ===========  ==========

The front end's hold of +0.7 ps at FF is at ``us_data[42]``, an input from
the slices whose budget counts from the registers' mean arrival with no
minimum delay; flat timing reads every boundary path of the front end with
at least 13 ps of hold. The project's own checks passed on the same
layouts: flat timing, port skew (20 of 20), SLVT share, utilization and the
IR total (at most 1.65%, VDD at S0).

7 Run S12, make signoff from a clean checkout
=============================================

S12 is ``make signoff`` on a fresh clone of commit e389fcc, which rebuilt
every level with eight threads and ran the command on each, then the
project's own checks and their spoiled inputs. It ended with exit 0 after
3,146 s. The rebuilt netlists equal those of S8, S9 and S11 byte for byte,
and every ``record`` check now compared against ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS fte_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN fte_front (not signed off): 27 passed; open: mutants
   SIGNOFF OPEN fte (not signed off): 29 passed; open: levels
   flat timing: 12 passed, 0 open, 0 failed
   port skew: 20 passed, 0 open, 0 failed
   IR drop: 10 passed, 0 open, 0 failed

A first attempt on commit 162222c stopped after 13 s: the partitions are
routed side by side with ``make -j2``, which reached the stock flow, and
its copy of the floorplan database ran before the power grid stage had
written it. Each level's stages now run one after another.


8 Run S19, make signoff of both revisions with --release
========================================================

S19 is ``make signoff SIGNOFF_FLAGS="--release -j 8"`` on a fresh clone of
commit 980617e with eight flow threads. It rebuilt both revisions from
their sources, ran the command with the release bars on every level and
then the project's own checks and their spoiled inputs. The base's part took
about 75 minutes; its DEF and netlists are byte-equal to those of S8, S9 and
S11 at every level, and every ``record`` check compared and passed
(18 of 18 figures at each level):

.. code-block:: text

   SIGNOFF PASS fte_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL fte_front (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   FAIL  levels       1 of 2 items passed, 0 s
         fail fte_front: build/signoff/fte_front/report.json says FAIL
   SIGNOFF FAIL fte (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults
   flat timing: 12 passed, 0 open, 0 failed
   port skew: 20 passed, 0 open, 0 failed
   IR drop: 10 passed, 0 open, 0 failed

Under the release bars an open item fails, so the front end's mutant row
(25 of 30) fails it, and the top's ``levels`` check fails on the front
end's verdict. The clone had no lock folder beside it while the slice and
the front end ran, so ``lock`` had nothing to compare there; one was put
beside it before the top ran, where ``lock`` passed.

The revision's part did not run at first: the target wrote the configuration
as ``$level_final``, which the shell read as an unset variable
(commit 9404b91 fixed it). Its own checks ran and passed but for the IR
total, which had no sign-off report to read. The revision was then signed
off in the same clone, on the same build, as given in
``final_revision.rst``, section 4.7.

9 Run S23, make signoff of both revisions with --release
========================================================

S23 is ``make signoff SIGNOFF_FLAGS="--release -j 8" FLOW_THREADS=8`` on a
fresh clone of commit 70da121, with the lock folder beside it. It rebuilt
both revisions from their sources in 147 minutes, ran the command with the
release bars on all six levels, and then the project's own checks and
their spoiled inputs. Every level's DEF and netlist is byte-equal to the
layouts signed off before: the base's to S8, S9 and S11 (through S19's
build), the revision's slice and front end to S19's build (S16, S17, S21)
and its top to R32 (S22). ``lock`` passed at every level and every
``record`` check compared 18 of 18 figures.

.. code-block:: text

   SIGNOFF PASS fte_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL fte_front (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL fte (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS fte_slice_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL fte_front_final (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults
   FAIL  levels       1 of 2 items passed, 0 s
         fail fte_front: build/signoff/fte_front_final/report.json says FAIL
   SIGNOFF FAIL fte_final (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults

Under the release bars an open item fails, so each front end fails on its
``tool:`` mutant row (25 of 30 against 26) and each top on ``levels``,
which reads the front end's verdict; every other check of every level
passed, the revision's top ``electrical`` among them. The own checks of
both revisions passed (flat timing 12 of 12, port skew 20 of 20, SLVT,
IR total 10 of 10), but for the revision's slice utilization, open on its
listed row (78.0% placed), and each spoiled input failed as it must. The
target therefore ended with ``sign-off failed: fte_front fte`` for the base
and ``fte_front_final fte_final`` for the revision. No release was made.

10 Runs S24 to S26, the revision on the slice of run R36
========================================================

The revision's slice was laid out again on 1 um macro halos (run R36,
commit e81a4fe; ``final_revision.rst``, section 5.5), and its top over it.
S24 (slice, ``--record``), S25 (front end, whose layout is R30's) and S26
(top, ``--record``) ran one after another on that working build:

.. code-block:: text

   SIGNOFF PASS fte_slice_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN fte_front_final (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN fte_final (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

The slice signs off at +4.6 ps setup and +1.0 ps hold (the input
``rq_valid`` at its budget), the top at +10.5 ps and +7.7 ps with 1.25% of
drop on VDD. The top stays open only through ``levels``, on the front
end's ``tool:`` mutant row. The figures of S24 and S26 replace those of
S16 and S22 in ``runs/signoff.csv``. S23's clean build with the release
bars (section 9) judged the revision's earlier slice and top, and was not
run again on R36. The CI script, run with an empty HOME on a fresh clone of
commit cdda7c2 (26 minutes, passed), rebuilt the revision's slice, front
end and top at eight flow threads with DEFs and netlists byte-equal to
those that S24 to S26 judged.

11 Run S27, release 1.0
=======================

Release 1.0 is commit 798131c. S27 is ``make signoff SIGNOFF_FLAGS="--release
-j 8" FLOW_THREADS=8`` on a fresh clone of that commit, with an empty build
folder and the lock folder beside it. In 135 minutes it rebuilt both
revisions from their sources, ran the command with the release bars on all
six levels, then the project's own checks, the clock gate checks on the RTL
and on the routed front end, and the spoiled inputs of both. ``make
handoff`` and ``make REVISION=final handoff`` then wrote the hand-off views
from the same build (``release_1.0_handoff.txt``). The verdicts were:

.. code-block:: text

   SIGNOFF PASS fte_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL fte_front (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL fte (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS fte_slice_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL fte_front_final (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL fte_final (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults

The failing items are the front ends' mutant rows, which the release bars
fail although they are listed, and the tops' ``levels``, which reads the
front end's verdict:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 703 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent) [open: tool: ...]
   FAIL  levels       1 of 2 items passed, 0 s
           fail fte_front: .../signoff/fte_front/report.json says FAIL

The revision's front end and top failed the same two items (746 s for its
mutants). ``lock`` passed and every ``record`` check compared 18 of 18
figures at each level. The figures equal the recorded ones, as listed in the
following table.

==============  ============  ============  ============  ========================
Level           Setup (ps)    Hold (ps)     Power (mW)    Equal to
==============  ============  ============  ============  ========================
fte_slice       +11.9         +7.7          71.1          S9
fte_front       +4.6          +0.7          58.2          S8
fte             +30.9         +3.1          346.8         S11
fte_slice_final +4.6          +1.0          71.7          S24
fte_front_final +1.0          +5.6          57.4          S25 (layout of R30)
fte_final       +10.5         +7.7          348.6         S26
==============  ============  ============  ============  ========================

The project's checks of both revisions passed: flat timing 12 of 12 (base
+23.7 / +3.2 ps, revision +15.0 / +7.8 ps), port skew 20 of 20, SLVT,
utilization with the revision slice's listed row open (67.1% placed), IR
total 10 of 10 (at most 1.66%), and the clock gate check on the RTL and on
the routed front end of each revision. Each spoiled input of each check
failed as it must. The target ended with ``sign-off failed: fte_front fte``
for the base and ``fte_front_final fte_final`` for the revision, and with
no other failure.

Every rebuilt layout was compared with the one signed off. The DEF, the
netlist and the slow and fast SPEF of all six levels are byte-equal to
those of the working build, whose base layouts S23 had found equal to those
of S8, S9 and S11, and whose revision layouts S24 to S26 judged (the
revision's front end is R30's). The GDS files differ only in the time stamps
of their library and structure records; with those set to zero, each is
byte-equal to the signed-off one. The hand-off folders differ from those
built earlier from the same layouts in the GDS files alone, for the same
reason.

CI's script on a fresh clone of commit 798131c, with an empty HOME and four
flow threads beside S27, passed in 32 minutes.

12 Run S29, release 1.1
=======================

Release 1.1 is commit ef96dcd. S29 is ``make signoff SIGNOFF_FLAGS="--release
-j 8" FLOW_THREADS=8`` on a fresh clone of that commit, with an empty build
folder and the lock folder beside it, started at 17:04 UTC. It rebuilt both
revisions with their spare cells, ran the command with the release bars on
all six levels, then the project's own checks and the clock gate checks.
The verdicts of the levels were:

.. code-block:: text

   SIGNOFF PASS fte_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL fte_front (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL fte (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS fte_slice_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL fte_front_final (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL fte_final (not signed off): 29 passed; failed: levels, record; not applicable: antenna, rebuilt, faults

The front ends failed their mutant rows alone, which the release bars fail
although they are listed (25 of 30 at both, 824 s and 691 s), and the base
top failed ``levels`` alone, which reads the front end's verdict. The
revision's top failed ``levels`` for the same reason and ``record`` on one
figure:

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
           fail excepted_endpoints: 1292, recorded as 1260 (within 0.02)

The S28 runs renewed the figures of the checks that they ran, and
``exceptions`` was not among them. The revision's top counts 32 more
endpoints under its exceptions than in release 1.0. The figure was
recorded afterwards by ``signoff run signoff/fte_final.toml --only
exceptions --record`` on the working build, whose layout is the same, so a
run of release 1.1's commit fails this item while a later commit passes
it. Every other ``record`` check compared 18 of 18 figures and passed, and
``lock`` passed at every level. The figures are listed in the following
table.

==============  ============  ============  ============  ============
Level           Setup (ps)    Hold (ps)     Power (mW)    IR drop
==============  ============  ============  ============  ============
fte_slice       +9.3          +10.7         71.2          0.41%
fte_front       +2.7          +5.8          57.4          0.54%
fte             +28.9         +8.1          346.5         1.24%
fte_slice_final +13.2         +4.7          71.4          0.53%
fte_front_final +3.1          +5.7          58.3          0.50%
fte_final       +19.3         +8.0          348.8         1.24%
==============  ============  ============  ============  ============

The project's checks of the revision passed: flat timing 12 of 12 (+14.9 /
+6.3 ps), port skew 20 of 20 (at most 22.7 ps), SLVT, utilization with the slice's listed row
open (67.2% of the function's cells), IR total 10 of 10 (at most 1.67%),
and the clock gate checks, with every spoiled input failing as it must.
Those of the base passed but for one item of port skew:

.. code-block:: text

   FAIL  u_front/func/slow  core_clk spread 33.6 ps over 4336 registers, inside 361.1 to 391.3, outside 357.7 to 378.6 ps, limit 33.6

The base front end's port registers spread over 30.2 ps at SS on their own
side, and the top's registers on the other side reach 3.4 ps earlier, so
the spread exceeds 5% of the period (33.55 ps) by a few hundredths of a
picosecond. The front end now balances its port registers in both
revisions, to 4 ps of their mean, but the base's came out of the balance at
a spread of 30.2 ps (``port balance: after ... spread 30.2``), against the
revision's 22.7 ps at most. This is an open miss of release 1.1's base. The
base's flat timing (+12.2 / +8.2 ps), SLVT, utilization and IR total (at
most 1.69%) passed. The target ended with ``sign-off failed: fte_front fte
own-checks`` for the base.

Every rebuilt layout was compared with the working build's: the DEF, the
netlist and the slow and fast SPEF of all six levels are byte-equal to
those of run R39, on which S28 ran, and the GDS files differ only in the
time stamps of their library and structure records.

After the levels and the own checks of the revision, ``make
change-trials`` ran both trial changes on the release's own layouts
(``runs/changes.rst``). The slice buffer change and the top that carries
it were made, and both passed the slack comparison with their starts. The
slice change's whole run gave ``SIGNOFF PASS change_slice_buffer: 30
passed``, with 0 cells added, removed, resized or moved and 3 nets rerouted
(goal 3). The top's change run passed ``frozen``, ``equiv``, ``rtl``,
``routing``, ``slack`` and ``placement``, with 0 nets rerouted, and failed
``levels`` on the front end's verdict alone, as the top itself does:

.. code-block:: text

   FAIL  levels       1 of 2 items passed, 0 s
           fail fte_front: build/signoff/fte_front_final/report.json says FAIL

The front end's status flag change was made (3 spares, 11 nets routed) and
passed the slack comparison and the scan shift check, with one spare flop on
a chain, but its sign-off run could not start:

.. code-block:: text

   ERROR slack        0 of 1 items passed, 0 s
           error run: design: there is no file build/final/change/front_flag/src/designs/fte_front.json
   ERROR equiv        0 of 1 items passed, 0 s
           error run: files.synth: there is no file build/final/change/front_flag/results/1_synth.v

The change's rule in ``flow/change.mk`` named its patched sources and
their synthesis through a variable set below it, which make had not yet
read, so a clean build never made them; the first trial runs had found them
already made in the change's folder. The variable now stands above the rule. On the working
build, whose layouts are the release's, the change was then made again
from its start and its sign-off run passed ``frozen``, ``equiv``, ``rtl``,
``routing``, ``slack``, ``placement`` and ``goals`` (+4.2 / +5.8 ps, 0 cells
added, removed, resized or moved, 11 nets rerouted). A clean run of the
trials with the corrected rule has not been made. The target ended with
``change trials failed: signoff:top_slice_buffer signoff:front_flag``.

``make handoff`` and ``make REVISION=final handoff`` then wrote the
hand-off views in the same clone, with each level's routed DEF, database
and spare inventory. Their checksums are kept in
``runs/release_1.1_handoff.txt``. S29's make signoff took 138 minutes.
CI's script on a fresh clone of commit ef96dcd, with an empty HOME and four
flow threads beside S29, passed in 37 minutes (2,223 s).
