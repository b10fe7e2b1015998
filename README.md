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

![Routed top level](runs/fte_routed.png)

Every level is routed to GDS with no router fault and meets setup and hold
at the slow and fast corners in both modes, alone and in the flat timing of
the whole hierarchy. The RTL is frozen at commit c45f747. The design is not
signed off: the sign-off command's verdicts and every open item are listed
below and in `signoff/pending`.

## Targets and results

The layout figures are from run R12 (the top) and R11 (the partitions),
recorded in `runs/runs.rst`, `runs/routing.rst` and `runs/signoff.rst`.
Timing with typical-only SRAM views is an estimate.

| Target | Required | Measured | Source |
|---|---|---|---|
| Lookups per cycle, sustained workload | at least 1.98 | 2.00 | bench `+test=workload` |
| Latency, port to port | at most 18 cycles | 17 | bench `+test=latency` |
| Setup at SS 0.63 V 100 C, 1.49 GHz | met | slice +5.6 ps, front end +9.5, top +5.5 (flow); partitions' sign-off +4.0 and +10.2 | routed reports, sign-off |
| Hold at FF | met | slice +9.2 ps, front end +9.0, top +10.3 (flow); partitions' sign-off +8.7 and +9.8 | routed reports, sign-off |
| Utilization at RTL freeze | slice 59%, front end 63% | slice 61.9% (open), front end 61.1% | utilization check |
| Top channels | at most 12 um | 12 um on the die edges and S3 to S0; 59.5, 30 and 36 um beside the front end and between S1 and S2 (open) | floorplan check |
| Routing layers | partitions M6, top M7 | slices M6, front end M5, top M7 | sign-off `routing` |
| SLVT share | at most 35% | slice 5.3%, front end 6.2%, top 9.5% | SLVT check |
| Static IR drop | 1% a partition, 2% top, 3% total | slice 0.42%, front end 0.76%; top VSS 2.455% (open) | sign-off `ir` |
| Port-register skew | 5% of the period | within each level: met (sign-off `clocks`); across levels 20 to 59 ps against 33.6 (open) | port skew check |
| Size | about 280,000 placed instances, 36 macros | 133,700 logic cells, 36 macros | routed reports |

The design needs far fewer cells than the plan's estimate (about 19,000 a
slice against 55,000 planned). `WAYS` stays at 4, the only setting that
gives the 36 macros (specification, section 10.1).

## Checks

`make test` is the test command, and CI runs it through `.ci/run`. It runs
the reference model's tests and the vector check, the sign-off command's
lock, design, bench, mutant and coverage checks on every level, the
four-state reset simulation, every level through placement with the early
sign-off and the floorplan check, every level through routing, fill, GDS
and views, a check of each routed database (unrouted nets, supply pins,
placement, router faults, unconstrained endpoints, unmatched constraints
and slack against `signoff/pending`), the equivalence of every routed
netlist with its RTL, and a shift through every scan chain. Each of the
project's own checks also runs once on a spoiled input, which it must fail.
`make signoff` rebuilds every level, runs the sign-off command on each and
then the project's own checks (flat timing, port skew, SLVT share,
utilization, IR drop); it stays outside CI.

| Check | Status |
|---|---|
| Bench, twelve runs on the RTL | all pass at every level; 100% of lines and branches |
| Mutants | slice 27 of 30 and top 29 of 30; front end 23 of 30, open |
| Equivalence of the routed netlists | proved at every level |
| Scan shift | all 48 chains flush, 34,376 scan flops |
| Four-state reset simulation | no control output unknown after any reset |
| Routed databases | clean at every level |
| Flat timing of the hierarchy, both modes, SS and FF | passes (R12) |
| Full sign-off | slice and front end fail only `record` (and the front end's open mutants); the top fails `ir`, `drc` (on straps since narrowed), `levels` and `record`; see `runs/signoff.rst` |
| Protocol models (`make model`, outside CI) | both pass, in 53 s and 76 s |

## Layout

| Level | Outline | Picture |
|---|---|---|
| `fte_slice` | 168.48 x 112.32 um, 18,924 um2 | `runs/fte_slice_routed.png` |
| `fte_front` | 120.96 x 92.88 um, 11,235 um2 | `runs/fte_front_routed.png` |
| `fte` | L, 396.90 x 525.42 um less a notch from (180.43, 154.18) um, 128,177 um2 | `runs/fte_routed.png` |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the SRAM macros and the kit cells that the RTL instantiates |
| `tb/` | the self-checking top-level testbench |
| `ref/` | the Python reference model and its tests |
| `tests/cases/` | bench vectors and their generator |
| `tests/scripts/` | the project's own checks: floorplan, routed database, scan shift, four-state, flat timing, port skew, SLVT, utilization, IR drop |
| `model/` | Murphi models of the update messages and the slice's lock pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, pin, power-grid, scan, placement, clock-tree, routing and ECO scripts and settings |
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
