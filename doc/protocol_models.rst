====================================
Miramichi-FTE protocol models
====================================

1 Models
========

The update protocol and the slice's bucket lock are checked in two Murphi
models before their RTL, at the smallest size at which requests collide, and
a third model adds the epoch change and the scrubber of the owner revocation
revision (section 8). All are explicit-state models checked with rumur, whose generated C is
compiled with ``-O2 -mcx16`` and run on two threads. ``make model`` runs
all three, outside CI, and fails when a model reports an error, gives no verdict
or runs past five minutes. ``make model-findings`` runs each model once more
with one rule set back to the specification's wording, and passes only when
that run fails with the expected property (section 4).

The models are listed in the following table, with the figures of the
last run.

==========================  ===================================  ==========  ===========  ========
Source                      Contents                             States      Rules fired  Run time
==========================  ===================================  ==========  ===========  ========
``fte_update_messages.m``   mailbox, sequencer, owner table,     2,933,557   9,897,565    53 s
                            ``up_*``/``us_*``, core reset
``fte_lock_pipeline.m``     slice issue stage, bucket lock,      9,800,400   23,946,108   76 s
                            SRAM port, read pipeline, credits
``fte_epoch_scrub.m``       epoch flops, stale check, scrubber,  17,833,055  37,762,263   190 s
                            two lock entries, acknowledgement
==========================  ===================================  ==========  ===========  ========

Idle fields (an empty buffer slot, pipeline stage, way, channel or message)
are set to undefined, and owners, keys and lanes are symmetric types, so
the checker merges states that differ only by their names. A read of an
undefined field is an error of the model.

2 Update message model
======================

2.1 Contents
------------

