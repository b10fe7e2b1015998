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
