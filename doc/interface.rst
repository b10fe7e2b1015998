=====================================
Miramichi-FTE interface specification
=====================================

1 Overview
==========

Miramichi-FTE holds 4,096 flows in four slices of 256 buckets, each bucket
with four ways. Two lookup lanes enter on the west edge and two result lanes
leave on the south edge. Flow entries are written only by authenticated
update messages on the mailbox. A request/acknowledge register port on the
management clock gives status, error injection, owner-table reads and host
lookups.

This specification covers the base revision and the owner revocation
revision, which adds an epoch to every owner. Where the two differ, the text
names the revision, and every other statement holds for both.

Bit 0 is the least significant bit of every field. A range ``[a:b]`` has
``a`` as its most significant bit.

2 Ports
=======

The ports of the top level ``fte`` are listed in the following table.

=================  =====  =========  ==========  ==================================================
Port               Dir    Width      Clock       Function
=================  =====  =========  ==========  ==================================================
``core_clk``       in     1                      core clock, 1.49 GHz
``core_rst_n``     in     1          async       core reset, active low
``mgmt_clk``       in     1                      management clock, 250 MHz
``mgmt_rst_n``     in     1          async       management reset, active low
``lk0_valid``      in     1          core_clk    lookup lane 0 valid
``lk0_ready``      out    1          core_clk    lookup lane 0 ready
``lk0_data``       in     176        core_clk    lookup word
``lk1_*``                            core_clk    lookup lane 1, as lane 0
``res0_valid``     out    1          core_clk    result lane 0 valid
``res0_ready``     in     1          core_clk    result lane 0 ready
``res0_data``      out    48         core_clk    result word
``res1_*``                           core_clk    result lane 1, as lane 0
``mb_valid``       in     1          core_clk    mailbox beat valid
``mb_ready``       out    1          core_clk    mailbox beat ready
``mb_last``        in     1          core_clk    last beat of a message
``mb_data``        in     64         core_clk    mailbox beat
``reg_req``        in     1          mgmt_clk    register request
``reg_ack``        out    1          mgmt_clk    register acknowledge
``reg_we``         in     1          mgmt_clk    write when 1, read when 0
``reg_addr``       in     12         mgmt_clk    byte address, bits [1:0] ignored
``reg_wdata``      in     32         mgmt_clk    write data
``reg_rdata``      out    32         mgmt_clk    read data
``scan_en``        in     1                      scan shift enable
``scan_mode``      in     1                      scan test mode
``scan_in``        in     48                     scan chain inputs
``scan_out``       out    48                     scan chain outputs
=================  =====  =========  ==========  ==================================================

The lookup, result and mailbox ports use a valid/ready handshake. A transfer
takes place on a rising edge of ``core_clk`` at which valid and ready are both
1. Once valid is 1 it must stay 1, with the data unchanged, until the
transfer. Ready may change at any edge.

3 Lookups and results
=====================

3.1 Words
---------

The lookup word is laid out as follows.

==========  ========  ================================================
Bits        Field     Meaning
==========  ========  ================================================
[143:0]     key       flow key
[144]       host      1 for a lookup from the host's control plane
[175:145]   ctx       context, returned unchanged in the result
==========  ========  ================================================

The result word is laid out as follows.

==========  ========  ================================================
Bits        Field     Meaning
==========  ========  ================================================
[14:0]      action    action of the matching entry, 0 when hit is 0
[15]        fault     an uncorrectable ECC error was seen in the bucket
[16]        hit       a valid entry matched and the owner mask let it pass
[47:17]     ctx       ctx of the lookup
==========  ========  ================================================

3.2 Order and flow control
--------------------------

Each lookup lane returns exactly one result for every accepted lookup, on
the result lane of the same number, in the order in which the lane accepted
the lookups. The two lanes are independent: no order holds between a result
of lane 0 and a result of lane 1. A held result port stops only its own
lane.

A lane holds at most 64 lookups between acceptance and delivery on its
result port. ``lk0_ready`` is 0 while 64 lookups of lane 0 are outstanding,
so a lane whose result port is held stops accepting after 64 lookups.
``lk*_ready`` is also 0 while the lane's input buffer is full because a
lookup waits for space in its slice's request queue, during reset, and
during the table sweep that follows a core reset (section 7). The slice of a
lookup is known only after hashing, so a lane may accept a few lookups after
one that waits.

