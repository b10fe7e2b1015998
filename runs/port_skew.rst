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
end). The padding was taken out again. The final layout (R21, and R22 with
two more hold buffers at the top's scan inputs, which left the spread as it
was) keeps the held tree of R17, on the front end whose clock gates are no
longer copied, and misses at the front end alone, by 3.9 ps. Its flat
timing passes in both modes at SS and FF (setup +16.6 ps at SS, hold +4.2 ps
at FF in ``func``). The spread stands in ``signoff/pending`` as a target missed by
these attempts.

3 Not run
=========

No post-route clock ECO was tried; it would time the padding on extracted
parasitics instead of an estimate. The flat timing was not run with the
sign-off's own extraction.