The model holds the security processor, the mailbox path (one beat in the
top's registers and one beat waiting at the port), the front-end sequencer
with its owner table, the update channel to two slices, the bucket of slice
0 and a table of committed updates. Every message type of the Miramichi-FTE
interface specification, section 4.1, is sent with its real beat count,
and the sender can also send an insert one beat short, an insert one beat
long, a null without ``mb_last`` and a reserved opcode. A core reset can
occur at any step, at most twice in a run, and power-up is itself a core
reset.

The sizes are listed in the following table.

======================  ======  =================================================
Item                    Size    Reason
======================  ======  =================================================
Owners                  2       one owner's update against another's flow
Keys                    3       a third key fills a bucket of two ways
Ways                    2       smallest bucket with a free and a used way
Slices                  2       an owner set waits for more than one status
Sequence numbers        0 to 2  two commits per owner, then every update is stale
Core resets             2       a reset during the discard that follows a reset
======================  ======  =================================================

A tag is represented as good or bad under the owner's key at the time of its
check. The key's value is not modelled, because a new key can only make an
old tag fail, and the sequence check alone must stop a copy (section 2.2).
The fields of a message are chosen when the sequencer reads its tag beat,
because nothing before the checks depends on them.

2.2 Properties
--------------

The properties are listed in the following table. A message that a state
does not expect is an error of the model.

=================  ==================================================================
Property           Check
=================  ==================================================================
Ownership          A write-back never changes a valid way of another owner, and no
                   update with a bad tag reaches the table.
Owner set          An owner set of a configured owner never lowers the commit
                   sequence.
Replay             Every message whose tag verified ends with the owner's commit
                   sequence at or above its own sequence number, so an exact copy
                   of it can never pass the sequence check later.
Data               With no operation in flight the bucket equals the table of
                   committed updates, keys are unique in the bucket, the slice's
                   status equals the one that the committed table predicts, and
                   every slice's host grants equal the owner table.
Order              The sequencer reads headers in mailbox order and holds one
                   message at a time.
Framing            No body beat is taken as a header and no header as a body beat,
                   and no message that the sender expects to end is discarded.
Channel            Every status answers a waiting operation, each slice answers
                   once, and every wait of the sequencer has its answer on the way.
Deadlock           No state lacks a transition to another state.
=================  ==================================================================

2.3 What the model leaves out
-----------------------------

The model leaves out host lookups from the register port, ECC faults and
error injection, the SipHash computation and key values, the epoch opcode
(reserved in this revision), buckets and slices other than the one that
holds the keys, the register bridge and the management reset, and lookups
on the lanes during an owner set. Copies of messages are exact: a copy whose
framing was changed is not modelled, and the tag does not cover
``mb_last``. A copy recorded before a core reset is not modelled either
(section 4.5).

3 Lock pipeline model
=====================

3.1 Contents
------------

The model advances one core cycle per clock rule and holds every register
between the crossbar's request register and the crossbar's result queues:
the slice input register, the request buffer, the bucket-lock entry, the
update input register, the operation in flight, the read pipeline, the
write-back, the result credits of both lanes and the status register. The
crossbar sends one lookup a cycle while it holds a request credit and frees
result slots at any time or never. The front end sends an insert or delete
one cycle after it has taken the previous status, which is the shortest
spacing that the registered boundaries allow.

The stages of one access are listed in the following table, with the
access issued in cycle t.

=====  ======================================  ====================================
Cycle  Lookup                                  Update
=====  ======================================  ====================================
t      lock check, SRAM address                SRAM address, lock set at the edge
t+1    SRAM read, output register              SRAM read, output register
t+2    ECC correction                          ECC correction
t+3    compare and mask                        compare, way chosen
t+4    result register, ``rs_valid``           write-back, lock released at the edge
t+5                                            ``us_valid``
=====  ======================================  ====================================

Each cycle has one SRAM access, given in this order: the write-back of the
operation at t+4, the read of a waiting update, then the oldest lookup that
may issue. Both macros of the chosen way are written at the same edge. When
nothing is written (a delete that finds nothing), the lock is released at
the same edge as a write-back would be.

The sizes are listed in the following table.

=========================  =========  ========================================
Item                       Size       Full design
=========================  =========  ========================================
Lanes                      2          2
Buckets                    2          256 per slice
Ways in bucket A           2          4
Keys in bucket A           2          any
Request buffer             2          8 (``SQ_DEPTH``)
Result credits per lane    2          4 (``RQ_DEPTH``)
Read pipeline              4 stages   4 stages
=========================  =========  ========================================

Bucket A holds data and takes every update. Bucket B holds no data and lets
lookups pass a locked bucket A.

3.2 Properties
--------------

One lookup at a time is marked, on any cycle at which the crossbar sends
it, so that every lookup is followed on some path. The properties are listed
in the following table.

=================  ==================================================================
Property           Check
=================  ==================================================================
Atomic read        No lookup or update reads a way whose two code words differ.
Before or after    The marked lookup returns the result of a bucket state that held
                   between its arrival at the slice and its read, so it never sees
                   data older than a write-back completed before it arrived.
Lock               The lock is held exactly while an update is in the pipeline, so
                   it is released on every outcome, after at most four cycles.
Credits            Request and result credits balance in every cycle, and neither
                   the request buffer nor a result queue overflows.
Results            The marked lookup is held in exactly one place until its result
                   reaches the crossbar, so no result of a lane is lost or repeated.
Lookup wait        The marked lookup waits at most 11 cycles in which its lane holds
                   a result credit.
Update wait        An update is read in the cycle in which it reaches the slice.
Status             Each operation gets exactly one status.
=================  ==================================================================

The wait of 11 cycles is the largest that the issue rule of section 4.3
reaches at these sizes: a lookup of a locked bucket waits for the lock, then
behind an older lookup of its lane for that lookup's credit, then for the
next update's lock.

3.3 What the model leaves out
-----------------------------

The model leaves out ECC and the fault bit, the owner mask and the grant
flops, owners and actions (a delete that finds nothing gives the outcome
without a write), host lookups, grant and epoch operations on ``up_*``,
reset, and the order of results within a lane, which the reorder buffer
restores outside the slice.

4 Findings
==========

4.1 A refused update leaves its sequence number open
----------------------------------------------------

The Miramichi-FTE interface specification, section 4.3, writes the commit
sequence only on outcome 0. An insert or delete that passes the tag and
sequence checks and is then refused in the slice (bucket full, not found or
owner conflict) leaves its sequence number unused, so an exact copy of it
commits once the bucket has changed. The shortest trace follows.

=====  ==========================================  ===========================
Step   Message (owner 1)                           Outcome, commit sequence
=====  ==========================================  ===========================
1      owner set, unconfigured, start 0            0 committed, 0
2      delete key X, sequence 2, tag valid         5 not found, 0
3      insert key X, sequence 1, tag valid         0 committed, 1
4      copy of step 2                              0 committed, 2, X deleted
=====  ==========================================  ===========================

The specification should say that an insert or delete that passes the tag
and sequence checks consumes its sequence number: the owner's commit
sequence becomes the message's sequence number when the slice reports any
status (outcomes 0, 4, 5 and 6). The table is still written only on outcome
0. With this rule, step 3 above ends as stale sequence. The model uses this
rule (``REFUSAL_TAKES_SEQUENCE``).

4.2 A header waiting at a core reset loses its message
------------------------------------------------------

Section 4.5 of the interface specification discards beats after a core
reset up to the first ``mb_last`` and asks a sender that starts afresh to
send a null message first. A beat that waits at the port with ``mb_valid``
high when the reset begins cannot be withdrawn, because section 2 holds
valid until the transfer. When that beat is the header of a new message,
the sender cannot send the null first, and the whole message is discarded
without an outcome. The trace is: a null is sent, the sender raises
``mb_valid`` with an insert header, a core reset begins, and after the sweep
the header and its four beats are accepted and discarded.

The specification should say that a message whose first beat was waiting at
the mailbox when a core reset began counts as interrupted, so it is lost,
and that its ``mb_last`` ends the discard. The model uses this rule
(``WAITING_BEAT_INTERRUPTED``).

4.3 A lane without credits blocks the other lane
------------------------------------------------

The architecture, section 4, and the interface specification, section 3.5,
state one way for a request to pass another: a request to a locked bucket
waits and later requests to other buckets pass it. A request whose lane
has no result credit is not covered. If it holds the issue stage, the other
lane stops although it holds credits. The trace is: lane 1 has both results
held in the crossbar and its next lookup heads the buffer, and a lane 0
lookup behind it waits for as long as lane 1's results stay there, with two
lane 0 credits.

If every request that has a credit may pass, a second fault appears. A
lookup of a locked bucket waits, a younger lookup of its own lane to another
bucket passes it in the last locked cycle and takes the lane's last credit,
the lock is released while the lane has no credit, and the credit returns
in the cycle in which the next update locks the bucket again. With updates
at the channel's full rate this repeats without end (the model reaches any
wait limit that was tried, up to 40 cycles).