The latency from the edge that accepts a lookup to the first edge at which
its ``res*_valid`` is 1 is 17 core cycles when nothing contends. Nothing
contends when no earlier lookup of its lane is still waiting, no lookup of
the other lane goes to its slice in the same cycle, no update, scrub access
or lock delays it in its slice, its result port has taken every earlier
result of the lane, and fewer than four lookups of its lane to its slice
were accepted in the eight cycles before it.

3.3 Hash
--------

Each key is mixed by a fixed bijection of its 144 bits. With ``rotl(x, r)``
the rotation of the 144-bit value ``x`` left by ``r`` bits:

.. code-block:: text

   y = k ^ rotl(k, 2)  ^ rotl(k, 14) ^ rotl(k, 24) ^ rotl(k, 88)  ^ rotl(k, 120) ^ rotl(k, 132)
   z = y ^ rotl(y, 43) ^ rotl(y, 60) ^ rotl(y, 61) ^ rotl(y, 66)  ^ rotl(y, 133) ^ rotl(y, 138)

The slice is ``z[1:0]``, the bucket is ``z[9:2]`` and the signature is
``z[143:10]``. The map is invertible, so two keys are equal exactly when their
slice, bucket and signature are equal, and each way stores the signature in
place of the key. Every bit of the slice and bucket depends on 49 key bits.

3.4 Lookup outcome
------------------

A lookup reads the four ways of its bucket. Each way holds two code words
(section 5). A way is *faulty* when either of its words has an uncorrectable
error. A way *matches* when it is not faulty, its corrected valid bit is 1 and
its corrected signature equals the lookup's signature. Keys are unique in a
bucket, so at most one way matches.

* ``fault`` is 1 when any way of the bucket is faulty, whether or not another
  way matches.
* ``hit`` is 1 when a way matches, except for a host lookup (``host`` = 1)
  whose matching way's owner does not grant the host (section 6): that lookup
  returns ``hit`` = 0.
* ``action`` is the matching way's action when ``hit`` is 1, and 0 otherwise,
  including a match that the owner mask removed.

In the owner revocation revision a way is also *stale* when it is valid, not
faulty, and its corrected epoch differs from the current epoch of the owner
in its corrected owner field (section 6). A stale way never matches, so a
lookup that finds only a stale way with its signature returns ``hit`` = 0
and action 0. A stale way does not set ``fault``.

A single-bit error in a way is corrected for the lookup and stays in the
SRAM. It is removed only when the way is written again.

3.5 Lookups against updates on one bucket
-----------------------------------------

An update locks its bucket in its slice from its read to its write-back. A
lookup of a locked bucket waits in the slice, and lookups of other buckets
may pass it. The slice's single SRAM port serves the sweep first, then an
update's write-back, then an update's read, then lookups. A lookup therefore
sees the bucket either wholly before or wholly after an update. Which one is
not specified relative to the lookup's acceptance at ``lk*``, because updates
reach the slices through the mailbox path with its own latency. Every lookup
accepted after the update's status is readable in ``UPD_STATUS`` (section 8)
sees the update.

Two lookups of one lane to one bucket may be served by the slice out of
order. Their results still leave in lane order.

In the owner revocation revision an epoch command (section 4.3) changes the
owner's epoch in each slice at once, and each slice's scrubber then writes
the empty code word into the stale ways of every bucket. The scrubber locks
each bucket from its read to its write-back, or to its decision when no way
is stale, and lookups of the bucket wait as they do for an update. A scrub
read or write takes a cycle in which no lookup issues. Once it has waited 8
cycles it takes the next cycle, and lookup issue is held in that cycle. The
result credits of the lanes let a slice issue at most 8 lookups in any 9
cycles, so a scrub access always finds a cycle without a lookup in time, and
lookup issue is never held for it in the block.

A lookup in flight while a slice takes the new epoch may see either epoch. A
stale way gives the same outcome whether or not the scrubber has emptied it,
because both miss. When every message and host lookup begun before the epoch
command has ended by the edge that accepts the command's last beat, every
lookup accepted 256 or more core cycles after that edge sees the new epoch
in every slice, whether or not the scrubber has reached its bucket. Every
lookup accepted after the epoch command's outcome is readable in
``UPD_STATUS`` sees the new epoch in every slice.

