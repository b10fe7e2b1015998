=============================
Spare cells: layouts and runs
=============================

1 Islands
=========

Every level of both revisions was laid out again with islands of spare
cells (specification, section 7.7), created after global placement and the
scan stitching by ``flow/common/spares.tcl``. The flow logs of run R38 give
the islands of each level::

  fte_slice        spares: 21 islands (7 on the grid of 22.55 um, 14 over 1529 hot registers), Vt R, 29.4 um2 of spares, 0.96% of 3076 um2 of cells
  fte_front        spares: 59 islands (27 on the grid of 21.27 um, 32 over 2161 hot registers), Vt R, 82.6 um2 of spares, 0.98% of 8446 um2 of cells
  fte              spares: 8 islands (3 on the grid of 58.81 um, 5 over 1006 hot registers), Vt R, 11.2 um2 of spares, 0.96% of 1171 um2 of cells
  fte_slice_final  spares: 28 islands (16 on the grid of 20.54 um, 12 over 1589 hot registers), Vt R, 39.2 um2 of spares, 0.97% of 4040 um2 of cells
  fte_front_final  spares: 59 islands (27 on the grid of 21.27 um, 32 over 2161 hot registers), Vt R, 82.6 um2 of spares, 0.98% of 8446 um2 of cells
  fte_final        spares: 8 islands (3 on the grid of 58.81 um, 5 over 1193 hot registers), Vt R, 11.2 um2 of spares, 0.94% of 1193 um2 of cells

Each level's inventory, one line a cell with its island and place, is
written to ``build/<level>/reports/spares.txt``. The top's islands lie in
the north channel beside the mailbox port and the register bridge, in the
south channel beside the result ports, and one in the channel between S1
and S2 beside the crossbar's repeaters (``runs/fte_final_spares.png`` shows the revision's).

The floorplan check finds every spare flop on no chain, and the chains'
lengths equal release 1.0's: 613 to 614 flops in the base's slice, 748 to
749 in the revision's, 1,733 to 1,734 in either front end and 81 to 131 in
the tops.

2 First routes and the sign-off's findings
==========================================

Run R38 routed every level with the islands and release 1.0's closure. Its
flow figures (setup SS / hold FF, ps, the port budgets counted from the
register found at the clock tree stage) are listed in the following table
with release 1.0's sign-off figures.

===============  =====================  =====================
Level            Release 1.0 (S27)      R38, flow
===============  =====================  =====================
fte_slice        +11.9 / +7.7           +1.9 / +11.5
fte_front        +4.6 / +0.7            -3.2 / +4.9
fte              +30.9 / +3.1           +9.2 / +8.6
fte_slice_final  +4.6 / +1.0            +3.1 / +5.6
fte_front_final  +1.0 / +5.6            -0.7 / +5.4
fte_final        +10.5 / +7.7           +24.9 / +7.8
===============  =====================  =====================

The sign-off's ``slack`` and ``electrical`` checks on R38's base slice and
front end (``--only``) found three faults:

- Slew at SS: eleven pins of the base slice's scan enable tree at up to
  322.1 ps and nine of the front end's at up to 343.9 ps, against 320 ps.
  The functional constraints hold ``scan_en`` by case analysis, so the
  flow's repairs never saw that tree, and only release 1.0's revision
  repaired it. Every level now repairs the scan controls' trees alone with
  a 5% margin in the slack ECO.
- Setup at SS in the base's front end, -2.4 ps on slice result and lane
  inputs (``rs_data[38]`` to ``u_queues.arrived_data[38]``), whose paths
  carried an input buffer made a delay cell and one or two RVT hold
  buffers with 13 to 24 ps of hold to spare at FF::

    us_data[4] (in)                700.6
    input1019/Y  HB2xp67 (RVT)     769.5
    hold10044/Y  HB2xp67 (RVT)     836.0
    slack (VIOLATED)                -2.8

  A whole buffer was more than that hold could spare. The base now takes
  the revision's slack ECO, and the ECO gives the hold cells and input
  buffers of a path short of setup the LVT, then the SLVT flavour of the
  same footprint, each kept only while the endpoint's hold stays at its
  margin. No wire changes.
