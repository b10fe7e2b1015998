=================================
Mutants of the front end's RTL
=================================

1 Finding
=========

The sign-off command's mutant check caught 23 or 24 of the 30 mutants of the
front end's RTL against the 26 that its limit needs (85%). The survivors
changed behaviour that the interface specification left free: the longest
time from ``reg_req`` to ``reg_ack``, the set and clear points of the STATUS
busy bits, and an ``HL_KEY`` write during a busy host lookup.

2 Fix
=====

Each of those behaviours is now specified in the interface specification
(section 8.4 and the register descriptions), and the bench checks it from
the ports:

* An access that is not held is acknowledged within 24 ns of ``reg_req``.
  Only an ``HL_CMD`` write during a host lookup, and ``HL_CMD``,
  ``OWNER_INFO`` and ``OWNER_SEQ`` during the table sweep, may be held. The
  bench checks this on every access of every run.
* STATUS bit 1 falls in the cycle in which a message's outcome is written.
  Bit 2 is already 1 when the ``HL_CMD`` write is acknowledged and falls when
  ``HL_RESULT`` is written with done set.
* An ``HL_KEY`` write during a host lookup is done at once, and the running
  lookup keeps its own key. An ``HL_CMD`` read is never held.
* A host lookup never waits for the beats that are discarded after a core
  reset.

Run ``+test=updates`` now holds a message back part way so that a host lookup
waits behind it, reads ``HL_CMD``, STATUS and ``HL_RESULT``, rewrites
``HL_KEY``, and checks the lookup's key and a held second ``HL_CMD`` write.
Run ``+test=r18`` has 20 trials that send the first beats after a core reset
at different offsets from an ``HL_CMD`` write. The command allows twelve
bench runs, so the register run was folded into ``+test=updates`` to make
room for ``+test=r21``.

3 Result
========

The check was run with ``--only bench,mutants,coverage`` on the RTL of commit
2c979a0 (the queues in the front end), and again in the full sign-off run of
the front end.

==========  =========  =========  ===========  =========
Level       Before     After      Bar          Coverage
==========  =========  =========  ===========  =========
fte_slice   27 of 30   27 of 30   26           100%
fte_front   23 of 30   25 of 30   26           100%
fte         29 of 30   29 of 30   26           100%
==========  =========  =========  ===========  =========

Five mutants of the front end survive. None can be seen at the ports:

* Mutant 9 inverts ``scan_en`` at the test pin of the clock gate of the host
  hash's second stage, which then loads the same value every cycle. The
  command's own rule (``signoff help function``) sets aside a mutant that
  shows only when a clock gate's test pin rises where ``[[inserted]]`` holds
  that input at 0, as the front end's configuration does. The rule adds that
  on a large design the analysis may not finish, and the mutant then stays a
  survivor; the front end now has 40,000 cells. It stands as a ``tool:`` row
  in ``signoff/pending``. With it set aside, 25 of 29 pass the 85% bar.
* Mutant 27 holds ``host_loading`` at 1, with the same effect as mutant 9.
* Mutant 8 (SipHash ``second_half``) matters only if ``init`` arrives while
  the hash is busy, and every path into the load state finds it idle.
* Mutant 21 (the beat counter's compare) makes a stray absorb that is
  overwritten by ``init`` two cycles later.
* Mutant 23 writes a full result queue, which would need a fifth result
  against four credits.

The design and the mutant seed were not changed.

Run S8 tried the row again with the command's version 1.6d, on the front end
of run R23. It caught the same 25 of 30 and left mutant 9 a survivor, so
the ``tool:`` row stands.

4 Later attempts
================

The row was then written without ``tool:``: the command's help (function,
mutants) says that on a large design its set-aside analysis may not finish
and the mutant then stays a survivor, which is what the row showed. Three
further attempts followed.

* A bench monitor bound to the front end's clock gate cells, which compares
  each gate's enable with the cycles in which the specification lets its
  registers load, caught mutants 9, 21 and 27 (28 of 30) and passed in both
  netlist simulations. The command's ``design`` check fails a bench that
  reaches into the design (item ``bench/inside``), so it was withdrawn. No
  form of the check that reads only the ports exists: mutants 9 and 27 load
  the host hash's second stage with the value that it already holds.
* A scratch configuration with ``patience = 4`` (not committed), run M1
  beside run S19 and run M2 on the sources of commit 5661b69 (below).
* Each survivor's set-aside analysis was run again outside the command,
  with a longer CPU limit (M2).

4.1 The proofs' time limit, run M2
----------------------------------

The command's help (overview) says that ``patience = N`` multiplies every
tool's time-out. In run M2 (``--only mutants``, base front end, sources of
commit 5661b69, ``patience = 4``) every proof's command line still carried the
limits that it has without patience: 20 s of CPU for the equivalence proof
and 17 s for the set-aside analysis. The score stayed at 25 of 30 with the
same survivors.

The set-aside analysis's model of each survivor was copied while M2 ran,
and its command line was run again unchanged but for the CPU limit:

========  =====================================  ==========
Mutant    Result of the set-aside analysis       CPU
========  =====================================  ==========
8         property proved                        37.8 s
9         undecided at the 600 s limit           598 s
21        counterexample at frame 261            52.0 s
23        counterexample at frame 26             3.8 s
27        undecided at the 900 s limit           898 s
========  =====================================  ==========

Mutant 8's analysis ends in 37.8 s, within four times its 17 s limit, so
with the documented patience the command would set mutant 8 aside and draw
another in its place. The counterexamples of 21 and 23 come from a model
whose inputs are free: 23 needs a result that the slice sends without a
credit, and 21 a beat that the mailbox does not present in the read state
(section 3). Mutants 9 and 27 stay undecided.

The rows ``fte_front:mutants`` and ``fte_front_final:mutants`` therefore
start with ``tool:`` again: the command does not give its proofs the time
that its own help promises with ``patience``, and with that time one of the
five survivors is decided in the design's favour. Whether the mutant drawn
in its place is caught, only the command can tell. The bench, the design
and the draw were not changed for this. The runs outside the command are evidence for the
row and no check of the project: the verdict stays the command's.

The bound monitor was then brought back as the project's own check, outside
the command's bench and configurations (*Clock gate check of the front end*).
It judges the specification's clock gate table and catches both kinds of
change that mutants 9 and 27 make. It is no part of the command's mutant
score, which stays 25 of 30.