4 Mailbox
=========

4.1 Beats and framing
---------------------

A message is one or more 64-bit beats. The beat with ``mb_last`` = 1 ends the
message. The first beat is the header.

============  ===========  =================================================
Header bits   Field        Meaning
============  ===========  =================================================
[19:0]        argument     opcode specific
[51:20]       sequence     32-bit sequence number, or sequence start
[59:52]       owner        owner index, 0 to 255
[63:60]       opcode       message type
============  ===========  =================================================

The message types are listed in the following table. Each beat after the
header is given in order.

======  ==============  =====  ==================================================================
Code    Type            Beats  Beats after the header
======  ==============  =====  ==================================================================
0       null            1      none
1       owner set       4      key[63:0], key[127:64], tag
2       insert          5      key[63:0], key[127:64], key[143:128] in bits [15:0], tag
3       delete          5      key[63:0], key[127:64], key[143:128] in bits [15:0], tag
4       epoch           2      tag
5-15    reserved        any    rejected as a bad message
======  ==============  =====  ==================================================================

Code 4 exists in the owner revocation revision only. The base revision
rejects it as a reserved code.

The header argument holds the host grant in bit 0 for an owner set, the
action in bits [14:0] for an insert and the new epoch in bits [3:0] for an
epoch command. Unused header and beat bits must be 0 and are covered by the
tag, but their value does not change the outcome.

A null message has no outcome: it is neither counted nor recorded in
``UPD_STATUS``. Beats that are discarded are not counted either.

A message whose ``mb_last`` comes before or after the beat count of its
opcode, or whose opcode is reserved, is rejected as a bad message. When the
count is reached without ``mb_last``, the beats are discarded up to and
including the next beat with ``mb_last``, and the outcome is recorded after
that beat.

4.2 Tag
-------

The tag is SipHash-2-4 with the owner's 128-bit tag key (k0 = key[63:0],
k1 = key[127:64]) over every beat of the message before the tag beat. Each
beat is taken as eight bytes, least significant byte first, so an insert
hashes 32 bytes, an owner set 24 and an epoch command its header's 8. The
64-bit result must equal the tag beat.

4.3 Commit rules
----------------

Updates are processed one at a time, in mailbox order. Each message ends with
one outcome, recorded in ``UPD_STATUS`` and counted in ``UPD_COMMITS`` or
``UPD_REJECTS`` (section 8). A rejected message changes no table.

==========================  =================================================================
Outcome                     Condition
==========================  =================================================================
0 committed                 all checks passed and the table was written
1 bad tag                   the tag does not verify under the owner's current key
2 stale sequence            sequence (or sequence start) is not greater than the commit sequence
3 owner not configured      an insert, delete or epoch command names an owner without a tag key
4 bucket full               insert: no way matches and no way is free
5 not found                 delete: no way matches
6 owner conflict            insert or delete: the matching way belongs to another owner
7 bad message               reserved opcode or wrong length
==========================  =================================================================

A bad message is rejected as such before any other check. The other checks
are made in the order of the table, except that an insert, delete or epoch
command of an unconfigured owner is rejected as owner not configured without
a tag check. For an insert or delete of a configured owner the tag is
checked, then the sequence number against the owner's commit sequence. The
message then goes to its slice. When the slice has answered, the owner's
commit sequence becomes the message's sequence number, whatever the slice's
outcome (0, 4, 5 or 6). A message refused in its bucket therefore uses up
its sequence number, and a copy of it sent later is stale. Only outcome 0 is
counted in ``UPD_COMMITS``.

An owner set of an unconfigured owner is checked for neither its tag nor its
sequence start: the tag beat is present but not checked. It configures the
owner with the message's key and host grant, and its commit sequence becomes
the sequence start. An owner set of a configured owner must carry a tag
under the owner's current key, and its sequence start must be greater than
the commit sequence. It then replaces the key, the host grant and the commit
sequence. An owner set reaches all four slices, which take the new host
grant, and commits when all four have acknowledged it. Lookups in flight at
that time see either grant.

In the owner revocation revision an epoch command of a configured owner is
checked for its tag, then for its sequence number against the owner's commit
sequence. It then goes to all four slices, which each take the new epoch at
once and acknowledge after a scrub pass over every bucket (section 3.5). The
command commits when all four have acknowledged: the outcome is 0, the
owner's commit sequence becomes the message's sequence number and
``UPD_COMMITS`` counts it. Its only outcomes are 0, 1, 2, 3 and 7, and a
rejected epoch command changes no epoch. The front end processes no other
update message before the command commits, and the mailbox stops accepting
beats when its buffer is full.

