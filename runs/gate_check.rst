=====================================
Clock gate check of the front end
=====================================

1 Check
=======

The specification (section 4) lists every clock gate of the front end and
the cycles in which it may pass an edge. The sign-off bench may not look
inside the design, so the project checks the table with its own run of
that bench. A checker is bound to every ICG cell and to the ports of
``fte_front``. It runs with the bench's own cases and fails on any rule
below. It runs on the RTL of either revision (``make gate-check``) and on the
routed front end in place of its RTL, with the rest of the design as RTL
(``make gate-check-netlist``). A bench monitor bound to the same cells had
caught mutants 9, 21 and 27 of the front end (Mutants of the front end's
RTL, section 4). It was withdrawn from the sign-off bench because that
bench may not reach into the design. The check below judges the same two
consequences and the rows of the table as well.

Each cell's watch counts the rising edges of GCLK and notes the SE pin at
every rising edge of CLK. The judge reads and clears the counts at every
falling edge of ``core_clk`` and samples the ports there. An edge is
therefore judged against the enables and ports of the low phase before it,
and the RTL and the zero-delay netlist give the same counts in every case.
The core reset is followed through a model of the front end's two-stage
synchronizer (asserted with ``core_rst_n``, released at the second rising
edge). A cycle in which a reset begins or is asserted is not judged by the
rules that assume the logic runs.

A simulation passes only if it exits 0, the bench prints BENCH PASS and the
checker prints its summary line. A missing log, a crash or a simulation
past 300 s is an error (exit 2). Over all cases, every rule must judge at
least once and every gate must pass at least one edge.

2 Rules
=======

The rules and the rows of the table that they judge are listed in the
following table. An exact rule decides in every judged cycle whether the
gate must pass. A partial rule only forbids or requires an edge in some
cycles, because the rest depends on state that neither the ports nor the
other gates show.

=================  ===============================================  ========  ======================================================
Rule               Row                                              Judged    Condition
=================  ===============================================  ========  ======================================================
presence           every row                                        exact     each of the 54 gates is found once, and no other ICG
                                                                              cell lies in ``u_front``
test-pin           every row                                        exact     SE is 0 at every edge while ``scan_en`` is 0
single-edge        every row                                        exact     at most one GCLK edge in a cycle
lane-entry         ``u_lane*.u_entry_gate``                         exact     passes exactly in the cycles with ``lk*_valid`` high
lane-skid-first    ``u_lane*.u_first_gate``                         exact     from a copy of the skid buffer, fed by the lookups that
                                                                              the port accepted and emptied by the mixing stage loads
lane-skid-second   ``u_lane*.u_second_gate``                        exact     the same copy of the skid buffer
lane-mix-first     ``u_lane*.u_hash.u_first_gate``                  exact     the same copy, with the mixing stage taken as free
                                                                              when it is empty or its second gate passes
lane-mix-second    ``u_lane*.u_hash.u_second_gate``                 partial   never with the mixing stage empty, and always when it holds
                                                                              a lookup and the issue stage is known to be empty
queue-entry        ``u_queues.g_request[*]...g_entry[*]``           partial   at most two entries of a queue at once, and then two
                                                                              neighbours
queue-issue        ``u_queues.g_request[*]...g_entry[*]``           partial   entries load two cycles after a lane issues, and never
                                                                              when neither lane can have issued
send-output        ``u_queues.g_request[*].u_queue.u_send_gate``    partial   passes at every edge that sets ``rq_valid``
head-reset         ``u_rob*.u_head_gate``                           exact     passes in every cycle with the core reset asserted
head-read          ``u_rob*.u_head_gate``                           exact     outside reset, passes exactly one cycle before
                                                                              ``rr*_valid`` is high
row-key            ``u_owner.u_row_key_gate``                       exact     passes exactly in the cycle before each SipHash burst of 1
host-first         ``u_update.u_host_hash.u_first_gate``            partial   passes only after an ``HL_CMD`` write at the register
                                                                              port, at most once for each
host-second        ``u_update.u_host_hash.u_second_gate``           exact     passes exactly in the cycle after the first gate
message-first      ``u_update.u_message_hash.u_first_gate``         exact     passes exactly in the cycle before the fifth SipHash
                                                                              burst of 5 of a message
message-second     ``u_update.u_message_hash.u_second_gate``        exact     passes exactly in the cycle after the first gate
siphash-burst      ``u_update.u_siphash.u_state_gate``              exact     bursts of 1, 5 or 9 cycles, apart from bursts that a
                                                                              core reset cuts
siphash-order      ``u_update.u_siphash.u_state_gate``              exact     a burst of 5 or 9 only after a key load, and a burst of
                                                                              9 only after at least two bursts of 5
idle               every row                                        exact     no edge after 64 cycles with the core reset released
                                                                              and every valid, credit and ``cr_ack`` port low
