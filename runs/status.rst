===========================
Miramichi-FTE status tables
===========================

The tables below hold the longer status of both revisions at release 1.0,
before the spare cells. Each figure names the run that made it. Runs are
listed in ``runs.rst`` and sign-off runs in ``signoff.rst``. The layouts
with spare cells (runs R38 and R39) and their figures are recorded in
``spares.rst``, and the README gives their targets table.

1 Owner revocation revision
===========================

The layout figures are from run R36 (commit e81a4fe: the slice on 1 um
macro halos, and the top over it) and run R30 (commit 549e1f1, the front
end, which R36 rebuilds byte for byte), and from the sign-off runs S24
(slice), S25 (front end) and S26 (top), all on the layouts of the working
build of commit e81a4fe. Runs S16 to S23 judged the revision's first slice
(R30) and its top (R31, R32). The state of each item is given in the
following table.

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - Specification and interface (epoch command, stale ways, scrubber, bounds)
     - written, reviewed once, five findings fixed (``doc/design_review.rst`` R29 to R33)
   * - Protocol model with scrubber and 1-bit epoch
     - passes in 190 s; one finding, answered by holding host lookups during a change (``doc/protocol_models.rst`` section 8)
   * - RTL
     - epoch table in flops, stale check in the compare stage, scrubber with its slot rule, epoch command in the front end; latency 17 cycles
   * - Bench ``+test=epoch``
     - passes at every level; mutants slice 28 of 30, top 27 of 30, front end 25 of 30 against 26 (a ``tool:`` row); lines 100%, branches 100% with one excluded unreachable guard
   * - Slice utilization
     - 67.1% placed (utilization check), 71.9% routed, against the plan's 65%, a listed miss after three attempts (runs P3 to P5 from commit fd629ac, changes in ``runs/trials/``): the stale check by the last epoch operation 71.4% (mutants 23 of 30, not taken), the epoch rows in latches 76.1% (off the scan chains, not taken), macro halos of 1 um 67.1%, taken and closed in R36 (the first slice, R30, placed at 78.0%); the table's flops, row gates and five selections take 829 um2, 13.7 points of the rows (``runs/final_revision.rst``, section 5)
   * - Routed layouts (R36, front end R30)
     - slice +2.4 / +2.4 ps, front end +0.8 / +4.9, top +18.2 / +7.8 (setup SS / hold FF, flow), no router fault; pictures ``runs/*_final_routed.png`` (slice and top of R36)
   * - Sign-off
     - S24 slice SIGNOFF PASS (+4.6 / +1.0 ps, ``--record``); S25 front end SIGNOFF OPEN, mutants only (+1.0 / +5.6 ps, base +4.6 / +0.7); S26 top SIGNOFF OPEN on ``levels`` alone, the front end's verdict (+10.5 / +7.7 ps, drop 1.25% VDD, ``--record``); ``runs/final_revision.rst`` section 6. Earlier: S16, S17 and S19 (``--release``) on the slice of R30, S20 and S22 on the tops of R31 and R32
   * - Own checks on R36
     - flat timing passes (+15.0 / +7.8 ps), port skew 20 of 20 (u_front 27.3 ps at SS, 27.1 at FF), SLVT 23.6 / 8.3 / 12.7%, IR total at most 1.66% (S24 to S26)
   * - Frozen pins and outlines
     - equal to the base's at every level (sign-off ``frozen``, S16 to S26)
   * - Hand-off views
     - ``make handoff [REVISION=final]``, built for both revisions from release 1.0 in S27 (``runs/release_1.0_handoff.txt``); ``doc/integration.rst``
   * - ``make signoff`` of both revisions from a clean checkout with ``--release``
     - S27, release 1.0 (commit 798131c, layouts of R36 and R30): slice PASS, front end and top FAIL on the mutant row and ``levels`` alone; see section 3 and ``runs/signoff.rst`` section 11

2 Targets and results of the base
=================================

The layout figures are from the last routing runs, R15 for the slice
(commit 78eb4e2, rebuilt unchanged since), R23 for the front end (commit
8d6b264) and R25 for the top (commit 162222c), recorded in ``runs.rst``,
``port_skew.rst`` and ``signoff.rst``. The flat timing, port skew, SLVT
and utilization checks were run on those layouts, and the sign-off figures
come from runs S8 (front end), S9 (slice) and S11 (top). Timing with
typical-only SRAM views is an estimate. Targets and results are compared
in the following table.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Measured
     - Source
   * - Lookups per cycle, sustained workload
     - at least 1.98
     - 2.00
     - bench ``+test=workload``
   * - Latency, port to port
     - at most 18 cycles
     - 17
     - bench ``+test=latency``
   * - Setup at SS 0.63 V 100 C, 1.49 GHz
     - met
     - slice +6.2 ps, front end +1.4, top +30.2 (flow); flat +23.7; sign-off slice +11.9, front end +4.6, top +30.9
     - routed reports, flat timing, sign-off ``slack``
   * - Hold at FF
     - met
     - slice +3.9 ps, front end +3.0, top +7.3 (flow); flat +3.2; sign-off slice +7.7, front end +0.7, top +3.1
     - routed reports, flat timing, sign-off ``slack``
   * - Utilization at RTL freeze, placed
     - slice 59%, front end 63%
     - slice 59.7%, front end 62.5% (routed 63.5% and 65.9%)
     - utilization check
   * - Top channels
     - at most 12 um
     - 11.83 to 11.95 um
     - floorplan check
   * - Routing layers
     - partitions M6, top M7
     - slices M6, front end M5, top M7
     - sign-off ``routing``
   * - SLVT share
     - at most 35%
     - slice 11.5%, front end 7.4%, top 12.9%
     - SLVT check
   * - Static IR drop
     - 1% a partition, 2% top, 3% total
     - slice 0.39% (S9), front end 0.50% (S8), top VDD 1.235%, VSS 0.790% (S11); total at most 1.65%
     - sign-off ``ir``, IR total check, ``runs/top_ir.rst``
   * - Port-register skew
     - 5% of the period (33.6 ps)
     - within each level: met (sign-off ``clocks``); across levels at most 30.7 ps (front end at FF), 22.0 ps at SS
     - port skew check, ``runs/port_skew.rst``
   * - Size
     - about 280,000 placed instances, 36 macros
     - about 131,000 logic cells, 36 macros
     - routed reports

The design needs far fewer cells than the plan's estimate (about 18,000 a
slice against 55,000 planned). ``WAYS`` stays at 4, the only setting that
gives the 36 macros (specification, section 10.1).

3 Checks
========

The state of each check is given in the following table.

.. list-table::
   :header-rows: 1

   * - Check
     - Status
   * - Bench, twelve runs on the RTL
     - all pass at every level; 100% of lines and branches
   * - Mutants
     - slice 27 of 30, top 29 of 30; front end 25 of 30 against 26, a ``tool:`` row in ``signoff/pending`` (the proofs ignore ``patience``), with the clock gate check standing in; ``runs/front_mutants.rst``
   * - Equivalence of the routed netlists
     - proved at every level
   * - Routed databases
     - clean at every level; the top's untimed endpoints are listed by name with their constraint
   * - Full sign-off
     - slice SIGNOFF PASS (S9); front end SIGNOFF OPEN, mutants only (S8); top SIGNOFF OPEN, where only ``levels`` is open, on the front end's verdict (S11); see ``runs/signoff.rst``
   * - ``make signoff`` from a clean checkout (commit e389fcc, 52 min)
     - the same three verdicts, every ``record`` check passing, and every project check passing; it rebuilt the layouts of S8, S9 and S11 bit for bit
   * - Release 1.0, ``make signoff`` of both revisions with ``--release`` (S27, clone of commit 798131c, 135 min)
     - both slices SIGNOFF PASS, both front ends FAIL on their ``tool:`` mutant rows alone, both tops FAIL on ``levels`` alone; ``lock`` and every ``record`` check passing; every own check and the clock gate check passing; every DEF, netlist and SPEF byte-equal to the signed-off ones, GDS equal but for time stamps; ``runs/signoff.rst`` section 11. Earlier clean runs: S23 (section 9), S19 (section 8)
   * - Clock gate check of the front end (``make gate-check``, ``gate-check-netlist``)
     - passes on the RTL of both revisions and on both routed front ends, and fails on both spoiled copies (commit 900c1a8, ``runs/gate_check.rst``); it stands in for the front ends' ``tool:`` mutant rows
   * - Flat timing of the hierarchy, both modes, SS and FF
     - passes (R25)
   * - Scan shift, four-state reset simulation, clock gate check
     - run by CI on every landing
   * - Protocol models (``make model``, outside CI)
     - both pass, in 53 s and 76 s

4 Layouts
=========

Both revisions have the same outlines, given in the following table.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Picture
   * - ``fte_slice``
     - 166.32 x 112.32 um, 18,681 um2
     - ``runs/fte_slice_routed.png``
   * - ``fte_front``
     - 166.32 x 110.16 um, 18,322 um2
     - ``runs/fte_front_routed.png``
   * - ``fte``
     - L, 368.50 x 506.52 um less a notch from (178.27, 136.13) um, 116,193 um2
     - ``runs/fte_routed.png``

5 Repository
============

The repository's folders are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``rtl/``
     - SystemVerilog, one module per file
   * - ``models/``
     - simulation models of the SRAM macros and the kit cells that the RTL instantiates
   * - ``tb/``
     - the self-checking top-level testbench
   * - ``ref/``
     - the Python reference model and its tests
   * - ``tests/cases/``
     - bench vectors and their generator
   * - ``tests/scripts/``
     - the project's own checks: floorplan, routed database, scan shift, four-state, flat timing, port skew, SLVT, utilization, IR drop
   * - ``model/``
     - Murphi models of the update messages and the slice's lock pipeline
   * - ``constraints/``
     - SDC by level and mode
   * - ``flow/``
     - floorplan, pin, power-grid, scan, placement, clock-tree, routing and ECO scripts and settings
   * - ``tools/``
     - the tools' make include, synthesis script, versions and log excerpts
   * - ``signoff/``, ``designs/``
     - sign-off configurations, locked limits and pending items
   * - ``doc/``
     - specification, interface specification, partition ports, review table, protocol models
   * - ``runs/``
     - run table, run records and layout pictures; ``runs/trials/`` holds the changes that the slice utilization attempts P3 to P5 were built with