An insert, delete or owner set ends within 61 core cycles, and in the owner
revocation revision an epoch command ends within 6,400 core cycles. The
cycles are counted from the later of the edge that accepts the message's
last beat and the edge at which the message or host lookup served before it
ended, with its outcome recorded or its result written in ``HL_RESULT``. A
message ends when its outcome is recorded in ``UPD_STATUS`` and its counter.
A read of either register whose ``reg_req`` rises after the outcome is
recorded returns the new value, and it is acknowledged within the access
time of section 8.4. The *Miramichi-FTE specification* derives the first
bound from the pipeline in section 3 and the second from the scrub pass in
section 11.2.

A host lookup and an epoch command are served one at a time, in the order
that section 8.2 gives for a host lookup and any message. A host lookup
written while an epoch command waits for its slices is held until the
command commits, and it sees the new epoch in every slice. ``HL_RESULT`` is
written with done = 1 after the command's outcome, within the command's
bound above plus the time of a host lookup served alone.

A sequence number of 0xFFFFFFFF is accepted once. No later update of that
owner can pass the sequence check, so the owner stays fixed until a core
reset. A core reset makes every owner unconfigured again, so the protection
against replay holds between core resets. The security processor must
configure each owner afresh after a core reset.

4.4 Insert and delete in the bucket
-----------------------------------

An insert writes the key's signature, the owner, the action and an epoch
into one way:

* the way that matches the key, when its owner is the insert's owner;
* else the lowest-numbered free way, a free way being one whose valid bit is
  0 or which is faulty;
* else nothing, and the outcome is bucket full.

When the matching way belongs to another owner, nothing is written and the
outcome is owner conflict. A delete of a matching way of the same owner
writes the empty code word into that way. A delete that matches nothing is
not found, and one that matches another owner's way is owner conflict. Only
the chosen way is written. Each outcome releases the bucket.

The base revision writes epoch 0. The owner revocation revision writes the
owner's current epoch, and a stale way (section 3.4) counts as free,
whatever its signature and owner. A stale way with the key's signature is
therefore not a match for an insert, and a delete finds no match in it. Only
a way that is not stale can give an owner conflict. These rules cannot be
seen at the ports, because no insert or delete is sent to a slice while an
epoch command is in progress, and a committed epoch command leaves no stale
way.

4.5 Reset and framing
---------------------

After a core reset the front end discards beats up to and including the
first beat with ``mb_last``, because a reset in mid-message loses the
message's header. A beat that waits at the port when the core reset begins
belongs to the interrupted message and is discarded with it. A sender that
starts afresh after a core reset must first send a null message. ``mb_ready`` is 0 during reset and during the table
sweep (section 7).

5 Entry and ECC
===============

A way entry is 240 bits, laid out as follows.

============  ===========  ====================================
Bits          Field        Meaning
============  ===========  ====================================
[0]           valid        the way holds a flow
[134:1]       signature    hashed key bits z[143:10]
[142:135]     owner        owner index
[157:143]     action       action
[161:158]     epoch        owner's epoch at the insert (0 in the base)
[239:162]     reserved     written as 0
============  ===========  ====================================

Entry bits [119:0] form data word 0 and bits [239:120] data word 1. Each data
word ``d[119:0]`` is stored as a 128-bit (128,120) SECDED code word
``{p, c[6:0], d[119:0]}``. Data bit ``d[i]`` takes Hamming position
``pos(i)``, the i-th integer in 1 to 127 that is not a power of two, in
increasing order (``pos(0)`` = 3, ``pos(1)`` = 5, ``pos(2)`` = 6). Check bit
``c[j]`` is the XOR of every ``d[i]`` for which bit j of ``pos(i)`` is 1, and
``p`` is the XOR of all 127 other bits. The empty code word is all zeros.

On a read the syndrome ``s[6:0]`` is the stored check bits XOR the recomputed
ones, and ``e`` is the XOR of all 128 bits.

