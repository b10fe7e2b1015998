===========================
Miramichi-FTE design review
===========================

1 Findings
==========

The plan was worked through concrete cases before design work, and the
faults found were fixed in the plan. Rows R1 to R9 come from the review of the
first plan, rows R10 to R15 from a second reading of the plan against its own
rules, row R16 from the derivation of the queue depths in the
specification, section 10.7, rows R17 to R19 from the protocol models,
row R20 from the first routing of the top, rows R21 to R23 from the review
of the plan's second round, in which the crossbar's queues moved into the
front end, rows R24 to R28 from a reading of the changed specification
by a reader who had only the requirements and that specification, and rows
R29 to R33 from a reading of the owner revocation revision's specification
by such a reader, and rows R34 to R38 from the review of the plan's third
round, which added spare cells and metal-only changes. The faults are listed in the following table, with the
fix and the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - With one result queue per slice for both lanes, the four queue heads
       can all belong to lane 1. Lane 0's reorder-buffer write then idles
       although its results wait, and the cycle is lost because each buffer
       must take a write every cycle. Cycle models of the plan gave 1.77 to
       1.83 lookups a cycle.
     - high
     - Two result queues per slice, one per lane, a result slot reserved per
       lane at issue, and an oldest-first gather per lane.
     - ``+test=workload`` (``FIGURE lookups_per_cycle`` against 1.98) and
       ``+test=r1``, in which every slice's queue head belongs to one lane.
   * - R2
     - With ``res0_ready`` low, lane 0 keeps accepting. Lookup 64 reuses
       sequence number 0 and overwrites lookup 0's unread result in the
       reorder buffer.
     - high
     - Each lane counts its lookups between acceptance and delivery, and
       ``lk*_ready`` falls at 64.
     - ``+test=r2``, which holds ``res*_ready`` low for more than 64 lookups
       and checks all results in order after the release.
   * - R3
     - Grants copied into each entry at insert stay there. After an owner
       set withdraws the host, a host lookup of a live flow of that owner
       still hits.
     - high
     - Each slice holds the current host grant of all 256 owners in flops,
       written by owner set, which commits after all four slices
       acknowledge. The lookup word carries a host bit.
     - ``+test=r3``, which withdraws a grant and checks that host lookups
       miss and data-plane lookups hit, on the lanes and on the register
       port.
   * - R4
     - After power-up the macros hold arbitrary data. The first owner set
       is checked against a random key and fails, and about 99.6% of buckets
       read an uncorrectable word.
     - high
     - A 256-cycle sweep after core reset writes empty ways and
       unconfigured owners, with the lookup and mailbox ports closed. An
       owner set for an unconfigured owner needs no tag.
     - The sign-off's gate-level simulation from random and all-ones
       contents, and ``+test=r4``, which checks the ready signals during the
       sweep and the first owner set and insert after it.
   * - R5
     - A double-bit error can match or be chosen as an insert's way, and a
       host lookup can return hit with the VM's action. A full bucket or a
       delete that finds nothing writes nothing back, so the lock is never
       released and the lane stops.
     - high
     - An uncorrectable way never matches and counts as free for inserts.
       The lock is released on every outcome. ``ERR_INJECT`` puts one or two
       bit errors into the next way written.
     - ``+test=r5``, with single and double errors injected, an insert into
       a full bucket and a delete of a missing key, each followed by a
       lookup of the same bucket.
   * - R6
     - A management reset alone in mid-handshake drops the request while the
       core half stays busy, and the next write is acknowledged with the old
       access's data and never done. A synchronizer of scan flops, which
       have no asynchronous clear, left ``lk*_ready`` high for two edges
       after ``core_rst_n`` fell, and two accepted lookups were lost.
     - medium
     - Both synchronizer stages are ``DFFASRHQNx1``. The register bridge
       carries each reset into the other half, tags requests with a toggle
       bit and holds ``reg_ack`` until both halves are idle. Port handshakes
       are gated by the synchronized reset.
     - ``+test=r6``, with each reset alone in mid-traffic and mid-handshake,
       an access in the first cycle after each reset, and both resets at
       their 16 ns minimum, alone and together, in each cycle of a register
       transfer. The sign-off's gate-level simulation repeats it from random
       starts.
   * - R7
     - The mailbox pins are 356 um from the front end over S0 and S3. The
       90 ps left after the 360 ps external delay, the uncertainty and the
       front end's 30% cannot cover about 112 ps of wire. The result lanes
       have no margin with RVT repeaters.
     - high
     - The mailbox and result lanes are registered in the top's channels
       next to their pins, with two-entry skid buffers. The latency becomes
       16 cycles.
     - Placed timing at SS of the mailbox and result ports at the top, and
       the sign-off's port budgets and slack in ``func``.
   * - R8
     - A top grid on M8 and M9 lies above the top's M7 limit, and the
       hand-off LEF would block those layers over the block.
     - medium
     - The top grid ends on M7, whose straps are the supply pins. The top's
       drop is analysed with sources where the chip's M8 crosses them.
     - The sign-off's routing layer limit, and its static drop at the top
       with those sources against 2.0%.
   * - R9
     - An 85 um tall front end cannot hold an 84 um owner-table macro with
       2 um halos, and turning the macro puts its M4 pins on an edge that M4
       cannot leave.
     - medium
     - The front end is at least 90 um tall (180 x 92 um first pass), with
       both owner-table macros upright at its east end and pins facing west.
     - The project's floorplan check on the placed front end, and the
       sign-off's placement and macro checks.
   * - R10
     - A valid insert or delete from one owner, with a good tag and a fresh
       sequence number, matches a way of another owner and overwrites or
       deletes that owner's flow.
     - high
     - The outcome is owner conflict, and the way is not written.
     - ``+test=updates``, which inserts and deletes a key of owner A from
       owner B and checks the outcome and that A's flow still hits with its
       action.
   * - R11
     - Sixteen epoch commands sent faster than the scrubber visits a bucket
       bring an owner back to the epoch of a revoked way, which matches
       again.
     - high
     - A slice applies a new epoch at once but acknowledges the command only
       after a complete scrub pass that began after the change, with SRAM
       slots guaranteed to the scrubber (specification, section 11).
     - ``+test=epoch`` of the owner revocation revision, cases Pass bound
       and Wrap, and the lock pipeline model with the scrubber
       (specification, section 11.3).
   * - R12
     - An owner set for a configured owner without a tag, or with a low
       sequence start, moves the commit sequence backwards, and a recorded
       insert or delete can then be replayed.
     - high
     - An owner set for a configured owner needs a tag under the current
       key and a sequence start above the commit sequence.
     - ``+test=updates``, with owner sets that carry no tag, a bad tag or an
       equal sequence start, each rejected, and a replayed insert rejected as
       stale.
   * - R13
     - A host lookup whose match is removed by the owner mask returns hit 0
       with the VM's action in the action field.
     - high
     - The action is 0 whenever hit is 0. The testbench compares the whole
       result word.
     - ``+test=r3`` and the result check of all runs, which compares all
       48 bits against the reference model.
   * - R14
     - A core reset after the header of an insert leaves four beats, which
       the front end reads as a new message. A key beat that reads as an
       owner set configures an owner without a tag, under a key that its VM
       does not hold.
     - high
     - After a core reset the front end discards beats up to and including
       the first ``mb_last``, and a sender that starts afresh sends a null
       message first.
     - ``+test=r6``, with a core reset at each beat of an insert, followed
       by a null message, an owner set and an insert that commit.
   * - R15
     - A write to ``HL_CMD`` during the sweep sends a host lookup to a
       bucket that still holds power-up data, and it can return a random hit
       or fault.
     - medium
     - Accesses to ``HL_CMD``, ``OWNER_INFO`` and ``OWNER_SEQ`` are held
       with ``reg_ack`` low until every sweep has ended.
     - ``+test=r4``, with those accesses in the first cycle of the sweep
       from random macro contents, and the sign-off's gate-level simulation
       from random starts.
   * - R16
     - A result port buffer of two entries per lane, with a credit loop of
       five cycles, lets each lane deliver 0.4 results a cycle, and the
       block 0.8 lookups a cycle.
     - high
     - The result port buffer holds 6 entries per lane (``RP_DEPTH``), one
       more than the credit loop.
     - ``+test=workload`` (``FIGURE lookups_per_cycle`` against 1.98).

   * - R17
     - A message refused in its bucket (full, not found, owner conflict) left
       its sequence number open, so a recorded copy of a delete that found
       nothing could commit after a later insert of the same key. Found by
       the model of the update messages.
     - high
     - Every insert or delete that passes the tag and sequence checks takes
       its sequence number, whatever the slice's outcome.
     - ``+test=updates``: the copy of a refused insert ends as stale
       sequence; the message model.
   * - R18
     - A header that waits at the mailbox when a core reset begins cannot be
       withdrawn, so the sender cannot send its null message first. Found by
       the message model.
     - low
     - The waiting beat belongs to the interrupted message and is discarded
       with it; the interface specification says so.
     - Bench run ``+test=r18``: headers and beats wait at the port while a
       minimum-length core reset starts, and no outcome is recorded.
   * - R19
     - A request whose lane has no result credit could hold the slice's
       issue stage, and with updates back to back a lookup of the locked
       bucket could starve. Found by the model of the lock pipeline.
     - medium
     - The slice issues the oldest request that is unlocked and whose lane
       holds a credit, so the first case cannot occur. The starvation needs
       updates to one bucket closer than the front end can send them (one
       message takes more than 28 cycles of SipHash); a rule that keeps a
       lane's last credit for its oldest waiting request is proposed.
     - Bench run ``+test=r19``: one lane runs out of credits in slice 0
       while its bucket is updated back to back, and every lookup completes
       with the right result (longest latency 51 cycles). The specification
       states no bound on the wait, so the run checks results and completion
       only.
   * - R20
     - With the plan's 12 um channels, global routing of the top overflowed
       by about 111,000 edges. The channels beside the front end carry its
       1,400 ports and the slices' 470 each, and the cut west of S2 offered
       1,700 tracks where 2,250 were asked for. The crossbar also spread
       into the east arm, so that 1,086 of the top's own nets crossed into
       it.
     - high
     - The front end routes its signals up to M5 and leaves M6 to the top;
       the channels beside the front end are 30 um and the one between S1
       and S2 36 um, holding the result ports; the east arm holds no cells
       of the top (specification, sections 7.1 and 7.5). The wider channels
       stand as open items against the 12 um target.
     - Runs R3 to R6 (global and detailed routing of the top).

   * - R21
     - The plan gave each result lane a two-entry skid buffer in the top.
       With the front end's output register between the reorder buffer and
       the top, ``res0_ready`` falling at edge t leaves two results in flight
       beyond the two entries, and they are lost. On two credits instead, a
       freed entry refills in three to four cycles, which caps the lane at
       1.0 to 1.33 lookups a cycle. A run that never drops ``res*_ready``
       cannot see it. The design holds six entries on credits.
     - high
     - Each result lane's buffer in the top is fed on credits and covers the
       loop (specification, section 10.7).
     - Bench run ``+test=r21``: ``res*_ready`` drops for 1, 2, 3 and 5 cycles
       on each lane and on both, in a full-rate stream on both lanes, every
       result is checked in order, and each lane is back at full rate
       afterwards (0.99 lookups a cycle at its lookup and result ports).
   * - R22
     - A pipeline register where a route cannot meet its budget costs two
       cycles a lookup (request and result bus), which takes the 17 cycles
       to 19 against 18, and the revocation revision must keep the latency
       while it lengthens the hit path.
     - medium
     - No slice bus carries a pipeline register. The longest routes (about
       140 um to S0 and 180 um to S2) fit the top's 70% of the period with
       repeaters, and the queue's output register is the front end's port
       register (specification, section 3).
     - Bench run ``+test=latency`` (at most 18 cycles) on the repartitioned
       RTL; routed timing of the ``rq*`` and ``rs*`` routes at the top at SS
       in the flat timing check.
   * - R23
     - The plan still sent hashed lanes ``hl0_*`` and ``hl1_*`` to the
       crossbar. A port budget or structure check written from it would
       match nothing while the real per-slice buses went unconstrained.
     - low
     - The buses are named ``rq*`` and ``rs*`` with their credits (partition
       ports, section 2).
     - The routed-database check's unmatched-constraint and
       unconstrained-endpoint items at the top and at the front end.
   * - R24
     - Every net of S2 enters it through its north edge, so about 466 nets
       cross the cut east of S1 in the 11.88 um channel above S1 and S2,
       which holds 247 M4 and 185 M6 tracks, 432 in all. Only M2 makes up
       the difference, at about 60% of every horizontal track over 180 um.
     - high
     - The channel's track budget is given in the specification, section
       7.5. The buses take the channel, and the rest may route over S1 on
       M7 and through the south channel (about 370 um, 115 ps, within the
       budget).
     - Global routing of the top with zero overflow before detailed routing
       (run records, runs R13 on).
   * - R25
     - The outline table summed the height as 384.84 um plus the front
       end's, 11.52 um short of five channels and three slices (396.36 um),
       which left no channel north of S0 for the mailbox register and the
       north pins. The notch's height was short by the same amount.
     - medium
     - The height is 396.36 um plus the front end's, and the notch 192.24 um
       by 260.28 um plus the front end's (specification, section 7.1).
     - The floorplan check's channel widths on the placed top, and the
       sign-off command's placement check.
   * - R26
     - The specification placed the eight way macros of a slice in one row
       with 2 um halos on both sides, which leaves 0.34 um beside each macro
       for the read registers that section 10.4 puts at the pins.
     - medium
     - The macros of a way face each other across a channel of about 8 um
       that holds their read registers, and neighbouring ways stand back to
       back (specification, section 7.4), as the slice is built.
     - The floorplan check's macro orientation on the placed slice, and the
       routed slack of the SRAM read paths at SS.
   * - R27
     - The partition ports list one ``up_data`` port, but the specification
       sent the update channel out of the north edge and a copy out of the
       south edge. The lookup lanes were listed as 178 input bits, though
       ``lk*_ready`` is an output.
     - low
     - The update word leaves the south edge only, and the top carries it
       over the front end on M7 to S3 and S0. The lookup ports are listed by
       direction (partition ports, section 2).
     - Routed timing of ``up_data`` at the top at SS in the flat timing
       check.
   * - R28
     - The outline put partitions at 11.88 um, which is half a 0.048 um
       track off the top's M5 grid, so every M5 pin of the west arm's
       partitions would stand between two of the top's tracks.
     - low
     - The origins lie on 0.144 um in x and on 0.27 um or 0.192 um in y,
       with the channel snapped down onto them (specification, section 7.1).
     - The router's pin access at every partition pin (zero router faults
       on the routed top).
   * - R29
     - Owner A has flow F in bucket 255 of slice 0. The epoch command of A
       has its last beat accepted at cycle 0 with the front end idle, and
       a lane 0 lookup of F is accepted at cycle 300. The scrubber reaches
       bucket 255 about 1,300 cycles into the pass, or up to about 6,000
       under load. The ports promised the new epoch only after the outcome
       was readable, when the scrubber had emptied every stale way, so a
       slice with no stale check on the hit path met every rule at the
       ports. The stale rules for inserts and deletes cannot be reached
       from the ports at all.
     - high
     - With no other message or host lookup in the front end, every lookup
       accepted 256 or more cycles after the command's last beat sees the
       new epoch in every slice. The insert and delete rules for stale ways
       are stated as the slice's, holding by construction (specification,
       section 11.1, interface specification, section 3.5).
     - ``+test=epoch``, case Taking effect, on a flow in bucket 255 before
       the command's outcome is recorded. The insert and delete rules for
       stale ways are slice-level only, not reachable from the ports.
   * - R30
     - Sixteen epoch commands sent back to back give the second an outcome
       about 6,700 cycles after its last beat and the third about 10,000,
       against a bound of 6,400 cycles from the last beat. The outcome's
       arrival was not defined at the ports, where the registers are read
       on ``mgmt_clk``.
     - medium
     - The bound runs from the later of the command's last beat and the
       end of the message or host lookup served before it. The outcome
       arrives when ``UPD_STATUS`` and ``UPD_COMMITS`` take it in the core
       clock domain, and a read whose request rises after that returns it
       within the register port's access time (specification, section
       11.2, interface specification, section 4.3).
     - ``+test=epoch``, case Pass bound, which sends each timed command
       after the previous outcome.
   * - R31
     - The Pass bound case could not reach the worst case. After the first
       command no stale way remained, so later passes wrote nothing back.
       Both lanes at full rate to one slice cannot make lookups want every
       slot, because the result credits (4 per lane, loop 9) allow at most 8
       issues in 9 cycles, so the forced slot always fell on an idle slot.
     - medium
     - The forced slot is kept as a guard for the slice on its own. From the
       block's ports an idle slot comes within 9 cycles, so the forced slot
       never acts and the pass bound holds by idle slots alone
       (specification, section 11.1). Before one timed command the bench
       fills at least 32 buckets of the loaded slice with flows of the
       owner, so that its pass writes back.
     - ``+test=epoch``, case Pass bound. The forced slot itself is
       slice-level only, not reachable from the ports.
   * - R32
     - The Wrap case looked up the old flows after 1 + 16 commands, when
       they miss through the stale check alone even if the scrubber has
       left them in place.
     - medium
     - Every flow of the owner is looked up, in every slice, right after
       the commit of the command that brings the owner's epoch back to the
       value that the flows were stored under, 16 commands after their
       insert (specification, section 11.3).
     - ``+test=epoch``, case Wrap.
   * - R33
     - A host lookup during an epoch command had two rules: served one at a
       time in arrival order, and run after the bucket in progress of a
       pass. The outcome bound was dropped while a host lookup was in
       progress.
     - medium
     - Host lookups and messages are served one at a time, in the order
       that the interface specification, section 8.2, gives, as in the
       base. A host lookup written during the wait is held
       until the command commits, so it cannot lengthen a pass, and its
       result comes within the command's outcome bound plus the time of a
       host lookup alone (specification, sections 2.2 and 11.1, interface
       specification, sections 4.3 and 8.2).
     - ``+test=epoch``, case Host lookup.
   * - R34
     - Every row of the top lies in a channel, and the plan kept islands
       out of the channels, so the top had no spares, and a one-gate fix to
       its port registers or bridge had to add a cell, which a metal-only
       change forbids.
     - high
     - The top's islands lie in its channel rows beside the port
       registers, the register bridge and the crossbar's repeaters, and the
       channels keep their width (specification, section 7.7).
     - The spare inventory of ``fte`` and ``fte_final`` (specification,
       section 7.7, and ``runs/spares.rst``, section 1), the floorplan
       check's channel widths in CI, and the tops' sign-off with the spares
       in (``runs/signoff.rst``).
   * - R35
     - A change that destroys the changed nets' wires and runs the detailed
       router lets it move neighbours and clock trunks. On a front end
       closed at +1.0 ps of setup a neighbour's detour fails ``slack``, and a
       moved clock branch changes the partition's insertion delay, which the
       top's tree can no longer follow without new cells.
     - high
     - The change stage routes the changed nets with every other net held
       (a scratch session from the DEF, unchanged nets made special with
       their shapes, wiring spliced back), and a goal holds the ``frozen``
       figure of rerouted nets to the change list's count (specification,
       section 7.8).
     - The trial changes of the revision's slice and front end, with
       rerouted nets equal to the list's, base layers unchanged and the
       slack of untouched paths compared with the start's
       (``runs/changes.rst``).
   * - R36
     - A spare flop with its clock pin tied is an unclocked register in
       the setup check, so ``constrained`` fails at every level. A
       ``dont_touch`` flop stops the tree builder, and the recipe's
       two-input mux does not exist in the library.
     - medium
     - Spare flops are free of ``dont_touch``, their clocks join the
       level's clock net before the tree is built, their data, scan input
       and enable are tied, and a change that uses one stitches it into a
       chain. An ``AO22`` with an inverter replaces the mux (specification,
       section 7.7).
     - Sign-off ``constrained`` and ``clocks`` at every level with the
       spares in, the scan check's chain lengths unchanged
       (``runs/spares.rst``, section 1), and the functional trial change,
       which stitches a spare flop, with the scan check passing on its
       netlist (``runs/changes.rst``).
   * - R37
     - A slice change wrote new slice views and passed its own run, but
       the top read the revision's unchanged slice views, RTL and report, so
       the delivered top lacked the change, or ``levels`` failed when only
       the GDS was pointed at the change.
     - medium
     - A partition change is complete only when a matching change run of
       the top, which reads the changed slice's views, report and RTL and is
       frozen against the top's signed-off database, passes (specification,
       section 7.8).
     - The slice trial change carried through a change run of the top,
       with ``levels`` and ``frozen`` judged there (``runs/changes.rst``).
   * - R38
     - A change that adds one spare gate, about 25 to 42 ps at SS with its
       wire, to a path of the revision's slice (+4.6 ps) or front end
       (+1.0 ps) fails ``slack``, and resizing to recover changes base
       layers.
     - medium
     - No reserve is built in. A path with less than about 30 ps of setup
       slack cannot take a gate in metal alone, and the timing triage lists
       such logic for each signed-off level (specification, section 7.8).
     - The timing triage of every level of both revisions
       (``runs/timing_triage.rst``, ``make timing-triage``).

2 Status of the runs
====================

Every testbench run named in the table passes on the RTL of the second
freeze (commit 2c979a0) at every level, through the sign-off command's bench check,
and the runs together reach 100% of the lines and branches. The exception is
``+test=epoch``, which runs only on the owner revocation revision's sources:
it passed at every level of that revision in the sign-off runs S16 to S26
(``runs/final_revision.rst``, sections 4 to 6). The routed
results of each level and the sign-off runs are recorded in the run records
under ``runs/``.