=================  ===============================================  ========  ======================================================

The lane gates are exact because a lookup is taken exactly when
``lk*_valid`` and ``lk*_ready`` were high at the edge before, and the mixing
stage's two gates show when it loads and empties. The lane's issue is
visible only while the mixing stage also holds a lookup, so the issue stage
becomes unknown when it is full and the mixing stage is empty. The second
hash gate and the request queues are partial for that reason. Which queue a
request enters, the queues' fill and their slice credits are not visible at
the gates or the ports, so the queue rows are only judged against each other
and against the lanes' issues. The host lookup's first gate depends on the
held ``HL_CMD`` writes of the register block, which the check does not copy.

The row key and the message hash rows are judged against the SipHash state
gate. The distance of one cycle between the row key load and the key load,
and between the message key load and the length word's absorb, comes from
the RTL of both revisions rather than from the table's words. An insert or
delete is the only message that absorbs five words after its key load
(header, three beats and the length word). The owner set absorbs four and
the revision's epoch command absorbs two. A later message of five words
would show as a failure of this rule.

An idle window must come up in every run, with at least 32 judged cycles,
or the run fails. Each case ends with 200 cycles of quiet ports, so every
case has at least one window.

3 Results
=========

All runs below are on commit 900c1a8, with the bench's own twelve cases of
each revision (the revision has ``epoch`` in place of ``r3``). Each routed
netlist is the one that its revision's last routing left in its build
folder. Neither was rebuilt. The results are listed in the following table.

=================================  ========  =========  ===========  ========  ==========
Run                                Result    Cycles     SipHash      Idle      Time
                                                        bursts       windows
=================================  ========  =========  ===========  ========  ==========
base, RTL (``gate-check``)         PASS      195,867    5,287        32        8 s
final, RTL (``gate-check``)        PASS      297,006    9,549        32        16 s
final, routed front end            PASS      297,006    9,549        32        305 s
(``gate-check-netlist``)
base, routed front end             PASS      195,867    5,287        32        131 s
(``gate-check-netlist``)
=================================  ========  =========  ===========  ========  ==========

The times include compilation. The longest simulation was that of
``epoch`` on the routed netlist, at 87 s. The number of times that each
rule was judged is listed in the following table. Each routed netlist gave
exactly the counts of its revision's RTL, and no rule failed in any run.

================  ============  ============
Rule              base          final
================  ============  ============
presence          648           648
test-pin          10,576,818    16,038,324
single-edge       10,576,818    16,038,324
lane-entry        391,710       593,988
lane-skid-first   381,752       583,906
lane-skid-second  381,752       583,906
lane-mix-first    381,752       583,906
lane-mix-second   381,808       583,964
queue-entry       763,504       1,167,812
queue-issue       22,964        64,283
send-output       35,428        77,674
head-reset        9,674         9,796
head-read         381,420       583,572
row-key           6,054         10,972
host-first        59            84
host-second       190,710       291,786
message-first     5,984         10,622
message-second    190,710       291,786
siphash-burst     5,286         9,548
siphash-order     4,518         8,124
idle              6,542         6,543
================  ============  ============

Gate, test pin and edge rules count once for each gate in each cycle. The
base's SipHash state loaded in 768 bursts of 1, 3,759 of 5 and 759 of 9,
and one burst was cut by a core reset (``r18``). The revision's figures
are 1,424, 6,710, 1,414 and 1.

4 Spoiled copies
================

``make gate-check-faults`` writes two spoiled copies of the front end's
sources into the build folder and runs the RTL check on each. Each must end
with exit 1 and a failure of its own rule. Both did so in both revisions,
and gave the same first failure lines, listed in the following table.

===============================================  =====================================================================
Spoiled copy                                     First failure of its rule
===============================================  =====================================================================
test pin of ``u_update.u_host_hash.u_second_``   ``GATE FAIL test-pin at 1.342 ns: u_update.u_host_hash.u_second_gate``
``gate`` inverted (that instance alone)          ``has its test pin high in func``
``host_loading`` held at 1                       ``GATE FAIL host-second at 42.944 ns: u_update.u_host_hash.``
                                                 ``u_second_gate passed, first stage held in the cycle before``
===============================================  =====================================================================

The inverted test pin also failed host-second and idle. The held
``host_loading`` also failed idle. The bench passed on both copies, as it
does on mutants 9 and 27. The target took 23 s on the base and 53 s on the
revision, with the unspoiled check.

5 Not judged
============

* Scan shift. The bench runs in ``func`` alone, so the gates with
  ``scan_en`` high are not simulated.
* The clock gates of the slices and of the top.
* The free-slot choice of the request queues, the send gates outside the
  cycles that set ``rq_valid``, and the hold of ``HL_CMD`` writes (section 2).
* Timing. The netlist runs with zero delays, so a glitch or a late enable
  at a gate is not seen.