* ``s`` = 0 and ``e`` = 0: no error.
* ``e`` = 1: a single error, corrected. It lies in ``p`` when ``s`` = 0, in
  ``c[j]`` when ``s`` is 2 to the power j, and otherwise in the data bit whose
  position is ``s``.
* ``s`` not 0 and ``e`` = 0: an uncorrectable error.

6 Owners
========

Each of the 256 owners has a tag key, a host grant, a commit sequence and a
configured flag. A core reset makes every owner unconfigured, with key 0,
grant 0 and commit sequence 0. The host grant controls host lookups only: a
lookup with ``host`` = 0 matches regardless of the grant.

In the owner revocation revision each owner also has a 4-bit epoch, set by
the epoch command and held in each slice. A core reset sets every epoch to
0. The epochs cannot be read through the register port.

7 Resets
========

``core_rst_n`` and ``mgmt_rst_n`` are asynchronous and active low. Each is
asserted asynchronously and released through a synchronizer, two edges of
its own clock after the pin rises. Each reset must stay low for at least
16 ns with both clocks running, because the register bridge carries each
reset into the other clock's half through a synchronizer of that clock.
``mgmt_clk`` may stop while ``reg_req`` and ``reg_ack`` are 0 and neither
reset is asserted.

While ``core_rst_n`` is low, ``lk*_ready``, ``mb_ready`` and ``res*_valid``
are 0. After its release every slice writes the empty code word into every
way of every bucket, and the front end writes every owner as unconfigured.
The sweep takes 256 core cycles. ``lk*_ready`` and ``mb_ready`` stay 0 until
every sweep has ended. All lookups, results and update messages in flight at
a core reset are lost. A register access in flight is completed by the
register bridge (section 8.3).

While ``mgmt_rst_n`` is low, ``reg_ack`` is 0. A management reset alone
changes no table and no core state.

8 Register port
===============

8.1 Handshake
-------------

The register port is a four-phase handshake on ``mgmt_clk``. The requester
raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and
holds them until ``reg_ack`` is 1. The block holds ``reg_rdata`` stable while
``reg_ack`` is 1. The requester then lowers ``reg_req``, and the block lowers
``reg_ack``. A new request may start once ``reg_ack`` is 0.

8.2 Registers
-------------

The registers are listed in the following table. Addresses are byte
addresses. A read of an unlisted address returns 0 and a write to it is
ignored. Fields not listed read 0.

=======  ===============  ====  ==============================================================
Addr     Name             Acc   Fields
=======  ===============  ====  ==============================================================
0x000    ID               RO    [31:16] 0x4654, [7:4] ways per bucket, [3:0] revision
0x004    STATUS           RO    [0] every sweep done, [1] update busy, [2] host lookup busy
0x008    UPD_STATUS       RO    [2:0] outcome of the last message, [15:8] its owner,
                                [19:16] its opcode, [31] 1 once any message has ended
0x00C    UPD_COMMITS      RO    count of committed messages
0x010    UPD_REJECTS      RO    count of rejected messages
0x014    ERR_INJECT       RW    [1:0] mode (0 off, 1 single, 2 double), [2] word,
                                [9:3] bit; applies to the next way written by an insert
0x020    HL_KEY0          RW    host lookup key[31:0]
0x024    HL_KEY1          RW    key[63:32]
0x028    HL_KEY2          RW    key[95:64]
0x02C    HL_KEY3          RW    key[127:96]
0x030    HL_KEY4          RW    [15:0] key[143:128]
0x034    HL_CMD           WO    any write starts a host lookup of HL_KEY0 to HL_KEY4
0x038    HL_RESULT        RO    [14:0] action, [15] fault, [16] hit, [31] done
0x040    OWNER_SEL        RW    [7:0] owner read by OWNER_INFO and OWNER_SEQ
0x044    OWNER_INFO       RO    [0] configured, [1] host grant
0x048    OWNER_SEQ        RO    commit sequence
=======  ===============  ====  ==============================================================

Counters are 32 bits and wrap. A core reset clears every register.

The ID register's revision field reads 0 in the base revision and 1 in the
owner revocation revision.

STATUS bit 1 is 1 while a message is being processed or beats wait in the
front end's mailbox buffer. In the owner revocation revision this includes
the wait of an epoch command for the acknowledgements of the four slices.
It falls in the cycle in which the outcome of the message is written to
UPD_STATUS and its counter, unless beats of a later message are waiting. A read of STATUS that starts after a read has
shown the outcome of the last message sent therefore returns bit 1 = 0.

