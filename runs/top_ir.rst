=============================
Static drop of the top grid
=============================

1 Finding
=========

The top's ``ir`` check failed on VSS at the centre of S2, with VDD just
under its share. The run was made on commit 8940181, with the top rebuilt
and the partitions' power taken from their own runs on the same GDS:

.. code-block:: text

   fail drop/VSS: 2.455 % (at most 2), 17.2 mV at u_slice2 (300.672, 67.473)
        drop/VDD: 1.9596 % (at most 2), 13.7 mV at u_front (119.952, 199.353)
        note: static, with ideal supplies: VDD over its 36 pin shapes on M7; VSS over its 37 pin shapes on M7

The solver joins every supply pin shape of a partition, at the shape's
centre, to one node of the partition. Each slice therefore draws its
101.5 mA on a net at the midpoints of its 21 M6 pins, 4.83 mA at each,
all on one vertical line through the slice's centre (x = 300.672 um for
S2). The M7 straps are the sources over their whole length and carry no
current. Every milliampere thus runs along the partition's own M6 pin from
its midpoint to the nearest M7 straps of the net, and down their V6 arrays.

The command takes each partition's power from an earlier run of that
partition on the same GDS, found beside the top's run folder or in
``build/signoff``. Without one the partitions draw nothing, and a first run
of the top passed at 0.87% for that reason. The runs here were therefore
preceded by the ``power`` and ``lvs`` checks of each partition (71.0 mW for
a slice, 46.9 mW for the front end), and ``ir_path.py`` refuses files in
which a partition draws no current.

``tests/scripts/ir_path.py`` splits the drop from the solver's files. It
fits the M6 pin's resistance and the V6 array's resistance to all 202
branches from an entry to a via, and gets 1.319 ohm/um (0.380 ohm/sq on the
0.288 um pin) and 0.294 ohm (8.2 ohm over 28 cuts), with a residual of
5 uV. It reads the ``ir`` folder of a run of the top, for example
``python3 tests/scripts/ir_path.py build/signoff/fte/ir``. The worst path
is listed in the following table.

===============================================  ========  ========  =======
Element (S2, VSS, pin at y = 13.473 um)          Current   Drop      Share
                                                 (mA)      (mV)
===============================================  ========  ========  =======
M7 strap at x = 304.94 um (source)                         0.00      0%
V6 array at the crossing                         2.85      0.84      5%
M6 pin of S2, 4.268 um to its midpoint           2.90      16.35     95%
Total                                                      17.18     100%
===============================================  ========  ========  =======

The drop of each partition follows from where the nearest M7 straps of
each net fall against its centre line, as the following table shows. The
M7 straps have a pitch of 10.8 um for each net, so the run along the pin
can be up to 5.4 um.

==========  ======  =========  ==============  ==============  ===========
Partition   Net     Current    Nearest strap   Other strap     Drop (mV)
                    (mA)       (um)            (um)
==========  ======  =========  ==============  ==============  ===========
u_slice2    VSS     101.5      4.268           6.532           17.18
u_slice0,   VSS     101.5      3.548           7.252           15.97
1 and 3
u_front     VDD     67.0       4.012           6.788           13.72
u_slice0,   VDD     101.5      1.852           8.948           10.77
1 and 3
u_slice2    VDD     101.5      1.132           9.668           7.58
u_front     VSS     67.0       1.388           9.412           7.16
==========  ======  =========  ==============  ==============  ===========

This also explains why straps of twice the width moved VSS only from 2.45%
to 2.24%. A wider strap adds cuts to V6 arrays that carry 5% of the drop and
shifts the straps' centres a little, but leaves the run along the pins.

The solver's model is pessimistic, since in silicon each pin is fed along
its length by the partition's M5 straps, and the partition's own analysis
already counts its grid within its 1% share. A layout can still meet it.
The drop at a pin is about I (r d1 d2 / p + R/2), where I is the pin's
current, r the pin's resistance per micron, d1 and d2 the distances to the
two nearest straps of the net, p their pitch and R the via array's
resistance. With p = 10.8 um, a slice meets 14 mV on both nets only where
its nearest VDD strap lies between 2.64 and 2.76 um from its centre line.
S2's centre line lies 0.72 um off that of the other slices, so no offset of
the present pitch serves both nets of every partition. With p = 5.4 um the worst case, a pin midway between two
straps, is 4.83 mA x (1.78 + 0.15) ohm = 9.3 mV (1.33%) wherever a
partition is placed.

The other changes at the cause do less. The V6 arrays carry 5% of the
drop, so even vias without resistance would leave S2 at 2.34% on VSS, and
an M7 strap of 0.64 um instead of 0.544 um adds cuts and moves its edge by
only 0.048 um. M6 pins of twice the width in the partitions would halve r
and bring S2 to about 1.3%, but they change both partitions' grids and
their M6 tracks. The pitch of the top's M7 straps is the only change that
stays at the top and holds for any placement of the partitions.

