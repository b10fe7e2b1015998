=====================================
Owner revocation revision: first runs
=====================================

1 Synthesis and placement
=========================

The revision's slice (``eco/final.patch`` applied, commit fd4eacf) was
synthesized and placed in the base's outline of 166.32 x 112.32 um. The
epoch table and the four stale checks grew the slice far beyond the 8% of
the requirements' estimate.

=================================  ==========  ==========
Slice figure                       Base        Revision
=================================  ==========  ==========
Synthesized cells                  14,373      19,209
Registers                          4,907       5,991
Logic area, macros aside (um2)     2,497       3,335
Placed utilization                 59.6%       78.5%
Routed utilization                 63.5%       82.5%
=================================  ==========  ==========

The added area is about 305 um2 of epoch flops, 67 um2 of row clock gates,
312 um2 for the four ways' 256-to-1 selections, 77 um2 for the insert's
selection and 20 um2 of scrubber control. The stale check placed at +38 ps
and is not on the slice's worst path. The placement density of the
revision's slice was raised from 0.65 to 0.84, and it routed with no router
fault at the first attempt.

2 Routing and the slack ECO
===========================

The first routes (runs R26 to R28) left the front end at -1.1 ps setup at
SS, on slice result inputs (``rs_data``) whose paths carried three hold
buffers with 17 ps of hold to spare at FF::

  rs_data[128] (in)              701.5
  input772/Y  BUFx4              741.4
  hold10015/Y BUFx2              772.0
  hold10016/Y BUFx2              800.3
  hold10017/Y BUFx2              829.0
  slack (VIOLATED)                -1.1

A stage of the revision's flow (``flow/common/slack_eco.tcl``) now takes
out a hold buffer where the hold slack through it stays above the margin
without it, repairs hold on the extracted routes (4.5 ps in the front end,
whose inputs the sign-off read 2.3 ps shorter than the flow in the base),
and routes the touched nets again.

The following table gives the flow's own timing of run R29 (commit
8d663ad), before and after the stage. The top's figures before it are
those after its clock and hold ECO.

===========  =====================  =====================
Level        Setup SS / hold FF     Setup SS / hold FF
             before (ps)            after (ps)
===========  =====================  =====================
fte_slice    +14.3 / +4.7           +6.3 / +5.3
fte_front    -1.1 / +1.3            +0.8 / +4.9
fte          +20.4 / +8.6           +20.4 / +8.6
===========  =====================  =====================

In R29 the stage also routes again the nets of cells that hold repair
resized: in the top of an earlier run, five resized cells left 16 nets open,
which extraction refused. Every level of R29 routes with no router fault.
The pictures are ``runs/fte_slice_final_routed.png``,
``runs/fte_front_final_routed.png`` and ``runs/fte_final_routed.png``.

3 Sign-off and own checks
=========================