STATUS bit 2 is 1 from a write of HL_CMD until HL_RESULT is written with
done = 1. It is already 1 when that write is acknowledged, and it falls in
the cycle in which HL_RESULT is written. A read of STATUS therefore returns
bit 2 = 1 when it follows the write and precedes a read of HL_RESULT that
shows done = 0, and bit 2 = 0 when it follows a read of HL_RESULT that shows
done = 1, with no write of HL_CMD in between.

ERR_INJECT mode 3 is reserved and must not be written.
ERR_INJECT inverts bit ``bit`` of code word ``word`` (0 or 1) of the next
way that an insert writes, and in double mode also bit ``bit + 1`` modulo
128. Bit numbers follow the code word layout ``{p, c[6:0], d[119:0]}``. The
register returns to 0 when that insert is sent to its slice, whatever its
outcome there.

A host lookup hashes the key of HL_KEY0 to HL_KEY4 at the write of HL_CMD
and reads its bucket as a lookup with ``host`` = 1 (section 3.4). A write to
HL_CMD clears HL_RESULT, and the result is written with done = 1. A write to
HL_CMD while a host lookup is busy is held, with ``reg_ack`` 0, until that
lookup has finished. A read of HL_CMD is not held by a host lookup and
returns 0.

Host lookups and update messages share one path to the slices. They are
served one at a time, and each ends, with its result written or its outcome
recorded, before the next is sent to a slice. A host lookup is served after
every message whose outcome was recorded before its HL_CMD write began, and
before every message whose header is accepted after that write is
acknowledged. Its order against any other message is free. The beats that
the front end discards after a core reset (section 4.5) are not a message,
and a host lookup never waits for them.

HL_KEY0 to HL_KEY4 can be written while a host lookup is busy. The write is
done at once, and the busy lookup keeps the key that it hashed at the write
of HL_CMD, so the key of the next lookup can be prepared while one runs.

OWNER_INFO and OWNER_SEQ read the owner table row of OWNER_SEL at the time
of the read.

8.3 Register accesses and resets
--------------------------------

A read or write of HL_CMD, OWNER_INFO or OWNER_SEQ during the sweep after a
core reset is held, with ``reg_ack`` 0, until every sweep has ended.

A core reset alone during a register access completes the access with read
data 0 and the write not done, and ``reg_ack`` rises once the core side has
left reset. The register bridge sees the core reset through a synchronizer,
so an access whose ``reg_req`` rose less than three ``mgmt_clk`` periods
before ``core_rst_n`` fell, or while it was low, may instead be held and
served normally once the core side has left reset. Either way the access is
done at most once and its read data is either 0 or the register's value.

A management reset alone during an access drops it: ``reg_ack`` is 0 during
the reset, and the next request after the reset is served only when the core
side has finished the dropped access, whose result is discarded. A write
that a management reset drops may or may not have been done, and is done at
most once. When both resets are asserted together, any access in flight is
lost and the port serves the next request once both have been released.

8.4 Access time
---------------

Only three kinds of access are held: a write to HL_CMD while a host lookup
is busy (section 8.2), an access to HL_CMD, OWNER_INFO or OWNER_SEQ during
the sweep (section 8.3), and the first access after a management reset that
dropped an access, until the core side has finished the dropped one (section
8.3). Every other access, STATUS during the sweep among them, is
acknowledged at most 24 ns (six ``mgmt_clk`` periods) after ``reg_req``
rises, with both clocks at their specified frequencies and neither reset
asserted from 16 ns before the rise until the acknowledge.

The request crosses to ``core_clk`` and the acknowledge back through
two-stage synchronizers, and the core side answers in at most 10 core
cycles, owner-table reads included. The acknowledge therefore rises at most
20 ns after ``reg_req``, which leaves one ``mgmt_clk`` period of margin.

9 Test
======

``scan_mode`` = 1 holds every synchronized reset inactive. ``scan_en`` = 1
shifts all 48 chains by one bit on every rising edge of their clock. Chains
0 to 6 are the top's ``core_clk`` chains and chain 7 its ``mgmt_clk`` chain.
Chains 8 to 15 belong to the front end and chains 16 + 8n to 23 + 8n to slice
n. In functional use both inputs are 0.