- Setup of the base top's mailbox inputs, whose registers
  (``u_mb_port``) sit on a leaf of the top's tree 50 to 70 ps ahead of its
  mean arrival, with hold cells on their inputs. No spare flop is on that
  leaf, and no island cell is on those paths.

3 Closure
=========

Four further findings shaped the closure.

- The port budgets count from the register nearest the mean clock
  arrival. The flow found it at the clock tree stage, and the sign-off
  finds it on the routed tree: the flow read the base front end's inputs
  1 to 2 ps better. The slack ECO and the routed report now read the
  constraints again on the extracted routes.
- The timing ECO of the tops reroutes the nets of every cell that it adds
  or moves. Hold repair also turned input buffers into delay cells of
  another footprint in place, whose old wires missed the new pins: the
  revision's top had 487 open nets, which extraction refused. Resized cells
  are now rerouted too.
- The revision slice's request inputs held +1.0 ps of hold at their
  budget in release 1.0. The slice now repairs the hold of its input port
  paths alone to 7 ps after the first ECO round, with every other net held.
- Once the flow read the port budgets as the sign-off does, the base's
  front end held its lane and slice result inputs at the hold margin of
  4.5 ps, 2 ps short of setup. The front end now repairs hold to 2.5 ps,
  repairs setup by sizing and flavour on the extracted routes, and changes
  hold cell flavours on paths within 5 ps of setup, because the sign-off
  read its inputs 1.1 ps shorter than the flow once more.

4 Result
========

Run R39 (the flow of commit 94ce9a8) is the layout of release 1.1
candidate. Run S28 is the sign-off command on each of its levels with
``--only placement,routing,slack,power,electrical --record``, which renewed
those checks' figures in ``runs/signoff.csv``. Every check passed at every
level. The figures are listed in the following table with release 1.0's
(setup at SS / hold at FF, ps).

===============  =====================  =====================
Level            Release 1.0 (S27)      R39 (S28)
===============  =====================  =====================
fte_slice        +11.9 / +7.7           +9.3 / +10.7
fte_front        +4.6 / +0.7            +2.7 / +5.8
fte              +30.9 / +3.1           +28.9 / +8.1
fte_slice_final  +4.6 / +1.0            +13.2 / +4.7
fte_front_final  +1.0 / +5.6            +3.1 / +5.7
fte_final        +10.5 / +7.7           +19.3 / +8.0
===============  =====================  =====================

Two figures fell below release 1.0's, and their worst paths were read.

- The base slice's setup fell 2.6 ps. Its worst paths are the request
  inputs (``rq_data[75]`` to ``u_queue.rq_data_q[75]``) behind an input
  buffer and two RVT hold buffers, whose hold at FF is now +10.7 ps against
  +7.7 ps. The base slice keeps the 10 ps of hold that global routing gave
  it, where release 1.0 kept what detailed routing left. No island cell is
  on these paths, which start at the slice's west edge.
- The base front end's setup fell 1.9 ps, within the 2 ps allowed, on the
  lane and slice result inputs, while its hold rose from +0.7 to +5.8 ps.

The revision slice's request inputs now hold +4.7 ps of hold at their
budget, against +1.0 ps in release 1.0, and its setup rose to +13.2 ps, so
the listed thin hold margin is closed. The revision's top cell area rose
from 1,160 to 1,371 um2, all of it repair buffers on its long wires at
global routing (4,264 ``rebuffer`` cells against the base top's 2,509); the
top has no utilization target and its channels keep their width.

The tops' power figure in ``runs/signoff.csv`` is release 1.0's. A top's
power adds its partitions' figures from their own whole runs, which the
``--only`` runs of S28 did not have, so they gave the top's own cells alone
(4.1 and 4.7 mW). The partitions' power changed by less than 1.5%.