The specification should say: the issue stage issues the oldest request
whose bucket is not locked and whose lane has a result credit, and a request
may take its lane's last credit only if no older request of the same lane is
waiting. The condition needs one bit per buffer entry (an older request of
the same lane is present), kept when the entry is written, so the lock check
stays in one cycle. The model uses this rule (``ISSUE_RULE``), under which
the wait is bounded by 11 cycles with credits at its sizes.

4.4 The SRAM port has no stated priority
----------------------------------------

Neither document says which of an update's read, its write-back and a
lookup takes the SRAM port in a cycle. With lookups first, an update waits
while any lookup can issue. At the model's sizes the wait is at most two
cycles, because four result credits cannot keep the port busy, but the
lock's length and the status latency then depend on lookup traffic, and at
full size a stream of lookups to one slice can keep the port busy for
longer. This wait was not modelled at full size. The specification should
give the order write-back, update read, lookup, so that an update holds its
lock for exactly four cycles and its status latency is fixed. The model uses
this order (``UPDATE_PRIORITY``).

4.5 Replay across a core reset
------------------------------

This follows from the rules and was not model-checked. A core reset leaves
every owner unconfigured, and an owner set of an unconfigured owner needs
no tag, so a copy of an owner set recorded before the reset configures its
owner again. If the security processor then uses the same key and a lower
sequence start, copies of older inserts and deletes pass both checks. The
specification should state that replay protection holds between core
resets only, and that the security processor configures every owner that
it uses, with a new key or a sequence start above any used before, before
any other source can reach the mailbox.

