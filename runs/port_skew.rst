=====================================
Port-register skew across the levels
=====================================

1 Finding
=========

The project's port skew check reads the flat timing of the whole hierarchy
and takes, for each partition, the clock arrival at every register at
either end of a path through its pins. Their spread must stay within 5% of
the period, 33.6 ps. After the repartition (run R15) it failed at SS:

.. code-block:: text

   FAIL  u_front/func/slow   core_clk spread 43.6 ps over 4336 registers,
         inside 383.3 to 406.0, outside 370.4 to 414.1 ps, limit 33.6

Two faults of the check itself came first. The timer's fan-in and fan-out
searches stop where a net passes from one partition's netlist to another's,
so a slice's boundary held no front-end register once the slices met the
front end directly; the check's registers now come from the worst path to
every endpoint through the partition's pins (``tests/scripts/flat_timing.tcl``).

2 Causes and attempts
=====================

* The top's own registers spread over 44 ps: the tree balanced them, and the
  design repair at global routing inserted about 4,600 buffers whose
  legalizing moved the result ports' registers and leaf buffers apart, 25 to
  40 ps later than built. The repair now runs with the clock tree and the
  registers held in place (``flow/fte/grt_post.tcl``), and the top's leaves
  came within 13 ps of each other (run R17).
* The tree balances each partition's clock pin against the model's clock
  tree path, which spans all of a partition's registers. The front end's is
  12 ps longer than a slice's, though the port registers of both come about
  196 ps after their pins at SS, so the front end's port registers came
  about 18 ps before the slices'. Padding each partition's pin and the top's
  early leaves toward the latest at global routing (runs R16, R18 to R20)
  was tried in four ways. The global routes' own estimate put S2's pin 30 ps
  later than extraction did, and padding on it made the spread worse; with
  the extraction rules the estimate came within 5 ps, but padding the result
  ports' leaves took 17 ps from their output budgets, and padding the
  partitions alone left the front end late.

=====  ================================================  ============  ============  ===========
Run    Change                                            u_front SS    u_slice2 SS   Flat setup
                                                         (ps)          (ps)          SS (ps)
=====  ================================================  ============  ============  ===========
R15    tree with the partitions' insertion delays        43.6          pass          +2.6
R16    top leaves padded at global routing               93.7          n/m           n/m
R17    repair with the tree held                         45.7          41.4          +3.6
R18    partitions and leaves padded, routes' estimate    58.6          35.2          n/m
R19    the same with the extraction rules                38.1          pass          -17.2
R20    partitions alone padded                           49.6          pass          -10.0
R21    tree held, no padding, final front end            37.5          pass          +16.6
=====  ================================================  ============  ============  ===========

Runs R16 and R18 to R20 used forms of ``flow/fte/clock_balance.tcl``, whose
last form commit 6d662ce holds and the next commit removes. At FF every
partition passes in every run (19.7 to 30.4 ps at the front
end). The padding was taken out again. The layout of R21 (and R22, with
two more hold buffers at the top's scan inputs, which left the spread as it
was) kept the held tree of R17, on the front end whose clock gates are no
longer copied, and missed at the front end alone, by 3.9 ps, while its flat
timing passed in both modes at SS and FF (setup +16.6 ps at SS, hold +4.2
ps at FF in ``func``).

3 Balance on the extracted routes
=================================

The last form balances after detailed routing, on the extraction rules'
parasitics, and moves no cell (``flow/common/timing_eco.tcl``, run R24 on
commit 3b159ea). The partitions' views stage now writes each partition's
mean clock latency at its port registers (242.7 ps for the front end and
195.5 ps for a slice at SS). The top's arrival at each partition's clock
pin plus that latency, and the mean arrival at each leaf of the top's
registers on the partitions' paths, are brought to the mean of those
registers, 384.2 ps at SS. Only the threshold flavour of clock buffers
changes, first on the buffers that serve one partition or one leaf alone,
then on buffers that several share, and a change that would take setup or
hold below 2 ps, or below what it was, is refused. Hold is then repaired on
the same parasitics, with 4 ps of margin, and the nets of new and moved
cells are routed again.

.. code-block:: text

   clock eco: u_front    403.8 ->  399.1 ps at SS (+14.9 from the target), clkbuf_leaf_0_core_clk BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL
   clock eco: u_slice2   401.9 ->  383.9 ps at SS ( -0.3 from the target), ...
   clock eco: pass 1, clkbuf_2_0__f_core_clk BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL, worst group 9.4 ps from the target
   clock eco: pass 2, clkbuf_leaf_1_core_clk BUFx4_ASAP7_75t_SL to BUFx4_ASAP7_75t_R, worst group 8.3 ps from the target
   clock eco: after, setup 22.0 ps, hold -1.6 ps, 42 buffers changed
   hold eco: after, setup 22.0 ps, hold 6.5 ps

The same run moved the front end's port-fed clock gates one buffer later in
the tree (run R23, commit 8d6b264), which gave its entry registers up to
10 ps more latency than its other port registers, so its own spread at SS
grew from 10.4 to 18.8 ps.

Run R25 (commit 162222c) gave the top a row at every height of its core
(``signoff.rst``, section 6), which gave a different tree, and the balance
then took each group toward its target at FF as well as at SS.

=====  ================================================  ==========  ==========  ============  ===========
Run    Change                                            u_front SS  u_front FF  worst other   Flat setup
                                                         (ps)        (ps)        (ps)          SS (ps)
=====  ================================================  ==========  ==========  ============  ===========
R21    tree held, no padding (before)                    37.5        19.7        30.2 (SS)     +16.6
R24    flavours balanced on the extracted routes, SS     30.1        21.0        14.4 (SS)     +16.0
R25    the same at SS and FF, row stubs                  22.0        30.7        26.7 (FF)     +23.7
=====  ================================================  ==========  ==========  ============  ===========

Every boundary passes in both modes at SS and FF (20 of 20 items), and
``port_skew_u_front_func_slow`` left ``signoff/pending``. In R25 the
tightest item is the front end at FF, 30.7 ps against 33.6, where its own
port registers spread over 15 ps. Flat hold at FF is +3.2 ps, at a result
port input of the top.

4 Not run
=========

The flat timing was not run with the sign-off's own extraction. The
latency that each partition writes is a mean, and the front end's entry
registers lie 10 ps above it, which the balance does not see.