Run S13 (``fte_slice_final``, layout of R26, with the bench of that hour)
failed ``design``, on a clock gate monitor that the bench bound into the
design (``bench/inside``), ``mutants`` (23 of 30 against 26, before the
epoch run's later cases) and ``record`` (no recorded figures yet). Every
layout and timing check passed: setup +10.5 ps, hold +4.6 ps, ``frozen``
(pins and outline equal to the base's), ``drc``, ``lvs``, ``ir``. The
monitor was withdrawn, and the completed epoch run then caught 28 of 30 of
the slice's mutants in a ``--only design,bench,coverage,mutants`` run (lines
100%, branches 123 of 124, the one left being the guard that the
configuration now excludes with its reason). S13 was not run again.

Run S14 (``fte_front_final``, the layout before the slew repair) failed on
``mutants`` (25 of 30, the base's survivors), ``slack`` (-0.36 ps at
``lk1_data[129]``, 13 endpoints), ``electrical`` (eight pins at 320.8 ps
slew against 320 ps) and ``record``. The flow's slew repair and hold repair
with a setup margin followed; the new layout was not signed off.

Run S15 (``fte_front_final``, layout of R29, commit 8d663ad) gave SIGNOFF
FAIL on ``electrical`` alone among the judged checks: the same eight pins
at 320.8 ps slew against 320 ps, which the flow's slew repair with a 5%
margin did not reach, so the flow's slew figures at these pins differ from
the sign-off's. ``mutants`` stayed open on its pending row (25 of 30) and
``record`` had no row yet. Setup is +1.7 ps and hold +4.2 ps, against the
base's +4.6 and +0.7 ps (S8); ``frozen``, ``drc``, ``lvs``, ``ir``,
``gatesim``, ``bench`` and ``coverage`` passed.

The first flat run of the revision (layouts of R26 to R28) passed flat
timing (setup +6.0 ps, hold +5.6 ps at FF) but failed port skew: u_front
44.7 ps and u_slice3 44.7 ps at SS against 33.6 ps. The top's clock ECO
had balanced each partition on its views' port register latency, which
for the revision's slice read 167.8 ps with an ideal edge at the clock
port, against 196.5 ps with the port driven as its constraints drive it,
so it slowed the slices that were already late. The views of the revision
now take the latency with the driven port; the port skew check was not run
again on the result.

The project's own checks were then run on R29 (commit 8d663ad):

===================  ==============================================================
Check                Result
===================  ==============================================================
Flat timing          passes: setup +8.2 ps at SS, hold +1.5 ps at FF (``func``)
Port skew            19 of 20 pass; u_front at SS 42.7 ps against 33.6 ps, its own
                     port registers spreading from 377.4 to 410.4 ps
SLVT share           slice 25.6%, front end 8.4%, top 7.9% (limit 35%)
Utilization          slice 78.0% placed (listed against 65%), front end 62.5%
===================  ==============================================================

The front end's own port registers now spread 33 ps, so the top's clock
cannot bring the boundary within the limit. IR drop totals were not run,
because the top was not signed off. The top of the revision was not signed
off.

4 Run R30 and the sign-off of every level
=========================================

4.1 Slews on the scan enable
----------------------------

The eight pins of S15 lie on the scan enable's buffer tree
(``rebuffer2202``, an INVx1 driving seven inverters, 21 fF). The
functional constraints hold ``scan_en`` and ``scan_mode`` at 0 by case
analysis, and a constant net gets no slew in the flow's timing, so its
design repair never saw them; with the case analysis lifted the flow read
329.5 ps at SS there, against the sign-off's 320.8 ps. The slack ECO now
lifts the case analysis for its design repair and sets it again for hold
repair (``flow/common/slack_eco.tcl``); the repair resized one cell.

4.2 Port registers of the front end
-----------------------------------

In R29 the front end's 1,837 port registers spread 33.1 ps at SS and 26.5
ps at FF (flow's timing, from the clock pin). The latest were the entry
registers of lane 1, whose clock gate hangs one buffer level deeper in the
tree than lane 0's, and the earliest the mailbox and status registers. A
new step of the slack ECO (``flow/common/port_balance.tcl``, front end
only) groups the port registers by the net that clocks them and swaps the
threshold flavour of their buffers toward the mean, with setup held at
what it was and hold kept positive for the hold repair that follows. In
R30 it changed 54 buffers and brought the spread to 25.9 ps at SS and 23.3
ps at FF, with the flow's setup and hold unchanged (+0.8 and +4.9 ps).

A trial that let setup fall by 8 ps during the balance, for the hold buffer
trim to win back, reached 24.3 ps but ended at -2.3 ps of setup at
``rs_data`` inputs, because two swaps high in the tree moved the port
budgets' reference register; it was not kept. Lane 1's entry registers
stay the latest: their inputs carry five hold buffers with 15 ps of hold
to spare at FF, and moving their clock earlier costs setup that only a
trim of those buffers would give back.

4.3 Latency of the partitions' port registers
---------------------------------------------

With the views taken with the constraints' driving cell on the clock port
(section 3), the latency held that cell's own delay, which the top's
arrival at the partition's pin already holds: in R29 the slices sat 12 to
21 ps before the top's own registers in flat timing while the top's clock
ECO took them as 5 to 15 ps late. The views now count from the loads of
the clock port, with the edge that the driving cell gives them (slice
176.0 ps at SS against 196.7; front end 210.1 against 220.7). In R30 the
partitions' mean arrivals lie from -5.4 to +1.3 ps of the top's own
registers at SS.

4.4 Sign-off
------------

R30 is commit 549e1f1; the slice rebuilt byte-equal to R29's DEF. The
three levels were signed off one after another with ``--record``:

=====  ================  ================================  ==========  =========  =============
Run    Level             Verdict                           Setup (ps)  Hold (ps)  Drop VDD/VSS
=====  ================  ================================  ==========  =========  =============
S16    fte_slice_final   SIGNOFF PASS                      +9.1        +5.2       0.34 / 0.32%
S17    fte_front_final   SIGNOFF OPEN, mutants (25 of 30)  +1.0        +5.6       0.50 / 0.48%
S18    fte_final         SIGNOFF FAIL, ``levels``          +28.8       +1.7       1.05 / 0.63%
=====  ================  ================================  ==========  =========  =============

.. code-block:: text

   SIGNOFF PASS fte_slice_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN fte_front_final (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
   FAIL  levels       0 of 2 items passed, 0 s
         fail fte_slice: no run of its own has judged this GDS; see 'signoff help levels'
         fail fte_front: build/signoff/fte_front_final/report.json says OPEN [open: listed at the block's level]
   SIGNOFF FAIL fte_final (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

Every other check of the top passed, ``drc`` (2,438 s), ``lvs``, ``ir``,
``frozen``, ``slack``, ``clocks`` and its mutants (27 of 30) among them.
The slice's ``levels`` item failed because R30 wrote the slice's GDS
again after S16: its DEF is equal, but the GDS's header holds the time of
writing, so S16's report names another file. The front end's item is its
open mutant row, which keeps the top from SIGNOFF PASS in any case. The
front end's sign-off hold is now +5.6 ps, against +0.7 ps in the base.

4.5 Own checks on R30
---------------------

===================  ==============================================================
Check                Result
===================  ==============================================================
Flat timing          passes: setup +17.9 ps at SS, hold +3.4 ps at FF (``func``)
Port skew            20 of 20 pass; u_front at SS 28.7 ps, at FF 25.3 ps (limit 33.6)
SLVT share           slice 25.6%, front end 8.3%, top 11.5% (limit 35%)
Utilization          slice 78.0% placed (listed against 65%), front end 62.5%
IR drop total        at most 1.50% (VDD at u_front: top 1.00% + front end 0.50%)
===================  ==============================================================

4.6 The front end's mutants
---------------------------

The command's mutant check was run once more on the base's front end with
``patience = 4`` in a scratch configuration (not committed). The proofs
kept their 20 s limit, and the score stayed at 25 of 30 with the same
survivors, so the pending rows stand.

4.7 The clean build, run R31, and runs S19 and S20
--------------------------------------------------

``make signoff`` on a fresh clone (run S19, ``signoff.rst`` section 8)
rebuilt the revision's slice and front end byte-equal to R30, but not its
top: synthesis times the partitions by their slow views, and the top of
R30 had kept the synthesis that R29's views gave, since the synthesis stage
did not depend on the views (it does from commit cb534eb). The clean top,
run R31 (clone of commit 9404b91), has 8,376 cells against 8,740, and the
flow reads +45.3 ps of setup and +8.8 ps of hold against +27.9 and +4.3.
S18 therefore judged a top that the repository no longer builds, and its
recorded figures were written again from R31 (S20 below). The committed
picture ``runs/fte_final_routed.png`` is R31's.

On the clean build, with the release bars (``--release -j 8``):

.. code-block:: text

   SIGNOFF PASS fte_slice_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL fte_front_final (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults

The top's release run was started and stopped: its ``record`` check would
have compared R31 with S18's figures. ``--release`` cannot write the
record, so the top was run once more without it, with ``--record`` (S20),
and its release run was not made. The project's own checks on the clean
build passed: flat timing (setup +17.9 ps at SS, hold +8.8 ps at FF), port
skew 20 of 20 (u_front 25.9 ps at SS), SLVT 25.6%, 8.3% and 9.5%, and
utilization with the slice's listed miss; the IR total then waited for
S20's report.

S20 ran the whole sign-off on R31 with ``--record`` (2,588 s):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 42 s
         fail slew/func/SS: 5 pins over; worst u_slice0/scan_mode 0.3363 ns (at most 0.3198), _04866_/A2 0.3356 ns (at most 0.32)
   FAIL  levels       1 of 2 items passed, 0 s
         fail fte_front: build/signoff/fte_front_final/report.json says FAIL
   SIGNOFF FAIL fte_final (not signed off): 28 passed; failed: electrical, levels; not applicable: antenna, rebuilt, faults, record

Setup is +52.1 ps and hold +6.4 ps, the drop 1.25% on VDD, and ``drc``,
``lvs``, ``frozen``, ``slack`` and the top's mutants (27 of 30) passed.
The five slew misses lie on the scan controls' trees, which the functional
constraints hold constant, as the front end's did in S15; the top's slack
ECO does not run the design repair that now serves the front end (it
buffered the long wires over the partitions at a cost of 72 ps of setup),
and R30's top passed ``electrical`` in S18 with another tree. The repair
of these nets alone was not written. The IR total on S19's and S20's
reports passes at most 1.60% (VDD at the slices: top 1.25% + slice 0.34%).

4.8 The scan controls' trees, run R32, and runs S21 and S22
-----------------------------------------------------------

The top's slack ECO now repairs the slews of the scan controls' buffer
trees alone (``SLACK_ECO_SLEW_PORTS = scan_en scan_mode``, with a 5%
margin): the case analysis on both ports is lifted, every other net is held
by dont-touch for the design repair, and released after it. The S20 misses
were all on one net of the scan mode's tree, a BUFx3 that drove 29 fF from
the west channel to the pin of u_slice0, four gates beside it and a buffer.

Run R32 is the revision's top built again with this stage from commit
675aa38, in the clean clone of S19 and S20, whose slice and front end it
kept. The stage found 83 nets on the two trees, resized 16 cells, added 20
buffers and routed 63 nets again; the flow's timing stayed at +45.3 ps of
setup and +8.7 ps of hold, with no router fault.

S21 ran the front end once more in that clone, without the release bars,
so that the top's ``levels`` check reads an ordinary run on the same GDS;
it gave the verdict of S17 (setup +0.97 ps, hold +5.59 ps):

.. code-block:: text

   SIGNOFF OPEN fte_front_final (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults

S22 ran the whole sign-off on R32 with ``--record`` (about 45 minutes,
``drc`` 2,205 s of it), and its figures replace S20's in
``runs/signoff.csv``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 44 s
   OPEN  levels       1 of 2 items passed, 0 s
         fail fte_front: build/signoff/fte_front_final/report.json says OPEN [open: listed at the block's level]
   SIGNOFF OPEN fte_final (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

Setup is +51.3 ps (``res1_ready``) and hold +6.6 ps at FF (``mb_data[52]``),
the drop 1.25% on VDD and 0.80% on VSS. Only the front end's mutant row
holds the revision's top open.

The project's own checks on R32 (``make REVISION=final own-checks`` in the
same clone) passed: flat timing setup +17.9 ps at SS and hold +8.7 ps at
FF in ``func`` (12 of 12), port skew 20 of 20 (u_front 25.9 ps at SS and
30.2 ps at FF), SLVT 25.6%, 8.3% and 9.6%, utilization with the slice's
listed miss (78.0% placed), and the IR total at most 1.60% (10 of 10).

5 Slice utilization: three attempts
===================================

The revision's first slice (R30) placed at 78.0% by the project's
utilization check (78.5% in the flow's report) against the requirements'
"near 65%", which the check reads as 65% with 2 points above and 10 below
allowed. The base's slice places at 59.7% in the same outline. Three attempts at the added area
were built from commit fd629ac with the changes kept in ``runs/trials/``,
each through placement, and the third also through routing. The third,
macro halos of 1 um, was then closed in run R36 (section 5.5), and the
revision's slice is built with it from commit e81a4fe; the first two are
not taken.

======  ====================================  ==============  ===========  ==================  =====================================
Run     Change                                Cells / rows    Utilization  Placement, setup    Outcome
                                              (um2)           (check)      SS / hold FF (ps)
======  ====================================  ==============  ===========  ==================  =====================================
R30     the revision's first slice            4,057 / 5,201   78.0%        +36.3 / +1.9        signed off in S16
P3      stale check by the last epoch         3,711 / 5,201   71.4%        +28.3 / +0.7        mutants 23 of 30 against 26
        operation (``p3_rtl.diff``)
P4      epoch rows in latches                 3,958 / 5,201   76.1%        -0.0 / +1.9         1,024 latches outside the scan
        (``p4_rtl.diff``, ``p4_flow.diff``)                                                    chains
P5      macro halos of 1 um in place of 2     4,049 / 6,031   67.1%        +30.9 / +1.9        routed (R33) at -8.7 / -4.2 ps;
        (``p5_flow.diff``)                                                                     closed in R36
======  ====================================  ==============  ===========  ==================  =====================================

5.1 P3: the stale check by the last epoch operation
---------------------------------------------------

The front end sends an epoch operation only after every slice has
acknowledged the one before, and a slice acknowledges only after a pass
that emptied every stale way (specification, section 11.2). Only ways of
the last operation's owner can therefore be stale, so P3 compares each
way's owner and epoch with that operation's owner and epoch, held in a
12-bit register, in place of the four 256-to-1 selections of the table. The
table stays in flops and the insert still takes its epoch from it. An
assertion checks that an epoch operation never comes while a pass runs or
its acknowledgement is owed. The protocol model, with the same rule and an
invariant that it marks the same ways stale as the epochs do, passed
(24,434,319 states in 284 s, ``p3_model.diff``).

Synthesis gave 17,055 cells against 19,209, and the slice placed at 71.4%.
With ``--only lock,design,bench,mutants,coverage`` the bench (15 of 15) and
coverage passed, but the mutants fell to 23 of 30 against 26 (control
logic 15 of 20 against 14). The draw is the revision's: mutants 1, 7, 11,
12, 14, 94, 100 and 104 change one row gate of the table, and ``+test=epoch``
catches each of them in the revision as built, where every lookup reads the
row of each way's owner. In P3 a lookup no longer reads the table,
and a wrong row shows only when a later epoch operation of the same owner
writes the very value that the row holds, which no run of the twelve can
reach for 256 owners. P3 therefore fails the requirements' mutant bar, and
it leaves the table with a fault that the design's function no longer
shows.

5.2 P4: the epoch rows in latches
---------------------------------

A latch row behind each row gate in place of the scan flops (DHLx1,
0.2187 um2, against SDFHx1, 0.3645 um2) took the slice to 76.1%. The
project's floorplan check then fails ``scan/flops``: the 1,024 latches are
on no scan chain, against the requirements' full scan, and the latch cells
are barred from the flow for that reason. Setup at placement fell to
-0.0 ps.

5.3 P5: macro halos of 1 um
---------------------------

The halos of 2 um on the way macros, in the placement, the rows and the
power grid, are the plan's (specification, section 7.6). At 1 um the rows
grow by 830 um2, mostly in the four channels between the macros of a way,
and the same cells place at 67.1%, 0.1 point above the check's band. Global
routing used 35.0% of the resources against 36.5% for R30, with 327 edges
over the router's adjusted capacity against 505. Routing (R33) ended with
no router fault and 72.5% routed, but the clock tree came out with eight
buffer levels instead of five (latency 263 to 273 ps at SS against 196 to
216 ps; 1,691 registers in the channels against 1,215), and after the
slack ECO setup was -8.7 ps at SS (``rq_data[134]``, with two hold buffers
on its port net) and hold -4.2 ps at FF (``rq_data[0]``, ``[1]``, ``[2]``, ``[6]`` and
``[7]``, -16.7 ps in all, with 26 to 34 ps of setup to spare, which the hold
repair did not reach).
The top would take a slice clock 65 ps later. R36 closes P5 (section
5.5).

5.4 Cause and best figure
-------------------------

The requirements hold the epochs in flops in each slice, with full scan:
1,024 SDFHx1 flops (373 um2) and their 256 row gates (67 um2). The plan
puts a 256-to-1 selection for each of the four ways on the hit path
(312 um2), which is also what lets a lookup show a fault in the table (P3),
and the insert's selection adds 77 um2. These 829 um2 are 15.9 points of
the slice's 5,201 um2 of rows; the requirements' estimate of about 8% logic
is some 250 um2, or 5 points, which takes 59.7% to the 65% of the plan. The
base's cells with the table, its gates and the five selections alone would
place at about 76%. The best figure of the three attempts is P5's 67.1%,
which keeps every cell and widens the rows, and which the revision's slice
now takes (R36). It is 2.1 points over the plan's 65%, 0.1 point outside
the check's band, so the miss stays listed with this cause.

5.5 Run R36: the slice on 1 um halos
------------------------------------

Two settings of the revision's slice close P5 (``flow/fte_slice/config.mk``),
each from a cause read in R33 and in the runs R34 and R35 (commit c3626b7
with ``p5_flow.diff`` and the settings named below) and R37 (commit e81a4fe
with the hold margin named below):

* The tree builder aims its leaves at a slew that leaves room in the rows
  (37.5 ps), and in the wider channels it took eight levels. With the
  leaves aimed at 45 ps, the slew at the registers of R30's tree (44.9 ps),
  the tree has six levels and 218 to 229 ps of latency (skew 11.0 ps).
  After the slack ECO of R34, setup was -0.4 ps on request inputs
  (``rq_data[31]``, ``rq_data[56]``) that carried two hold buffers each
  with about 21 ps of hold.
* Hold repair at global routing keeps 10 ps of hold, and the slack ECO
  takes a hold buffer out only on paths within its setup margin of 2 ps.
  A margin of 6 ps (R35) moved the miss to ``rq_data[84]`` (-0.5 ps). A margin of
  15 ps, which covers the 10 ps kept at global routing and the few
  picoseconds that the rerouted nets move, took 61 hold buffers out of
  112 paths, and the slice routes at +2.4 ps setup (``rq_data[158]``) and
  +2.4 ps hold (``rq_data[2]``) in the flow, with no router fault.

A hold margin of 8 ps in the same ECO was also tried (R37): the trim then kept
its buffers (1 of 112 taken out) and setup fell to -4.6 ps, so the margin
stays at 4 ps. The two inputs nearest hold, ``rq_valid`` and ``rq_data[2]``,
read some 3 ps more hold on the repair's estimated wires than on the
extracted ones, so the repair does not reach them.

The front end and the base's slice rebuild unchanged: with the macro grids
now taking the rows' halo (``flow/common/pdn.tcl``), the base's placed
slice and the revision's routed front end are byte-equal to their earlier
layouts.

==========================  ==========================  ==========================
Figure                      R30                         R36
==========================  ==========================  ==========================
Utilization, check          78.0% placed                67.1% placed, 71.9% routed
Rows (um2)                  5,201                       6,031
Global routing, over        505 edges                   367 edges
adjusted capacity
Clock tree                  5 levels, 196 to 216 ps     6 levels, 218 to 229 ps
Flow, setup SS / hold FF    +6.2 / +5.3 ps              +2.4 / +2.4 ps
Sign-off, setup / hold      +9.1 / +5.2 ps (S16)        +4.6 / +1.0 ps (S24)
SLVT share                  25.6%                       23.6%
==========================  ==========================  ==========================

S24 (``signoff run signoff/fte_slice_final.toml --record``) gave SIGNOFF
PASS with every check passing, mutants 28 of 30 and 18 of 20 with the
survivors of S16. The sign-off's worst hold, +1.0 ps at FF, is the input
``rq_valid`` at its port budget (no minimum input delay); in the flat
timing of R36's top no path into a slice has less than 59.9 ps of hold at
FF (``up_valid[1]`` into u_slice1), and ``rq_valid`` into u_slice3 has
60.2 ps.

6 Run R36 at every level, and runs S24 to S26
=============================================

R36 is ``make REVISION=final route`` on commit e81a4fe in the working
build, at six flow threads, in 5 minutes 13 seconds. The front end's DEF and
netlist came out byte-equal to R30's. The top was built anew over the
slice of section 5.5: setup +18.2 ps at SS and hold +7.8 ps at FF in the
flow, with no router fault. Its port registers' mean clock arrival is now
374.2 ps at SS, 283.7 ps at TT and 232.2 ps at FF (``make REVISION=final
handoff``), against 347.7, 261.0 and 211.1 ps for R31, since the slices'
trees are 15 to 20 ps deeper.

The three levels were then signed off one after another in the same
build:

.. code-block:: text

   S24  SIGNOFF PASS fte_slice_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   S25  SIGNOFF OPEN fte_front_final (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults
   S26  OPEN  levels       1 of 2 items passed, 0 s
              fail fte_front: build/signoff/fte_front_final/report.json says OPEN [open: listed at the block's level]
   S26  SIGNOFF OPEN fte_final (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

S24 and S26 ran with ``--record`` and wrote their figures to
``runs/signoff.csv``; S25 ran without it, because the front end's layout
is R30's, and its ``record`` check compared 18 of 18 figures with S17's.
S25 was needed all the same, since the rebuild wrote the front end's GDS
again and the top's ``levels`` check reads the partition's run on the GDS
that it merges.

==========================  ================  ================  ================
Figure                      Slice (S24)       Front end (S25)   Top (S26)
==========================  ================  ================  ================
Setup at SS (ps)            +4.6              +1.0              +10.5
Hold at FF (ps)             +1.0              +5.6              +7.7
Static IR drop, VDD         0.45%             0.50%             1.25%
Mutants (all, control)      28/30, 18/20      25/30, 18/20      27/30, 20/20
Power (mW)                  71.7              57.4              348.6
Time                        13.5 min          15.5 min          36.3 min
==========================  ================  ================  ================

The top's worst setup path is the input ``mb_data[37]`` at its port budget
and its worst hold the management reset synchronizer, as before. The
top's port-register skew is at most 6.5 ps (FF) over its 239 ``core_clk``
port registers.

The project's own checks on R36 (``make REVISION=final flat-timing
port-skew slvt-share utilization ir-drop``) passed: flat timing 12 of 12,
setup +15.0 ps at SS (``u_slice0``, corrected owner to action) and hold
+7.8 ps at FF in ``func``; port skew 20 of 20, u_front 27.3 ps at SS and
27.1 ps at FF, the slices at most 26.8 ps; SLVT 23.6%, 8.3% and 12.7%;
utilization with the slice's listed row (67.1% placed, 71.9% routed); the
IR total at most 1.66% (VDD at the slices: top 1.22% and slice 0.45%).