Note that the command holds the whole length of every M7 strap at the
supply, because the top's configuration gives no ``power.sources``. The
specification (section 8.1) puts the sources where the chip's M8 crosses
them, so the M7 straps themselves are not judged by this figure.

2 Change tried
==============

The M7 straps were set to a pitch of 5.4 um for each net, still 0.544 um
wide, with 2.156 um between a VDD and a VSS strap. The change in
``flow/fte/pdn.tcl`` is the following, and it is not committed:

.. code-block:: diff

   -add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
   +add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4  -offset 2.0

The top was rebuilt from its floorplan. The results before and after are
listed in the following table.

=====================================  =======================  =======================
Figure                                 Before (10.8 um pitch)   After (5.4 um pitch)
=====================================  =======================  =======================
VSS drop                               2.455%, 17.2 mV at S2    1.215%, 8.51 mV at S0
VDD drop                               1.960%, 13.7 mV at the   1.127%, 7.89 mV at S2
                                       front end
Longest run from a pin's midpoint to   4.268 um                 1.852 um
the nearest strap of the net
M7 pin shapes (VDD / VSS)              36 / 37                  73 / 73
Router DRC violations                  0                        0
Setup WNS at SS                        +23.4 ps                 +30.4 ps
Hold WNS at FF                         +9.3 ps                  +4.8 ps
Cells, taps and fillers aside          33,876                   34,480
Sign-off ``drc`` and ``routing``       not run here             pass (``drc`` on 424 of
                                                                2,120 windows)
=====================================  =======================  =======================

The timing and cell figures are those of the flow's own routed report.
Those after the change include the scan reorder guard of section 3, which
left chain 3 of the top in its placed order, so they do not isolate the
grid's effect. The drop fell as the fitted model predicts (8.5 mV
for S0 on VSS, with straps 1.852 and 3.548 um away).

3 Scan reorder fault
====================

The first rebuild with the new straps routed cleanly but its netlist was
not equivalent to the RTL (difference at ``u_slice1.rq_data[144]``), and
the sign-off workload failed on it:

.. code-block:: text

   ERROR 7152.525 ns, core cycle 10659: lane 1 result 4 (case line 859, accepted at cycle 10582):
         expected {ctx 6608842e, hit 0, fault 0, action 0000}, seen {ctx 25413048, hit 0, fault 0, action 0000}

The placed netlist was still equivalent, and the netlist after the clock
tree was not. Placement repair had hung the inverter that drives
``u_slice1.rq_data[144]`` on the output of ``scan_out_buffer_3``, which
also feeds chain 3's scan output. The scan reorder after the clock tree
moves that buffer onto the new last flop of the chain, and takes the
functional load along. In the base build the same reorder left an
equivalent netlist. For the measurement, the reorder was made to keep the
order of a chain whose output buffer also drives logic (chain 3 of the
top), which gave an equivalent netlist. That change to the scan reorder is
not committed and must be made properly in the flow.

4 Not run
=========

On the changed top, the sign-off command ran its ``ir``, ``drc`` and
``routing`` checks, after the ``power`` and ``lvs`` checks of each
partition, which give the partitions' power. The flow's equivalence check
and routed report were also run. Timing sign-off and the full sign-off of
the changed top were not run. The partitions were not
changed. The new floorplan, in which the front end spans the west arm and
the channels shrink to 12 um, was not built; the pitch bound above holds
for any position of the partitions, and ``ir_path.py`` shows the distances
and the split for each partition of a new run.

``ir_path.py`` was seen to exit 1 on spoiled copies of the solver's files:
without ``VSS.current.csv``, with that file cut in the middle of a row or
4,173 rows short of its end, with ``VSS.voltage.csv`` cut to 70,000 rows,
and on the files of a run whose partitions drew no current.

5 On the final layout
=====================

Runs S10 and S11 judged the tops of runs R24 (commit 3b159ea) and R25
(commit 162222c), after runs S8 and S9 had given every partition a power
run on its current GDS, and read the same drop. The partitions drew
83 mA (front end) and 101.5 mA (each slice), and the drop stayed on their
M6 pins, as on the previous floorplan:

.. code-block:: text

   VDD: worst 8.65 mV (1.235% of 0.7 V) at u_slice0 (95.112, 438.663)
   VSS: worst 5.53 mV (0.790% of 0.7 V) at u_slice2 (273.384, 67.473)
   partition  entries  line       mA      mA/entry  near um  far um  drop mV  M6 mV  via mV
   u_slice0   21       x=95.112   101.56  4.836     1.928    3.472   8.65     7.79   0.86

Both rails pass the top's 2% share, and ``fte:ir`` left ``signoff/pending``.
With the slice's own 0.39% (S9) the total stays within the 3% of the
specification.

