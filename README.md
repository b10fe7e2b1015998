# Miramichi-FTE

Miramichi-FTE is the confidential flow-table lookup engine of a DPU's
virtual switch, in ASAP7 at 1.49 GHz (slow corner). It holds 4,096 flows in
four slices of ECC-protected SRAM, answers two lookups a cycle in 17 cycles,
and takes flow updates only from SipHash-authenticated mailbox messages.
The top `fte` holds the front end `fte_front` and four slices `fte_slice`,
36 SRAM macros in all.

Two revisions share outlines and pins. The base's RTL is frozen at commit
2c979a0. The owner revocation revision (specification, section 11) is the
base with `eco/final.patch`, built by `make REVISION=final` into
`build/final`, RTL frozen at commit fd4eacf.

<img src="runs/fte_final_routed.png" alt="Routed top of the owner revocation revision" width="300">

## Spare cells and metal-only changes

Every level of both revisions carries islands of spare cells, about 1% of
its cell area: 21, 59 and 8 islands in the base's slice, front end and top,
28, 59 and 8 in the revision's (specification, section 7.7). A change after
the base layers are fixed is made by `make change CHANGE=NAME
REVISION=final` from a change list in `tests/cases/`, and signed off by its
own configuration in `signoff/` (`doc/integration.rst`, section 10).
`runs/timing_triage.rst` lists the logic of each level with less than the
30 ps of setup that a spare gate costs.

<img src="runs/fte_slice_final_spares.png" alt="Spare cell islands of the revision's slice" width="300">

## Releases

Release 1.0 is commit 798131c, judged by run S27, without spare cells
(`runs/signoff.rst`, section 11). Release 1.1 is commit ef96dcd, with the
spare cells and the change stage, judged by run S29 from a clean clone,
which rebuilt every layout byte for byte (GDS time stamps aside). Both
slices give SIGNOFF PASS, each front end fails on its `tool:` mutant row
alone and each top on `levels`; the revision's top also failed `record` on
one figure that was not yet recorded, and the base failed one item of the
port skew check (`runs/signoff.rst`, section 12).

## Targets and results

Sign-off figures are in ps for slice / front end / top, from run S29 of
release 1.1 (commit ef96dcd, layouts of run R39, `runs/spares.rst`),
whose figures equal S28's, with the own checks' figures from S29. Utilization is of the function's
cells, with the spare cells beside it.

| Target | Required | Base | Revision |
|---|---|---|---|
| Lookups per cycle | at least 1.98 | 2.00 (bench) | 2.00 (bench) |
| Latency | at most 18 cycles | 17 | 17 |
| Setup, SS | met | +9.3 / +2.7 / +28.9; flat +12.2 | +13.2 / +3.1 / +19.3; flat +14.9 |
| Hold, FF | met | +10.7 / +5.8 / +8.1; flat +8.2 | +4.7 / +5.7 / +8.0; flat +6.3 |
| Utilization, placed | slice 59%, front end 63%; revision's slice 65% | 59.2% (59.8%), 62.5% (63.1%) | 67.2% (67.8%, listed), 62.4% (63.0%) |
| Top channels | at most 12 um | 11.83 to 11.95 um | same |
| SLVT share | at most 35% | 13.1 / 7.1 / 18.9% | 17.0 / 6.9 / 14.3% |
| Static IR drop | 1% a partition, 2% top, 3% total | 0.41 / 0.54 / 1.24%; total 1.69% | 0.53 / 0.50 / 1.24%; total 1.67% |
| Port-register skew | 33.55 ps | 33.6 ps at u_front, SS (miss) | at most 22.7 ps |
| Spare cells | about 1% of each level's cells | 21 / 59 / 8 islands | 28 / 59 / 8 islands |
| Logic cells, macros | about 280,000 instances, 36 | 132,743, 36 | 159,180, 36 |

`runs/status.rst` holds the longer tables, `runs/runs.rst` the flow runs,
`runs/signoff.rst` the sign-off runs and `doc/integration.rst` the notes
for chip integration.

## Closed and open

Every level of both revisions routes with no router fault and proves equal
to its RTL. Both slices give SIGNOFF PASS. Each front end is SIGNOFF OPEN
on its mutant score alone (25 of 30 against 26), which keeps each top OPEN
through `levels`; every other check of the tops passes.

- `fte_front:mutants` and `fte_front_final:mutants` are `tool:` rows: the
  command's mutant proofs keep their CPU limits whatever `patience` says
  (`runs/front_mutants.rst`). The clock gate check (`make gate-check`,
  `runs/gate_check.rst`) stands in for them. It judges the front end's
  clock gates against the specification's clock gate table on the RTL of
  both revisions and on the routed front ends.
- The revision's slice places at 67.2% of the function's cells against
  65%, a listed miss after three attempts (`runs/final_revision.rst`,
  section 5).
- The base's port registers at `u_front` spread over 33.6 ps at SS in
  release 1.1, a hair over 5% of the period (33.55 ps); the revision's
  stay within 22.7 ps (`runs/signoff.rst`, section 12). This miss of
  the base is open and listed in `signoff/pending`, where the port skew
  check's keys end with the top's name (`_fte` or `_fte_final`).
- The trial changes: the slice buffer change gives SIGNOFF PASS, the top
  that carries it fails `levels` alone on the front end's verdict, and the
  front end's flag change passes its checks on the release's layouts but
  could not run in S29 for a make rule fixed afterwards
  (`runs/changes.rst`, section 4).

Release 1.0's thin hold margin of the revision's slice at its request
inputs (+1.0 ps) is closed: the slice's input ports now get their own hold
repair, and S28 reads +4.7 ps.

## Tests

`make test` is the test command, and CI runs it through `.ci/run`. For
both revisions it runs the reference model's tests, the bench, mutant and
coverage checks of the sign-off command, the four-state reset simulation
and the clock gate check. For the revision it then lays out every level to
GDS and checks the placed and routed databases, equivalence, scan shift,
the routed front end's clock gates and the change stage's refusal of bad
change lists. Each own check also fails once on a
spoiled input. CI leaves the base's layout and the whole sign-off to `make
signoff`, which rebuilds both revisions, runs the command on every level,
then the own checks (flat timing, port skew, SLVT, utilization, IR drop,
clock gates) and the two trial metal-only changes.

## Tools

The flow needs OpenROAD-flow-scripts with the ASAP7 platform, the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, Verilator, Python 3 with pytest, rumur for `make
model`, and the `signoff` command, the project's sign-off. Only SIGNOFF
PASS counts as signed off.