5 Choices made in the models
============================

The specification leaves the following points open. Each model takes the
choice below, and the specification should state it.

* An insert or delete of an unconfigured owner ends as outcome 3 before its
  tag is checked. The outcome table lists the bad tag first, but an
  unconfigured owner's key is 0, so a tag check would decide nothing. A bad
  message (outcome 7) is found before any other check.
* A null message has no outcome and is not counted, as the interface
  specification, section 4.1, states. The model does not count messages, so
  this choice changes none of its properties.
* Power-up is a core reset, so the first message after power-up is
  discarded and the sender begins with a null message.
* The sequencer reads the next header only after the previous message has
  ended. Beats of the next message wait in the mailbox buffer.
* The outcome of a message that is too long is recorded at the beat that
  reaches the count without ``mb_last``. The model does not depend on this
  timing, which the testbench needs.
* A core reset clears every core register at one edge. Skew between the
  partitions' reset synchronizers is not modelled, because nothing crosses a
  partition edge during the sweep.
* The write-back is issued in the cycle in which the update sits in the
  result-register stage, and writes both macros of the way at one edge. The
  lock is set at the edge that ends the update's read and cleared at the
  edge that ends the write-back cycle, or the same edge when nothing is
  written.
* The front end may send the next operation in the cycle after it has
  registered a status.

In this revision every bucket is read in one access and written in one
access, and updates are serialized by the front end. With the lock check
removed, the lock pipeline model still passes every lookup property. The
lock becomes necessary as soon as a write-back takes more than one edge:
with the high word written two cycles before the low word, the model passes
with the lock and fails the atomic read without it. The lock is kept
because the requirements ask for it and because the owner revocation
scrubber of the final revision is a second writer of the bucket.

6 Directed tests
================

Each finding becomes a directed test of the testbench, with the rule of
section 4. The tests are listed in the following table. Every mailbox test
starts after the sweep with a null message, and a valid tag is the
SipHash-2-4 of the message under the owner's current key.

=====  ============================================================  ============================================================
Test   Stimulus                                                      Expected outcome
=====  ============================================================  ============================================================
T1     Owner set of owner 1 (unconfigured, start 0). Delete of key   Delete: UPD_STATUS outcome 5, OWNER_SEQ of owner 1 reads 2.
       X by owner 1, sequence 2, valid tag. Insert of key X,         First insert: outcome 2, a lookup of X on lane 0 misses.
       sequence 1, action 5. Insert of key X, sequence 3, action     Second insert: outcome 0. Copy: outcome 2, and a lookup of
       5. The beats of the delete sent again unchanged.              X hits with action 5. UPD_COMMITS 3, UPD_REJECTS 3 (null
                                                                     counted as committed).
T2     As T1 with an insert refused as bucket full (owner 2 fills    After each refused message OWNER_SEQ equals its sequence
       the four ways of a bucket, owner 1 inserts a fifth key of     number, and its copy ends as outcome 2.
       that bucket) and as owner conflict (key held by owner 2).
T3     ``mb_valid`` raised with an insert header and held.           No outcome: UPD_STATUS[31] is 0 and both counters are 0,
       ``core_rst_n`` low for its minimum length, then high. After   and a lookup of the key misses. A following owner set and
       the sweep the header and its four beats are transferred,      insert, with no null between, end as outcome 0.
       ``mb_last`` on the fifth.
T4     Slice ports: lane 1 has four results that ``rs_credit``       ``rs_*`` delivers lane 0's lookup with the latency of an
       never frees. A lane 1 lookup of bucket 7, then a lane 0       idle slice, while lane 1's lookup stays in the slice. After
       lookup of bucket 9.                                           one ``rs_credit[1]`` pulse the lane 1 result follows.
