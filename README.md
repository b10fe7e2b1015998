# Miramichi-FTE

Miramichi-FTE is the confidential flow-table lookup engine of one 800 Gb/s
virtual-switch pipeline of a DPU, built in ASAP7 for 1.49 GHz at the slow
corner. It holds 4,096 flows in four slices of 256 buckets with four
ECC-protected ways, answers two lookups a cycle on two lanes in 17 cycles,
and accepts flow updates only from SipHash-authenticated mailbox messages.
It has three levels: the top `fte` (crossbar, register bridge, port
registers), the front end `fte_front` (hash, owner table, mailbox, SipHash,
reorder buffers, registers) and four copies of the slice `fte_slice` (bucket
lock, eight 256x128 SRAMs, SECDED, compare and owner mask).

![Placed top level](runs/fte_placed.png)

The design is taken through placement at every level. It is not routed and
not signed off.

## Targets and results

The figures are from commit 9bb5e19 (run P2 in `runs/runs.rst`) for the
layout and from the sign-off command's bench check for the bench. Timing is
at placement, with placement parasitics, ideal clocks and typical-only SRAM
views, so it is an estimate.

| Target | Required | Measured | Source |
|---|---|---|---|
| Lookups per cycle, sustained workload | at least 1.98 | 2.00 | bench `+test=workload` |
| Latency, port to port | at most 18 cycles | 17 | bench `+test=latency` |
| Setup at SS, `func`, placed | WNS no worse than -34 ps | slice +32.6, front end +16.0, top +25.9 ps | run P2 |
| Hold at FF, placed | 0 or more | slice +0.6, front end +1.9, top +15.2 ps | run P2 |
| Utilization at RTL freeze | slice 59%, front end 63% | placed 57.1% and 58.2%, outlines sized for 59.5% and 62.3% at freeze | run P2, `flow/*/config.mk` |
| Top channels | at most 12 um | 11.8 to 12 um, but 59.5 um west of the front end (open) | floorplan check |
| Routing layers | partitions M6, top M7 | M6 and M7 limits set, not yet routed | floorplan check |
| SLVT share | at most 35% | slice 8.6%, front end 2.9%, top 6.0% | run P2 |
| Size | about 280,000 placed instances, 36 macros | 137,800 placed instances, 36 macros | run P2 |
| Static IR drop | 3% (1.0% per partition, 2.0% top) | not measured | |

The design needs far fewer cells than the plan's estimate (14,300 cells a
slice against 55,000 planned). `WAYS` stays at 4, the only setting that
gives the 36 macros, because `WAYS` = 6 would add about 3,000 cells a slice
and 16 macros and would not fit the slice's outline. The specification,
section 10, gives the counts.

## Checks

`make test` is the test command. CI runs it through `.ci/run`. It runs the
reference model's tests, checks that the committed bench vectors are what
the generator gives, runs the sign-off command's lock, design and bench
checks and the mutant check on every level, takes every level through placement at full size,
runs the sign-off command's early check on each placed level, and holds each
placed level to its floorplan and scan targets with a script that must also
fail on spoiled copies.

| Check | Status |
|---|---|
| Bench, ten runs on the RTL | all pass at every level |
| Early sign-off (constraints, exceptions, taps) | passes at every level |
| Floorplan and scan check | passes on the partitions; the top's channel west of the front end is open |
| Mutants, in CI | slice 27 of 30 and top 29 of 30 pass; front end 23 or 24 of 30, open in `signoff/pending` |
| Protocol models (`make model`, outside CI) | both pass, in 53 s and 76 s |
| Clock tree, routing, GDS, full sign-off, equivalence, coverage | not run yet |

Open items stand in `signoff/pending`, one row each with its figure and
cause.

## Layout

| Level | Outline | Picture |
|---|---|---|
| `fte_slice` | 168.48 x 112.32 um | `runs/fte_slice_placed.png` |
| `fte_front` | 120.96 x 92.88 um | `runs/fte_front_placed.png` |
| `fte` | L, 372.82 x 489.24 um less a notch from (180.43, 136.13) um, 114,463 um2 | `runs/fte_placed.png` |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the SRAM macros and the kit cells that the RTL instantiates |
| `tb/` | the self-checking top-level testbench |
| `ref/` | the Python reference model and its tests |
| `tests/cases/` | bench vectors and their generator |
| `tests/scripts/` | the floorplan and scan check |
| `model/` | Murphi models of the update messages and the slice's lock pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, pin, power-grid, scan and placement scripts and settings |
| `tools/` | the tools' make include, synthesis script, versions and log excerpts |
| `signoff/`, `designs/` | sign-off configurations, locked limits and pending items |
| `doc/` | specification, interface specification, partition ports, review table, protocol models |
| `runs/` | run table, run records and layout pictures |

## Tools

The flow needs OpenROAD-flow-scripts with the ASAP7 platform, the synthesis,
place-and-route, simulation and equivalence tools that `tools/README.rst`
names, Verilator, Python 3 with pytest, the `signoff` command (the project's
sign-off; only SIGNOFF PASS counts as signed off) and, for `make model`, the
Debian package rumur.