T5     Slice ports: lane 0 holds one credit (three results not       The bucket 5 lookup issues in the first cycle after the
       freed). Insert of key X into bucket 5 on ``up_*``. While it   first release, and its result reaches ``rs_*`` before either
       is locked, a lane 0 lookup of X in bucket 5, then two lane 0  bucket 6 result and reports a hit of X. The bucket 6 lookups
       lookups of bucket 6. A further insert into bucket 5 is sent   issue only after further ``rs_credit[0]`` pulses.
       in the cycle after each ``us_valid``.
T6     Slice ports: a lookup on ``rq_*`` every cycle to bucket 6     ``us_valid`` follows ``up_valid`` after the same number of
       with credits returned at once. One insert into bucket 5.      cycles as with no lookups.
T7     An owner set sent as the first message after power-up,        First owner set: no outcome. Second: outcome 0.
       without a null, then the same owner set again.
T8     Insert by an unconfigured owner with a tag that is not valid  UPD_STATUS outcome 3.
       under key 0.
=====  ============================================================  ============================================================

7 Checks of the models
======================

Each property was seen to fail on a changed copy of a model, run by hand in
the model's build folder and not kept. The runs are listed in the following
table.

======================================================  ===================================================================
Change                                                  Result
======================================================  ===================================================================
No discard after a core reset                           body beat taken as a header
Tag not checked for insert and delete                   unauthenticated update reached the table
Insert writes a matching way of another owner           update changed another owner's flow
Owner set commits after the first status                every wait has an answer on its way
Owner set skips the sequence check                      owner set moved the commit sequence backwards
A long message is not discarded to its ``mb_last``      body beat taken as a header
The mailbox register is overwritten when full           message discarded although its sender expected an outcome
The mailbox drops a null message                        header out of mailbox order
A delete leaves the way valid                           table equals the committed updates
The lock is not released when nothing is written        lock held exactly while an update is in the pipeline
A lookup issues without a result credit                 result credit below zero (range error)
The buffer loses an entry as another issues             request credits balance
The write-back writes nothing                           lookup saw the bucket neither wholly before nor wholly after
High word two cycles early, lock released after read    lookup read a way that is half written
High word two cycles early, lock as specified           passes
No lock at all                                          passes (section 5)
======================================================  ===================================================================

The replay trace of section 4.1 was also confirmed with an explicit replay
source that records any message and sends it again later: under the
specification's rule it finds the copy of step 4 committing. That source
made the model too large for five minutes, so the model checks the
sequence property of section 2.2 instead, which implies the replay
property.

8 Epoch and scrubber model
==========================

8.1 Contents
------------

The model ``fte_epoch_scrub.m`` advances one core cycle per clock rule, as
the lock pipeline model does, and holds one slice with the epoch flops of
its owners, the request buffer, the update input register, the read
pipeline, the scrubber, the two lock entries (the update's and the
scrubber's) and the status register towards the front end. An epoch change
is written into the slice's epoch flops at the edge at which the slice
takes it, and the scrubber starts a pass at bucket 0 at the same edge. For
each bucket the scrubber reads the ways, finds the stale ways in the
compare stage with the epochs of that cycle, and writes the empty code word
into exactly those ways. The bucket is locked from the read to the
write-back, or to the decision cycle when no way is stale. After the last
bucket the slice sends the acknowledgement on the status register.

The SRAM slots are given in this order: the write-back of an update, the
read of a waiting update (insert, delete or host lookup) unless the
scrubber holds a bucket, the scrubber's write-back, the scrubber's read
when no update waits or runs, then the oldest lookup whose bucket is not
locked. A scrub request takes a slot only when no lookup issues in it, or
any slot once it has waited 2 cycles, and lookup issue is held in that
slot. The design waits 8 cycles. The wait is scaled to 2 so that a forced
slot is reached within the model's short passes, and every cycle of the
wait counts, those in which an update holds the port included.

The front end sends an insert, delete or epoch change only when nothing is
outstanding, and a host lookup also while an epoch change waits for its
acknowledgement. The epoch has one bit, so the second command of an owner
brings it back to its first value. Each command sets the owner's epoch to
its current value plus one.

The sizes are listed in the following table.

======================  ======  ==============================================
Item                    Size    Full design
======================  ======  ==============================================
Owners                  2       256
Keys                    2       any
Buckets                 2       256 per slice
Ways                    2       4
Epoch                   1 bit   4 bits
Request buffer          2       8 (``SQ_DEPTH``)
Scrub slot wait         2       8
Slices                  1       4
======================  ======  ==============================================

Lookups reach the request buffer whenever it has room, so every slot can be
wanted. The crossbar, the result credits and the lanes are left out, because
the lock pipeline model covers them and their flow control can only make
slots idle. Only one lookup at a time is marked and followed to its
compare. It compares against the SRAM as it stands at its compare, and the
model asserts that no write reaches its bucket between its read and its
compare, so this equals the word that it read.

Every valid way of an owner is given a revoked mark (a model variable with
no hardware) when that owner's epoch changes. A way is revoked when it was
written under an earlier epoch command than the current one, whatever its
stored epoch, so a way that survives a wrap is found although its epoch
matches again.

8.2 Properties
--------------

The properties are listed in the following table.

==================  ==================================================================
Property            Check
==================  ==================================================================
Stale way           A lookup (data plane or host) hits only on a way whose stored
                    epoch equals its owner's epoch at the compare.
Wrap                No revoked way ever matches a lookup, so a flow written before a
                    wrap never matches after it.
Whole pass          The acknowledgement is sent only after every bucket has been
                    scrubbed in a pass that began after the change.
Clean table         When the acknowledgement is sent, no valid way carries an epoch
                    other than its owner's, and no revoked way is valid. Between
                    commands no revoked way is valid.
Scrub write         The scrubber clears only ways that are still stale at the
                    write-back, and never a way that is not revoked.
Atomic read         No lookup reads a bucket between the read and the write-back of
                    an update or of the scrubber.
Separation          Scrub and update operations never hold the slice together, an
                    epoch change never arrives during a pass or an operation, and
                    the operation register is never overwritten.
Free set            Live (valid and not stale) ways of a bucket hold distinct keys.
Status              Every status answers what the front end waits for, and the front
                    end takes it as the answer of the right operation.
Lookup wait         The marked lookup waits at most 24 cycles in the request buffer.
==================  ==================================================================

A limit of 18 cycles fails, and 24 passes. The limits between were not
settled within the time given to the runs. The longest waits found are
chains of locks on one bucket: a host lookup's lock, a second host lookup's,
then the scrubber's, whose write-back waits for its forced slot behind
lookups of the other bucket. A scrub request waits at most 2 cycles for a slot unless an
update holds the slice, so every pass ends.

8.3 Finding: the acknowledgement looks like a host lookup's status
------------------------------------------------------------------

An epoch change and a host lookup can be outstanding in one slice at the
same time, and both are answered with ``US_DONE`` on ``us_*``. If the front
end takes a status as the host lookup's answer whenever a host lookup is
outstanding, the acknowledgement is taken for the host lookup and the host
lookup's status for the acknowledgement. The shortest trace has an empty
table: an epoch change is taken, the scrubber passes bucket 0, and a host
lookup reaches the slice while the scrubber holds bucket 1. The host lookup
waits for the bucket, the pass ends and the acknowledgement is sent first.

Either the acknowledgement must carry its own code on ``us_*``, or the
front end must send no host lookup while an epoch change waits for its
acknowledgements. The design takes the second rule: the specification's
section 2.2 serves host lookups and messages one at a time, so a host lookup
written during the wait is held until the command commits. The model keeps
the first (``ACK_MARKED``), which also lets it send host lookups during a
pass and so covers more orders than the design can produce, and ``make
model-findings`` reproduces the trace with the order rule alone.

8.4 Choices made in the model
-----------------------------

The final revision's description leaves the following points open. The
model takes the choice below, and the specification should state it.

* The slot wait of a scrub request counts every cycle since the request was
  raised, including those in which an update holds the slice. A request that
  has reached the limit takes the first slot in which no update waits.
* An update that reaches the slice while a scrub request waits goes first.
  It waits only for a bucket whose read the scrubber has already issued.
* The scrubber's write-back request is raised in the cycle after its
  compare, the cycle in which an update is written back.
* The epoch change is taken at the edge at which the update register would
  take the command. It takes no SRAM slot and no status, and its only answer
  is the acknowledgement.
* A lookup that reads a bucket in the same cycle as the change compares with
  the new epoch, because the compare is three cycles after the read.
* The lock of the scrubber can hold a lookup for longer than an update's
  lock does. At full size the read-to-write-back lock lasts up to 4 + 8 + 1
  cycles, and after a host lookup's lock the lookup may wait about 20 cycles.
  Section 10.8 of the specification leaves 47 cycles for such waits.

8.5 Testbench scenarios
-----------------------

Each counterexample is written below as a scenario for the testbench. Every
scenario starts after the sweep with an owner set of owner 1 and a null
message, and a valid tag is the SipHash-2-4 of the message under the
owner's current key.

=====  ============================================================  ============================================================
Test   Stimulus                                                      Expected outcome
=====  ============================================================  ============================================================
E1     Epoch command for owner 1, then, once a slice has passed      HL_RESULT reports the host lookup's own result (a miss,
       bucket 0, a host lookup by HL_CMD whose key falls in bucket   done) only after that slice has scrubbed the bucket, and
       255 of that slice.                                            the epoch command's outcome 0 follows the last slice's
                                                                     acknowledgement, never before.
E2     Insert key X for owner 1 in a bucket above 127. Epoch         Each outcome 0 follows a whole pass. After the second
       command, then a second one.                                   command a lookup of X on lane 0 misses and an insert of X
                                                                     by owner 2 finds a free way.
E3     Insert key X for owner 1. Epoch command. While the slice      Every lookup is answered. Lookups of the scrubbed bucket
       scrubs the bucket of X, lookups of that bucket and of         wait at most for the locks of section 8.4, lookups of the
       another bucket of the slice on both lanes every cycle.        other bucket keep their latency of 17 cycles, and the
                                                                     outcome arrives within 6,400 cycles of the last beat.
E4     Insert key X for owner 1 and key Y for owner 2 in one         After the epoch command's outcome the way of X is written
       bucket. Epoch command for owner 1.                            empty and Y still hits.
=====  ============================================================  ============================================================

8.6 What the model leaves out
-----------------------------

The model leaves out the crossbar, the lanes, the result credits and the
order of results, the owner mask and host grants, actions, ECC and the
fault bit, error injection, core reset during a pass, the other three
slices and the front end's wait for all four acknowledgements, and the
mailbox and its checks. Epoch commands that keep the current value are not
sent. The pass bound of 6,144 cycles is not checked, because the model's
passes have 2 buckets. The waits of the epoch acknowledgement and of an
update are not counted either. Rumur's liveness check for them ran past
five minutes at these sizes and was dropped. Only the marked lookup's wait
is bounded by a counter, and the scrubber's progress follows from its
forced slot, which the checked properties do not cover.

8.7 Checks of the model
-----------------------

Each of the following changes was run by hand on a copy of the model and
not kept. The runs are listed in the following table.

===============================================  ==========================================================
Change                                           Result
===============================================  ==========================================================
Acknowledgement after bucket 0 (half a pass)     acknowledged before a whole pass (5,389 states)
As above, whole-pass assertion removed           acknowledged with a stale way (63,427 states)
The scrubber sets no lock                        lookup read a bucket that the scrubber will write (1,840)
Compare without the stale check                  stale way matched a lookup (24,254 states)
Front end tells statuses apart by order          status taken as the answer of another operation (46,018)
Lookup wait limit 18                             lookup starved (1,945,091 states)
===============================================  ==========================================================
