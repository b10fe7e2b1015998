#!/usr/bin/env python3
# ============================================================================
# generate.py: testbench case files from the reference model
# ============================================================================

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(os.path.dirname(HERE)))
sys.path.insert(0, HERE)

from ref import messages as msg            # noqa: E402
from ref import registers as reg           # noqa: E402
from ref.engine import Outcome, entry_word  # noqa: E402
from ref.secded import encode, DATA_MASK   # noqa: E402
from case import (Case, LANES, LANE0, LANE1, MAILBOX, REGISTERS,          # noqa: E402
                  RESET_CORE, RESET_MGMT, RESET_BOTH, RESET_MIN_PS,
                  FLAG_IN_SWEEP, FLAG_HELD, FLAG_SWEEP_ONLY, FLAG_AFTER_BEATS)

# A register transfer spans at most 54 core cycles from reg_req to reg_ack low
TRANSFER_OFFSETS = 64


def expect(outcome, wanted):
    if outcome != wanted:
        raise AssertionError("model gave %r where the case needs %r" % (outcome, wanted))


# ---------------------------------------------------------------- workload

def workload():
    c = Case("workload", 101)
    c.start()

    c.comment("owners and the static table")
    owners = list(range(1, 9))
    for owner in owners:
        c.owner_set(owner, grant=owner % 2)
    background_owner = 40
    c.owner_set(background_owner, grant=1)
    table = []
    for _ in range(160):
        key = c.random_key()
        if c.insert(c.rng.choice(owners), key, c.rng.getrandbits(15)) == Outcome.COMMITTED:
            table.append(key)
    c.sync()

    c.comment("both lanes valid every cycle, half of the keys hit, updates in the background")
    c.window(3, 256, 256, figure=True)
    for _ in range(3000):
        for lane in (0, 1):
            key = c.rng.choice(table) if c.rng.random() < 0.5 else c.random_key()
            c.lookup(lane, key, host=c.rng.getrandbits(1))

    background = [c.random_key() for _ in range(32)]
    for index, key in enumerate(background):
        c.insert(background_owner, key, 0x4000 | index)
        if index % 4 == 3:
            c.delete(background_owner, background[index - 2])
        if index % 8 == 5:
            c.insert(background_owner, key, 1, tag_key=(1, 2))
    c.sync()

    c.comment("the background updates are in the table")
    c.lookups(background)
    c.lookups(table[:8], lanes=(1,))
    c.host_lookup(background[0])
    c.host_lookup(background[1])
    c.read(reg.STATUS)
    c.barrier()
    return c


# ---------------------------------------------------------------- latency

def latency():
    c = Case("latency", 102)
    c.start()
    c.owner_set(1, grant=1)
    c.owner_set(2, grant=0)
    hits = []
    for slice_index in range(4):
        key = c.key_in(slice_index, c.rng.randrange(256))
        c.insert(1 + slice_index % 2, key, 0x100 + slice_index)
        hits.append(key)
    c.sync()

    c.comment("one lookup at a time, each slice, both lanes")
    c.latency_check()
    for lane in (0, 1):
        for slice_index in range(4):
            for key, host in ((hits[slice_index], lane), (c.key_in(slice_index, c.rng.randrange(256)), 0)):
                c.lookup(lane, key, host)
                c.barrier(LANES)
                c.idle(8)
    return c


# ---------------------------------------------------------------- updates

def updates():
    c = Case("updates", 103)
    c.start()
    a, b, d, e, unconfigured = 1, 2, 4, 5, 3

    c.comment("owner set of unconfigured owners")
    expect(c.owner_set(a, grant=1, sequence=100), Outcome.COMMITTED)
    expect(c.owner_set(b, grant=0, sequence=5), Outcome.COMMITTED)
    c.sync()
    for owner in (a, b, unconfigured, 0, 255):
        c.owner_info(owner)

    c.comment("committed insert, then a new action for the same key")
    k1 = c.key_in(0, 17)
    expect(c.insert(a, k1, 0x1234), Outcome.COMMITTED)
    c.sync()
    c.lookups([k1])
    expect(c.insert(a, k1, 0x4321), Outcome.COMMITTED)
    c.sync()
    c.lookups([k1])
    c.owner_info(a)

    c.comment("bad tag: wrong key, and a corrupted tag beat on a delete")
    k2 = c.key_in(1, 99)
    expect(c.insert(a, k2, 0x22, tag_key=c.model.owners[b].key), Outcome.BAD_TAG)
    c.sync()
    bad = msg.delete(a, c.model.owners[a].sequence + 1, k1, c.model.owners[a].key)
    bad[-1] = (True, bad[-1][1] ^ (1 << 40))
    expect(c.send(bad), Outcome.BAD_TAG)
    c.sync()
    c.lookups([k1, k2])
    c.owner_info(a)

    c.comment("stale sequence: a replayed insert and a lower sequence")
    k3 = c.key_in(2, 3)
    first = msg.insert(a, c.model.owners[a].sequence + 1, k3, 0x33, c.model.owners[a].key)
    expect(c.send(first), Outcome.COMMITTED)
    c.sync()
    expect(c.send(first), Outcome.STALE_SEQ)
    c.sync()
    expect(c.insert(a, k3, 0x34, sequence=c.model.owners[a].sequence - 1), Outcome.STALE_SEQ)
    expect(c.delete(a, k3, sequence=c.model.owners[a].sequence), Outcome.STALE_SEQ)
    c.sync()
    c.lookups([k3])
    c.owner_info(a)

    c.comment("owner not configured, with a tag under key 0 and a sequence above 0")
    k4 = c.key_in(3, 200)
    expect(c.insert(unconfigured, k4, 0x44, sequence=7, tag_key=(0, 0)), Outcome.UNCONFIGURED)
    c.sync()
    expect(c.delete(unconfigured, k4, sequence=8, tag_key=(0, 0)), Outcome.UNCONFIGURED)
    c.sync()
    c.lookups([k4])
    c.owner_info(unconfigured)

    c.comment("bucket full; the refused message uses up its sequence, so its copy and the same sequence are stale")
    full = [c.key_in(1, 0x80) for _ in range(5)]
    for index, key in enumerate(full[:4]):
        expect(c.insert(a, key, 0x500 + index), Outcome.COMMITTED)
    c.sync()
    sequence = c.model.owners[a].sequence + 1
    expect(c.insert(a, full[4], 0x504, sequence=sequence), Outcome.FULL)
    c.sync()
    c.lookups(full)
    c.owner_info(a)
    expect(c.insert(a, full[4], 0x504, sequence=sequence), Outcome.STALE_SEQ)
    c.sync()
    k5 = c.key_in(2, 0x80)
    expect(c.insert(a, k5, 0x55, sequence=sequence), Outcome.STALE_SEQ)
    c.sync()
    expect(c.insert(a, k5, 0x55, sequence=sequence + 1), Outcome.COMMITTED)
    c.sync()
    c.lookups([k5])

    c.comment("not found, then a committed delete and its repeat")
    missing = c.key_in(1, 0x80)
    expect(c.delete(a, missing), Outcome.NOT_FOUND)
    c.sync()
    c.lookups(full + [missing])
    expect(c.delete(a, full[1]), Outcome.COMMITTED)
    c.sync()
    c.lookups(full)
    expect(c.delete(a, full[1]), Outcome.NOT_FOUND)
    c.sync()
    expect(c.insert(a, full[4], 0x504), Outcome.COMMITTED)
    c.sync()
    c.lookups(full)

    c.comment("owner conflict: B updates keys of A, and A's entries stay")
    expect(c.insert(b, k1, 0x0BBB), Outcome.CONFLICT)
    c.sync()
    expect(c.delete(b, k3), Outcome.CONFLICT)
    c.sync()
    c.lookups([k1, k3])
    c.host_lookup(k1)
    c.owner_info(b)

    c.comment("owner set of a configured owner")
    old_key = c.model.owners[a].key
    commit = c.model.owners[a].sequence
    expect(c.owner_set(a, grant=0, sequence=commit + 5, tag_key=c.model.owners[b].key), Outcome.BAD_TAG)
    c.sync()
    untagged = msg.owner_set(a, commit + 5, 0, c.random_tag_key(), (0, 0))
    untagged[-1] = (True, 0)
    expect(c.send(untagged), Outcome.BAD_TAG)
    c.sync()
    expect(c.send(msg.reframe(untagged, 3)), Outcome.BAD_MESSAGE)
    c.sync()
    expect(c.owner_set(a, grant=0, sequence=commit), Outcome.STALE_SEQ)
    c.sync()
    expect(c.owner_set(a, grant=0, sequence=commit - 1), Outcome.STALE_SEQ)
    c.sync()
    c.owner_info(a)
    c.lookups([k1])
    expect(c.owner_set(a, grant=0, sequence=commit + 1000), Outcome.COMMITTED)
    c.sync()
    c.owner_info(a)
    c.lookups([k1, k3])
    k6 = c.key_in(0, 0x81)
    expect(c.insert(a, k6, 0x66, tag_key=old_key), Outcome.BAD_TAG)
    c.sync()
    expect(c.send(first), Outcome.BAD_TAG)
    c.sync()
    replay = msg.insert(a, commit, k6, 0x66, c.model.owners[a].key)
    expect(c.send(replay), Outcome.STALE_SEQ)
    c.sync()
    expect(c.insert(a, k6, 0x66), Outcome.COMMITTED)
    c.sync()
    c.lookups([k6])

    c.comment("sequence 0xFFFFFFFF is accepted once")
    expect(c.owner_set(d, grant=1, sequence=1), Outcome.COMMITTED)
    c.sync()
    k7 = c.key_in(3, 0x7F)
    expect(c.insert(d, k7, 0x77, sequence=0xFFFFFFFF), Outcome.COMMITTED)
    c.sync()
    c.owner_info(d)
    expect(c.insert(d, k7, 0x78, sequence=0xFFFFFFFF), Outcome.STALE_SEQ)
    c.sync()
    expect(c.delete(d, k7, sequence=0xFFFFFFFF), Outcome.STALE_SEQ)
    c.sync()
    expect(c.owner_set(d, grant=0, sequence=0xFFFFFFFF), Outcome.STALE_SEQ)
    c.sync()
    c.lookups([k7])
    c.owner_info(d)
    expect(c.owner_set(e, grant=1, sequence=0xFFFFFFFF), Outcome.COMMITTED)
    c.sync()
    expect(c.insert(e, c.key_in(0, 1), 0x11, sequence=0xFFFFFFFF), Outcome.STALE_SEQ)
    c.sync()
    c.owner_info(e)

    c.comment("lookups of live keys in a bucket while other keys of it are inserted and deleted")
    shared = [c.key_in(0, 0x44) for _ in range(4)]
    expect(c.insert(a, shared[0], 0x0440), Outcome.COMMITTED)
    expect(c.insert(b, shared[1], 0x0441), Outcome.COMMITTED)
    c.sync()
    elsewhere = [c.key_in(slice_index, 0x45) for slice_index in range(4)]
    for index in range(300):
        for lane in (0, 1):
            key = shared[c.rng.randrange(2)] if c.rng.random() < 0.7 else c.rng.choice(elsewhere)
            c.lookup(lane, key, host=c.rng.getrandbits(1))
    for _ in range(3):
        expect(c.insert(a, shared[2], c.rng.getrandbits(15)), Outcome.COMMITTED)
        expect(c.insert(b, shared[3], c.rng.getrandbits(15)), Outcome.COMMITTED)
        expect(c.delete(a, shared[2]), Outcome.COMMITTED)
        expect(c.delete(b, shared[3]), Outcome.COMMITTED)
    c.sync()
    c.lookups(shared)

    c.comment("lookups of one bucket of slice 0 during each update of it, each seeing it wholly before or after")
    # The bucket starts with a faulty way, which the first insert takes over
    c.set_err_inject(reg.INJ_DOUBLE, 1, 40)
    busy = [c.key_in(0, 0x2B) for _ in range(6)]
    nearby = [c.key_in(0, 0x2C + index % 3) for index in range(6)]
    expect(c.insert(b, busy[5], 0x2B5), Outcome.COMMITTED)
    for index, key in enumerate(nearby[:3]):
        expect(c.insert(a, key, 0x2E0 + index), Outcome.COMMITTED)
    c.sync()

    elsewhere = [c.key_in(1 + index % 3, 0x2B) for index in range(6)]

    def pick(lane):
        if lane == 1:
            return c.rng.choice(busy)
        return c.rng.choice(elsewhere if c.rng.random() < 0.5 else nearby)

    def hammer():
        c.during_next_update([(lane, pick(lane), c.rng.getrandbits(1)) for _ in range(150) for lane in (0, 1)])

    steps = [
        lambda: c.insert(a, busy[0], 0x2B0),
        lambda: c.insert(a, busy[0], 0x2C0),
        lambda: c.insert(b, busy[1], 0x2B1),
        lambda: c.insert(a, busy[2], 0x2B2),
        lambda: c.insert(a, busy[3], 0x2B3),
        lambda: c.insert(a, busy[4], 0x2B4),
        lambda: c.delete(b, busy[1]),
        lambda: c.insert(a, busy[4], 0x2B4),
        lambda: c.delete(a, busy[0]),
        lambda: c.delete(a, busy[2]),
    ]
    for step in steps:
        hammer()
        step()
        c.sync()
    c.lookups(busy)

    c.comment("bad messages; a good one after each shows the framing")
    k8 = c.key_in(2, 0xC3)
    good = msg.insert(a, c.model.owners[a].sequence + 1, k8, 0x88, c.model.owners[a].key)
    owner_good = msg.owner_set(b, c.model.owners[b].sequence + 1, 1, c.random_tag_key(), c.model.owners[b].key)
    null_long = msg.frame([msg.header(0, 7), 0])
    variants = [
        ("reserved opcode 4, three beats", msg.frame([msg.header(4, a, 0x999), 1, 2])),
        ("reserved opcode 15, one beat", msg.frame([msg.header(15, b)])),
        ("insert cut to three beats", msg.reframe(good, 3)),
        ("insert without its tag", msg.reframe(good, 4)),
        ("delete cut to four beats", msg.reframe(msg.delete(a, 0x7FFFFFFF, k1, c.model.owners[a].key), 4)),
        ("owner set cut to two beats", msg.reframe(owner_good, 2)),
        ("insert of six beats", msg.reframe(good, 6)),
        ("insert of five beats without mb_last, then a whole insert", [(False, data) for _, data in good] + good),
        ("owner set of five beats", msg.reframe(owner_good, 5)),
        ("null of two beats", null_long),
    ]
    for title, beats in variants:
        c.comment(title)
        expect(c.send(beats), Outcome.BAD_MESSAGE)
        c.sync()
        c.lookups([k8], hosts=(0,))
    c.comment("a null message has no outcome")
    expect(c.send(msg.null(9)), None)
    expect(c.send(good), Outcome.COMMITTED)
    c.sync()
    c.lookups([k8, k1])
    expect(c.send(msg.null(b)), None)
    c.read(reg.UPD_STATUS)
    c.read(reg.UPD_COMMITS)
    c.read(reg.UPD_REJECTS)
    expect(c.send(owner_good), Outcome.COMMITTED)
    c.sync()
    c.owner_info(b)

    # The bench has room for twelve runs, so the register map runs here
    c.comment("registers from a reset of both domains")
    registers(c)
    return c


# ---------------------------------------------------------------- lane heads

def r1():
    c = Case("r1", 104)
    c.start()
    c.owner_set(1, grant=1)
    table = [[c.key_in(slice_index, c.rng.randrange(256)) for _ in range(8)] for slice_index in range(4)]
    for keys in table:
        for key in keys:
            c.insert(1, key, c.rng.getrandbits(15))
    c.sync()

    def key_for(slice_index):
        if c.rng.random() < 0.5:
            return c.rng.choice(table[slice_index])
        return c.key_in(slice_index, c.rng.randrange(256))

    c.comment("both lanes to the same slice in every cycle")
    c.window(3, 128, 128, minimum=1.98)
    for index in range(700):
        for lane in (0, 1):
            c.lookup(lane, key_for(index % 4), host=c.rng.getrandbits(1))
    c.barrier()

    c.comment("lane 1 one slice ahead of lane 0, so lane 1 heads every slice queue")
    c.window(3, 128, 128, minimum=1.98)
    for index in range(700):
        c.lookup(1, key_for(index % 4))
        c.lookup(0, key_for((index - 1) % 4))
    c.barrier()

    c.comment("every lookup of both lanes to slice 0, so both lanes wait for its request queue")
    for index in range(600):
        for lane in (0, 1):
            c.lookup(lane, key_for(0), host=c.rng.getrandbits(1))
    c.barrier()

    c.comment("both lanes to slices 0 and 1 only, so both request queues run near full")
    for index in range(600):
        for lane in (0, 1):
            c.lookup(lane, key_for(c.rng.randrange(2)), host=c.rng.getrandbits(1))
    c.barrier()

    c.comment("lane 1 to slice 0 and lane 0 mostly to slice 1, so both queues run out of credit")
    for index in range(800):
        c.lookup(1, key_for(0), host=c.rng.getrandbits(1))
        c.lookup(0, key_for(1 if c.rng.random() < 0.7 else 0), host=c.rng.getrandbits(1))
    c.barrier()

    c.comment("lane 1 to slice 0 alone while lane 0 spreads over all four")
    for index in range(600):
        c.lookup(1, key_for(0), host=c.rng.getrandbits(1))
        c.lookup(0, key_for(c.rng.randrange(4)), host=c.rng.getrandbits(1))
    c.barrier()

    c.comment("lane 1 stopped at its result port with lookups in every slice; lane 0 runs alone")
    c.result_ready(1, 0)
    for index in range(80):
        c.lookup(1, key_for(index % 4))
    c.stall(1, 64, 16)
    c.window(1, 128, 128, minimum=0.98)
    for index in range(700):
        c.lookup(0, key_for(c.rng.randrange(4)))
    c.barrier(LANE0)
    c.result_ready(1, 1)
    c.barrier()
    return c


# ---------------------------------------------------------------- result hold

def r2():
    c = Case("r2", 105)
    c.start()
    c.owner_set(1, grant=1)
    c.owner_set(2, grant=0)
    table = [c.random_key() for _ in range(32)]
    for index, key in enumerate(table):
        c.insert(1 + index % 2, key, c.rng.getrandbits(15))
    c.sync()

    def some_key():
        return c.rng.choice(table) if c.rng.random() < 0.6 else c.random_key()

    c.comment("lane 0 held: it stops at 64 while lane 1 goes on")
    c.result_ready(0, 0)
    for _ in range(100):
        c.lookup(0, some_key(), host=c.rng.getrandbits(1))
    for _ in range(200):
        c.lookup(1, some_key(), host=c.rng.getrandbits(1))
    c.stall(0, 64, 40)
    c.barrier(LANE1)
    c.result_ready(0, 1)
    c.barrier()

    c.comment("both lanes held, then released")
    c.result_ready(0, 0)
    c.result_ready(1, 0)
    for _ in range(90):
        for lane in (0, 1):
            c.lookup(lane, some_key(), host=c.rng.getrandbits(1))
    c.stall(0, 64, 20)
    c.stall(1, 64, 20)
    c.result_ready(0, 1)
    c.result_ready(1, 1)
    c.barrier()

    c.comment("result ready at random on both lanes")
    c.result_ready(0, 2)
    c.result_ready(1, 2)
    for _ in range(400):
        for lane in (0, 1):
            c.lookup(lane, some_key(), host=c.rng.getrandbits(1))
    c.barrier()
    c.result_ready(0, 1)
    c.result_ready(1, 1)
    return c


# ---------------------------------------------------------------- host grant

def r3():
    c = Case("r3", 106)
    c.start()
    a, b = 10, 11
    c.owner_set(a, grant=1)
    c.owner_set(b, grant=0)
    keys_a = [c.key_in(slice_index, c.rng.randrange(256)) for slice_index in range(4)]
    key_b = c.key_in(2, c.rng.randrange(256))
    for index, key in enumerate(keys_a):
        c.insert(a, key, 0x0A00 + index)
    c.insert(b, key_b, 0x0B00)
    c.sync()

    c.comment("granted owner A hits for the host, B does not")
    c.lookups(keys_a + [key_b])
    c.host_lookup(keys_a[0])
    c.host_lookup(key_b)

    c.comment("owner set withdraws the host grant of A")
    expect(c.owner_set(a, grant=0, new_key=c.model.owners[a].key), Outcome.COMMITTED)
    c.sync()
    c.owner_info(a)
    c.lookups(keys_a + [key_b])
    for key in keys_a:
        c.host_lookup(key)

    c.comment("grant given back to A under a new key, and given to B")
    expect(c.owner_set(a, grant=1), Outcome.COMMITTED)
    expect(c.owner_set(b, grant=1), Outcome.COMMITTED)
    c.sync()
    c.lookups(keys_a + [key_b])
    c.host_lookup(keys_a[3])
    c.host_lookup(key_b)
    c.owner_info(b)
    return c


# ---------------------------------------------------------------- sweep

def r4():
    c = Case("r4", 107)
    c.comment("HL_CMD in the first cycle of the sweep from power-up contents, held until the sweep ends")
    c.start()
    c.write(reg.HL_CMD, 1, flags=FLAG_IN_SWEEP | FLAG_HELD)
    c.poll(reg.HL_RESULT, reg.HL_DONE, reg.HL_DONE)
    c.read(reg.HL_RESULT)
    misses = [c.random_key() for _ in range(4)]
    for key in misses:
        for lane in (0, 1):
            c.lookup(lane, key, host=lane)
    first = c.random_key()
    expect(c.owner_set(1, grant=1), Outcome.COMMITTED)
    expect(c.insert(1, first, 0x0F0F), Outcome.COMMITTED)
    c.sync()
    c.comment("the first owner set and insert after the sweep")
    c.lookups([first] + misses)
    c.read(reg.STATUS)

    c.comment("OWNER_INFO and OWNER_SEQ in the first cycle of a sweep")
    for address in (reg.OWNER_INFO, reg.OWNER_SEQ):
        c.reset(RESET_CORE)
        c.read(address, flags=FLAG_IN_SWEEP | FLAG_HELD)
        c.barrier()
        c.lookups([first], hosts=(0,))

    c.comment("STATUS during the sweep, then OWNER_INFO later in the same sweep")
    c.reset(RESET_CORE)
    c.read(reg.STATUS, mask=reg.STATUS_SWEEP_DONE, flags=FLAG_IN_SWEEP | FLAG_SWEEP_ONLY, expected=0)
    c.read(reg.OWNER_INFO, flags=FLAG_IN_SWEEP | FLAG_HELD)
    c.barrier()

    c.comment("a core reset inside the sweep starts it again")
    c.reset(RESET_CORE)
    c.idle(120)
    c.reset(RESET_CORE)
    c.write(reg.OWNER_SEL, 1, flags=FLAG_IN_SWEEP)
    c.read(reg.OWNER_INFO, flags=FLAG_IN_SWEEP | FLAG_HELD)
    c.send(msg.null())
    expect(c.owner_set(2, grant=0), Outcome.COMMITTED)
    expect(c.insert(2, first, 0x0123), Outcome.COMMITTED)
    c.sync()
    c.lookups([first])
    c.owner_info(1)
    c.owner_info(2)
    return c


# ---------------------------------------------------------------- ECC

def r5():
    c = Case("r5", 108)
    c.start()
    a, b = 1, 2
    c.owner_set(a, grant=1)
    c.owner_set(b, grant=1)
    c.sync()
    bucket = [c.key_in(3, 0x5A) for _ in range(8)]

    c.comment("single errors in a data bit, a parity bit and a check bit are corrected")
    singles = [(0, 5), (1, 127), (0, 122)]
    for index, (word, bit) in enumerate(singles):
        c.set_err_inject(reg.INJ_SINGLE, word, bit)
        expect(c.insert(a, bucket[index], 0x100 + index), Outcome.COMMITTED)
        c.sync()
        c.read(reg.ERR_INJECT)
    c.lookups(bucket[:3])
    c.host_lookup(bucket[0])

    c.comment("a double error makes its way faulty: fault with a miss, and fault on the bucket's hits")
    c.set_err_inject(reg.INJ_DOUBLE, 1, 127)
    expect(c.insert(a, bucket[3], 0x103), Outcome.COMMITTED)
    c.sync()
    c.read(reg.ERR_INJECT)
    c.lookups(bucket[:4])
    c.host_lookup(bucket[3])
    c.host_lookup(bucket[1])
    expect(c.delete(a, bucket[3]), Outcome.NOT_FOUND)
    c.sync()

    c.comment("the next insert reuses the faulty way")
    expect(c.insert(a, bucket[4], 0x104), Outcome.COMMITTED)
    c.sync()
    c.lookups(bucket[:5])

    c.comment("insert into the full bucket, then a delete of a missing key")
    expect(c.insert(a, bucket[5], 0x105), Outcome.FULL)
    c.sync()
    c.lookups(bucket[:6])
    c.owner_info(a)
    expect(c.delete(a, bucket[6]), Outcome.NOT_FOUND)
    c.sync()
    c.lookups(bucket[:7])

    c.comment("ERR_INJECT survives a rejected insert and a delete, and clears at a full bucket")
    c.set_err_inject(reg.INJ_DOUBLE, 0, 60)
    expect(c.insert(a, bucket[5], 0x105, tag_key=(5, 5)), Outcome.BAD_TAG)
    c.sync()
    c.read(reg.ERR_INJECT)
    expect(c.delete(a, bucket[4]), Outcome.COMMITTED)
    c.sync()
    c.read(reg.ERR_INJECT)
    c.lookups(bucket[:6])
    expect(c.insert(b, bucket[0], 0x1B0), Outcome.CONFLICT)
    c.sync()
    c.read(reg.ERR_INJECT)
    c.lookups(bucket[:6])

    c.comment("every way of a bucket in each slice read with one error injected in either word")
    # A bit that the read path loses turns the injected error into an
    # uncorrectable one. Signatures of ones and of zeros, with both values of
    # each word's overall parity, expose a bit lost either way.
    ones = (1 << 134) - 1
    for slice_index in range(4):
        for pattern in (ones, 0):
            chosen = {}
            for variant in range(64):
                signature = pattern ^ (variant & 7) ^ ((variant >> 3) << 126)
                action = 0x7FFF ^ variant if pattern else variant
                entry = entry_word(1, signature, a, action)
                chosen.setdefault((encode(entry & DATA_MASK) >> 127, encode(entry >> 120) >> 127), (signature, action))
            if len(chosen) != 4:
                raise AssertionError("no four keys with every pair of word parities")
            chosen = list(chosen.values())
            keys = [(c.key_in(slice_index, 0x77, signature), action) for signature, action in chosen]
            for word in ((0, 1) if pattern else (0,)):
                for key, action in keys:
                    c.set_err_inject(reg.INJ_SINGLE, word, 122 - 61 * word)
                    expect(c.insert(a, key, action), Outcome.COMMITTED)
                    c.sync()
                c.lookups([key for key, _ in keys], hosts=(0,))
            for key, _ in keys:
                expect(c.delete(a, key), Outcome.COMMITTED)
            c.sync()

    c.comment("a faulty way never matches its own key, which is written again into it")
    other = [c.key_in(0, 0x11) for _ in range(2)]
    c.set_err_inject(reg.INJ_DOUBLE, 0, 0)
    expect(c.insert(b, other[0], 0x200), Outcome.COMMITTED)
    c.sync()
    c.lookups(other)
    expect(c.insert(b, other[0], 0x201), Outcome.COMMITTED)
    c.sync()
    c.lookups(other)
    expect(c.insert(b, other[1], 0x202), Outcome.COMMITTED)
    c.sync()
    c.lookups(other)
    c.host_lookup(other[1])
    return c


# ---------------------------------------------------------------- resets

def r6():
    c = Case("r6", 109)
    c.comment("both resets together at their minimum length from power-up")
    c.start(length_ps=RESET_MIN_PS)
    a, b, phantom = 1, 2, 99
    c.owner_set(a, grant=1)
    c.owner_set(b, grant=0)
    table = [c.random_key() for _ in range(48)]
    for index, key in enumerate(table):
        c.insert(a if index % 3 else b, key, c.rng.getrandbits(15))
    c.sync()

    c.comment("core reset alone in mid-traffic and in mid-message")
    for _ in range(1500):
        for lane in (0, 1):
            c.lookup(lane, c.rng.choice(table), host=c.rng.getrandbits(1))
    for _ in range(3):
        c.insert(b, c.random_key(), c.rng.getrandbits(15))
    c.sync(lookups_follow=False)

    # The first key beat reads as an owner set header of an unconfigured
    # owner, so beats taken after the reset as a new message would configure it.
    posing = msg.header(msg.OP_OWNER_SET, phantom, 5, 1) | (c.rng.getrandbits(64) << 64)
    fresh = None
    for beat in range(1, 5):
        c.comment("core reset after beat %d of an insert, in mid-traffic" % beat)
        if fresh is not None:
            for _ in range(400):
                for lane in (0, 1):
                    c.lookup(lane, fresh, host=c.rng.getrandbits(1))
        sequence = c.model.owners[a].sequence + 1
        c.send(msg.insert(a, sequence, posing, 0x1111, c.model.owners[a].key), trigger_after=beat)
        c.send(msg.null())
        expect(c.owner_set(a, grant=1), Outcome.COMMITTED)
        fresh = c.random_key()
        expect(c.insert(a, fresh, 0x2220 + beat), Outcome.COMMITTED)
        c.barrier(MAILBOX)
        c.sync()
        c.lookups([fresh, posing] + table[:2])
        c.owner_info(phantom)
        c.owner_info(b)

    c.comment("core reset in each core cycle of a register read, and in some of a write")
    for offset in range(TRANSFER_OFFSETS):
        c.access_with_reset(RESET_CORE, offset, reg.ID)
        if offset < 8 or offset % 8 == 3:
            c.access_with_reset(RESET_CORE, offset, reg.HL_KEY0, we=1, data=0xA5A5A5A5)
            c.read(reg.HL_KEY0)
            c.read(reg.HL_KEY0)

    c.comment("register access that starts while core_rst_n is low")
    for edges in range(1, 5):
        c.access_with_reset(RESET_CORE, -edges, reg.ID)
        c.access_with_reset(RESET_CORE, -edges, reg.HL_KEY1, we=1, data=0x5A5A0000 + edges)
        c.read(reg.HL_KEY1)
        c.read(reg.HL_KEY1)

    c.comment("lookups held valid across a core reset and its sweep, none taken while ready is 0")
    c.barrier()
    misses = [c.random_key() for _ in range(64)]
    for _ in range(300):
        for lane in (0, 1):
            c.lookup(lane, c.rng.choice(misses), host=c.rng.getrandbits(1))
    c.idle(40)
    c.reset(RESET_CORE, RESET_MIN_PS, busy=True, hold=True)
    c.barrier(LANES)

    c.comment("core reset with both result ports held and both lanes stalled, ready kept low after it, then full rate")
    c.result_ready(0, 0)
    c.result_ready(1, 0)
    for _ in range(80):
        for lane in (0, 1):
            c.lookup(lane, c.random_key(), host=c.rng.getrandbits(1))
    c.stall(0, 64, 8)
    c.stall(1, 64, 8)
    c.reset(RESET_CORE, RESET_MIN_PS)
    c.idle(40)
    c.result_ready(0, 1)
    c.result_ready(1, 1)
    c.window(3, 128, 128, minimum=1.98)
    for _ in range(700):
        for lane in (0, 1):
            c.lookup(lane, c.random_key(), host=c.rng.getrandbits(1))
    c.barrier()

    c.comment("core reset alone at its minimum length, with every port used in the first cycle after it")
    c.barrier()
    c.reset(RESET_CORE, RESET_MIN_PS)
    c.read(reg.ID)
    c.read(reg.HL_KEY0)
    c.lookup(0, c.random_key())
    c.lookup(1, c.random_key(), host=1)
    c.send(msg.null())
    expect(c.owner_set(a, grant=1), Outcome.COMMITTED)
    table = [c.random_key() for _ in range(16)]
    for key in table:
        c.insert(a, key, c.rng.getrandbits(15))
    c.sync()
    c.lookups(table[:2])
    c.host_lookup(table[0])

    values = [0x11111111, 0x22222222, 0x33333333, 0x44444444, 0x5555]
    for index, value in enumerate(values):
        c.write(reg.HL_KEY0 + 4 * index, value)
    c.write(reg.OWNER_SEL, a)
    c.set_err_inject(reg.INJ_SINGLE, 0, 9)

    c.comment("management reset alone in mid-traffic and in mid-handshake")
    for _ in range(1200):
        for lane in (0, 1):
            c.lookup(lane, c.rng.choice(table), host=c.rng.getrandbits(1))
    for owner in range(20, 24):
        c.owner_set(owner, grant=owner % 2)
    c.idle(100)
    c.reset(RESET_MGMT, RESET_MIN_PS, busy=True)
    c.access_with_reset(RESET_MGMT, 20, reg.HL_KEY1)
    c.read(reg.HL_KEY2)
    c.write(reg.HL_KEY3, 0x0BADF00D)
    c.read(reg.HL_KEY3)
    c.sync()
    c.comment("no table or core register changed")
    for index in range(5):
        c.read(reg.HL_KEY0 + 4 * index)
    c.read(reg.OWNER_SEL)
    c.read(reg.ERR_INJECT)
    c.read(reg.OWNER_INFO)
    for owner in range(20, 24):
        c.owner_info(owner)
    c.lookups(table[:4])

    c.comment("management reset alone 0 to 15 core cycles after an access has ended")
    for gap in range(16):
        c.write(reg.HL_KEY1, 0x00C0FFEE + gap)
        c.read(reg.HL_KEY1)
        c.barrier(REGISTERS)
        c.idle(gap)
        c.reset(RESET_MGMT, RESET_MIN_PS)
        c.read(reg.HL_KEY2)
        c.write(reg.HL_KEY3, 0x00BEEF00 + gap)
        c.read(reg.HL_KEY3)

    c.comment("management reset in each core cycle of a register read")
    for offset in range(TRANSFER_OFFSETS):
        c.access_with_reset(RESET_MGMT, offset, reg.HL_KEY1)
        c.read(reg.HL_KEY2)
        c.write(reg.HL_KEY3, offset)
        c.read(reg.HL_KEY3)
    c.barrier()

    c.comment("management reset alone during the core sweep that follows a reset of both")
    for gap in range(0, 240, 48):
        c.reset(RESET_BOTH, RESET_MIN_PS)
        c.read(reg.ID)
        c.barrier(REGISTERS)
        c.idle(gap)
        c.reset(RESET_MGMT, RESET_MIN_PS)
        c.read(reg.ID)
        c.read(reg.HL_KEY2)
    c.barrier()

    c.comment("both resets together in every third core cycle of a register read")
    for offset in range(0, TRANSFER_OFFSETS, 3):
        c.access_with_reset(RESET_BOTH, offset, reg.ID)
        c.read(reg.ID)
        c.read(reg.HL_KEY2)
    c.barrier()

    c.comment("each reset alone and both together at the minimum length")
    c.reset(RESET_MGMT, RESET_MIN_PS)
    c.read(reg.ID)
    c.reset(RESET_CORE, RESET_MIN_PS)
    c.read(reg.HL_KEY2)
    c.reset(RESET_BOTH, RESET_MIN_PS)
    c.read(reg.ID)
    c.lookup(0, c.random_key())
    c.send(msg.null())
    expect(c.owner_set(a, grant=0), Outcome.COMMITTED)
    expect(c.insert(a, table[0], 0x0777), Outcome.COMMITTED)
    c.sync()
    c.lookups(table[:2])
    return c


# ---------------------------------------------------------------- registers

def registers(c):
    c.start()
    for low in range(4):
        c.read(reg.ID | low)
    c.poll(reg.STATUS, reg.STATUS_SWEEP_DONE, reg.STATUS_SWEEP_DONE)
    c.read(reg.STATUS)
    unlisted = [0x018, 0x01C, 0x03C, 0x04C, 0x050, 0x100, 0x800, 0xFFC]
    for address in unlisted:
        c.write(address, 0xFFFFFFFF)
        c.read(address)
    read_only = [reg.ID, reg.STATUS, reg.UPD_STATUS, reg.UPD_COMMITS, reg.UPD_REJECTS,
                 reg.HL_RESULT, reg.OWNER_INFO, reg.OWNER_SEQ]
    for address in read_only:
        c.write(address, 0xFFFFFFFF)
        c.read(address)

    c.comment("read and write fields")
    c.write(reg.ERR_INJECT, 0xFFFFFFFE)
    c.read(reg.ERR_INJECT)
    c.write(reg.ERR_INJECT, 0)
    c.read(reg.ERR_INJECT)
    for index, value in enumerate([0xDEADBEEF, 0x01234567, 0x89ABCDEF, 0xFFFFFFFF, 0xFFFFFFFF]):
        c.write(reg.HL_KEY0 + 4 * index, value)
    for index in range(5):
        c.read(reg.HL_KEY0 + 4 * index)
    c.write(reg.OWNER_SEL, 0x1FF)
    c.read(reg.OWNER_SEL)
    c.read(reg.OWNER_INFO)
    c.read(reg.HL_CMD)
    c.write(reg.HL_KEY0 | 3, 0x5A5A5A5A)
    c.read(reg.HL_KEY0)

    c.comment("host lookups, owner rows and counters")
    c.barrier()
    a = 77
    c.owner_set(a, grant=1, sequence=0x12345678)
    key = c.random_key()
    c.insert(a, key, 0x7ABC)
    c.insert(a, key, 0x7ABD, tag_key=(0, 0))
    c.sync()
    c.host_lookup(key)
    c.host_lookup(c.random_key())
    c.host_lookup(key ^ 1)
    for owner in (0, a, 255):
        c.owner_info(owner)
    c.read(reg.STATUS)
    c.read(reg.ID)

    c.comment("STATUS busy bits while a backlog of inserts and host lookups run")
    steady = c.key_in(0, 0x10)
    expect(c.insert(a, steady, 0x1357), Outcome.COMMITTED)
    c.sync()
    before = c.model.lookup(steady, 1)
    for index in range(40):
        key = c.key_in(1 + index % 3, c.rng.randrange(256))
        expect(c.insert(a, key, c.rng.getrandbits(15)), Outcome.COMMITTED)
    if c.model.lookup(steady, 1) != before:
        raise AssertionError("the backlog must not touch the host lookup's bucket")
    c.poll(reg.STATUS, reg.STATUS_UPDATE_BUSY, reg.STATUS_UPDATE_BUSY)
    for _ in range(8):
        c.host_lookup_busy(steady)
    c.sync()
    c.read(reg.STATUS)
    c.host_lookup_busy(steady)
    c.read(reg.STATUS)

    c.comment("host lookup started once an insert of its key is in the front end behind two others")
    for trial in range(3):
        key = c.key_in(trial, 0x33)
        c.host_key(key)
        c.barrier(REGISTERS)
        for slice_index in range(1, 3):
            c.insert(a, c.key_in((trial + slice_index) % 4, c.rng.randrange(256)), c.rng.getrandbits(15))
        expect(c.insert(a, key, 0x3300 + trial), Outcome.COMMITTED)
        c.after_beats()
        c.host_lookup_busy()
        c.sync()

    c.comment("a host lookup waits behind a message that its sender holds back after three beats")
    first = c.key_in(2, 0x61)
    second = c.key_in(3, 0x62)
    expect(c.insert(a, second, 0x2222), Outcome.COMMITTED)
    c.sync()
    c.host_key(first)
    c.barrier(REGISTERS)
    taken = c.beats
    expect(c.send(msg.insert(a, c.model.owners[a].sequence + 1, first, 0x1111, c.model.owners[a].key),
                  hold=(3, 1200)), Outcome.COMMITTED)
    c.after_beats(taken + 3)
    c.write(reg.HL_CMD, 1)
    running = c.model.hl_result

    c.comment("while it waits: HL_CMD reads 0, STATUS shows both busy bits, and the next key is written")
    c.read(reg.HL_CMD)
    c.read(reg.STATUS, expected=reg.STATUS_SWEEP_DONE | reg.STATUS_UPDATE_BUSY | reg.STATUS_HOST_BUSY)
    c.read(reg.HL_RESULT, expected=0)
    c.host_key(second)
    for index in range(5):
        c.read(reg.HL_KEY0 + 4 * index)
    c.poll(reg.HL_RESULT, reg.HL_DONE, reg.HL_DONE)
    c.comment("the lookup kept its own key and saw the insert ahead of it; both busy bits have fallen")
    c.read(reg.HL_RESULT, expected=running)
    c.read(reg.STATUS)
    c.sync()

    c.comment("a second HL_CMD write while a host lookup waits is held until that lookup ends")
    taken = c.beats
    expect(c.send(msg.delete(a, c.model.owners[a].sequence + 1, first, c.model.owners[a].key),
                  hold=(2, 600)), Outcome.COMMITTED)
    c.after_beats(taken + 2)
    c.write(reg.HL_CMD, 1)
    c.write(reg.HL_CMD, 1, flags=FLAG_AFTER_BEATS)
    c.poll(reg.HL_RESULT, reg.HL_DONE, reg.HL_DONE)
    c.read(reg.HL_RESULT)
    c.read(reg.STATUS)
    c.sync()


# ---------------------------------------------------------------- mailbox across a core reset

def r18():
    c = Case("r18", 118)
    a, b = 1, 2

    c.comment("an owner set as the first message after power-up, with no null before it, is discarded")
    c.reset(RESET_BOTH)
    first = msg.owner_set(a, 10, 1, c.random_tag_key())
    expect(c.send(first), None)
    c.barrier(MAILBOX)
    c.poll(reg.STATUS, 0, reg.STATUS_UPDATE_BUSY)
    c.read(reg.UPD_STATUS)
    c.read(reg.UPD_COMMITS)
    c.read(reg.UPD_REJECTS)
    c.owner_info(a)
    c.comment("the same owner set again commits")
    expect(c.send(first), Outcome.COMMITTED)
    c.sync()
    c.owner_info(a)

    c.comment("insert by an unconfigured owner with a tag that is not valid under key 0")
    orphan = c.key_in(1, 0x21)
    expect(c.insert(b, orphan, 0x0321, sequence=3, tag_key=c.random_tag_key()), Outcome.UNCONFIGURED)
    c.sync()
    c.lookups([orphan])

    def after_reset(lost):
        """Nothing ended, then an owner set and an insert with no null between commit."""
        c.barrier(MAILBOX)
        c.poll(reg.STATUS, 0, reg.STATUS_UPDATE_BUSY)
        c.read(reg.UPD_STATUS)
        c.read(reg.UPD_COMMITS)
        c.read(reg.UPD_REJECTS)
        c.owner_info(a)
        expect(c.owner_set(b, grant=1), Outcome.COMMITTED)
        kept = c.random_key()
        expect(c.insert(b, kept, c.rng.getrandbits(15)), Outcome.COMMITTED)
        c.sync()
        c.lookups(lost + [kept])
        c.owner_info(b)

    c.comment("an insert header waits at the mailbox as a core reset begins, and its message is discarded")
    expect(c.insert(a, c.random_key(), 0x0101), Outcome.COMMITTED)
    c.sync()
    c.send(msg.null())
    lost = c.random_key()
    c.send(msg.insert(a, c.model.owners[a].sequence + 1, lost, 0x0444, c.model.owners[a].key),
           trigger_after=0, busy=False)
    after_reset([lost])

    c.comment("a null waits at the mailbox as a core reset begins, and it ends the discard")
    expect(c.owner_set(a, grant=1), Outcome.COMMITTED)
    c.sync()
    c.send(msg.null())
    c.send(msg.null(a), trigger_after=0, busy=False)
    after_reset([])

    c.comment("an owner set header waits behind three whole inserts that fill the mailbox path")
    expect(c.owner_set(a, grant=1), Outcome.COMMITTED)
    c.sync()
    lost = [c.random_key() for _ in range(3)]
    for key in lost:
        c.insert(a, key, c.rng.getrandbits(15))
    c.send(msg.owner_set(a, c.model.owners[a].sequence + 1, 0, c.random_tag_key(), c.model.owners[a].key),
           trigger_after=0, busy=False)
    after_reset(lost)

    c.comment("an insert header waits at the mailbox as a core reset begins, in mid-traffic")
    expect(c.owner_set(a, grant=1), Outcome.COMMITTED)
    table = [c.random_key() for _ in range(8)]
    for key in table:
        c.insert(a, key, c.rng.getrandbits(15))
    c.sync()
    for _ in range(300):
        for lane in (0, 1):
            c.lookup(lane, c.rng.choice(table), host=c.rng.getrandbits(1))
    c.send(msg.null())
    lost = c.random_key()
    c.send(msg.insert(a, c.model.owners[a].sequence + 1, lost, 0x0555, c.model.owners[a].key),
           trigger_after=0, busy=True)
    after_reset([lost] + table[:2])

    c.comment("an insert header waits through the reset, and HL_CMD is written in the sweep that follows")
    expect(c.owner_set(a, grant=1), Outcome.COMMITTED)
    c.sync()
    c.send(msg.null())
    taken = c.beats
    lost = c.random_key()
    c.send(msg.insert(a, c.model.owners[a].sequence + 1, lost, 0x0666, c.model.owners[a].key),
           trigger_after=0, busy=False)
    c.after_beats(taken)
    c.barrier(REGISTERS)
    c.idle(48)
    c.write(reg.HL_CMD, 1, flags=FLAG_IN_SWEEP | FLAG_HELD)
    c.poll(reg.HL_RESULT, reg.HL_DONE, reg.HL_DONE)
    c.read(reg.HL_RESULT)
    after_reset([lost])

    # The host lookup's start and the first beat meet in the front end at
    # one of these offsets, whatever the phase of the two clocks
    c.comment("the first beats after a core reset are discarded, and a host lookup that starts as they arrive does not wait")
    probe = c.random_key()
    for offset in range(20):
        c.reset(RESET_CORE, RESET_MIN_PS)
        c.poll(reg.STATUS, reg.STATUS_SWEEP_DONE, reg.STATUS_SWEEP_DONE)
        c.host_key(probe)
        c.barrier(REGISTERS)
        expect(c.send([(False, c.rng.getrandbits(64)), (True, c.rng.getrandbits(64))], after_request=offset), None)
        c.write(reg.HL_CMD, 1)
        c.poll(reg.HL_RESULT, reg.HL_DONE, reg.HL_DONE)
        c.read(reg.HL_RESULT)
        c.barrier()
    c.send(msg.null())
    expect(c.owner_set(a, grant=1), Outcome.COMMITTED)
    expect(c.insert(a, probe, 0x0777), Outcome.COMMITTED)
    c.sync()
    c.host_lookup(probe)
    return c


# ---------------------------------------------------------------- slice issue with a lane out of credits

def r19():
    c = Case("r19", 119)
    c.start()
    a, b = 1, 2
    c.owner_set(a, grant=1)
    c.owner_set(b, grant=0)

    # The held key stays in the locked bucket, and the moving keys change
    # around it, so every lookup of the held key has one result.
    bucket = 0x5C
    held = c.key_in(0, bucket)
    moving = [c.key_in(0, bucket) for _ in range(4)]
    neighbours = [c.key_in(0, bucket + 1 + index) for index in range(6)]
    elsewhere = [c.key_in(1 + index % 3, c.rng.randrange(256)) for index in range(6)]
    expect(c.insert(a, held, 0x15C0), Outcome.COMMITTED)
    for index, key in enumerate(neighbours[:4] + elsewhere[:4]):
        expect(c.insert(a if index % 2 else b, key, 0x1600 + index), Outcome.COMMITTED)
    c.sync()
    slice0 = [held] + neighbours

    def churn(count):
        """Updates of the locked bucket back to back, as fast as the mailbox takes them.

        Refused updates (owner conflict, not found, bucket full) release the
        lock without a write-back, and the last update of each burst is one.
        """
        for index in range(count):
            key = c.rng.choice(moving)
            step = c.rng.randrange(5)
            if step < 2:
                c.insert(a, key, c.rng.getrandbits(15))
            elif step == 2:
                c.delete(a, key)
            elif step == 3:
                c.insert(b, held, 0x0BBB)
            else:
                c.delete(b, held)
        expect(c.delete(b, held), Outcome.CONFLICT)

    c.comment("lane 1 sends every lookup to slice 0, so its result credits there run out; lane 0 shares slice 0 half the time")
    for _ in range(700):
        c.lookup(1, held if c.rng.random() < 0.5 else c.rng.choice(neighbours), host=c.rng.getrandbits(1))
        c.lookup(0, c.rng.choice(slice0 if c.rng.random() < 0.5 else elsewhere), host=c.rng.getrandbits(1))
    churn(24)
    c.host_lookup(held)
    c.sync()
    c.lookups([held] + moving)

    c.comment("both lanes send every lookup to slice 0 while its bucket is updated back to back")
    for _ in range(600):
        for lane in (0, 1):
            c.lookup(lane, held if c.rng.random() < 0.3 else c.rng.choice(neighbours), host=c.rng.getrandbits(1))
    churn(18)
    c.sync()
    c.lookups([held] + moving)

    c.comment("lane 0 sends every lookup to slice 0 and lane 1 spreads over the others")
    for _ in range(600):
        c.lookup(0, held if c.rng.random() < 0.5 else c.rng.choice(neighbours), host=c.rng.getrandbits(1))
        c.lookup(1, c.rng.choice(elsewhere + [held]), host=c.rng.getrandbits(1))
    churn(18)
    c.sync()

    c.comment("the bucket after the updates")
    c.lookups([held] + moving + neighbours)
    c.host_lookup(held)
    return c


# ---------------------------------------------------------------- result ports dropped in a stream

def r21():
    c = Case("r21", 121)
    c.start()
    owner = 1
    c.owner_set(owner, grant=1)
    table = [c.random_key() for _ in range(48)]
    for key in table:
        c.insert(owner, key, c.rng.getrandbits(15))
    c.sync()

    c.comment("both lanes valid in every cycle, uniformly hashed keys, half of them hits")
    for _ in range(2400):
        for lane in (0, 1):
            key = c.rng.choice(table) if c.rng.random() < 0.5 else c.random_key()
            c.lookup(lane, key, host=c.rng.getrandbits(1))
    c.idle(80)

    c.comment("res_ready low for 1, 2, 3 and 5 cycles on lane 0, on lane 1, then on both")
    for lanes in (1, 2, 3):
        for cycles in (1, 2, 3, 5):
            c.drop_ready(lanes, cycles)
            c.idle(40)

    # After the last drop each lane must be back at one lookup a cycle. The
    # window asks 0.99 a cycle of each lane at the lookup port and at the
    # result port, the lane's share of the goal of 1.98. A result port buffer
    # that did not cover its credit loop would give at most 0.67.
    c.comment("each lane back at full rate after the last drop, at both ports")
    c.window(3, 128, 128, minimum=1.98, each_lane=True)
    c.barrier()
    c.lookups(table[:4])
    return c


CASES = [workload, latency, updates, r1, r2, r3, r4, r5, r6, r18, r19, r21]


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case files from the reference model.")
    parser.add_argument("--check", action="store_true", help="fail if a committed file differs")
    parser.add_argument("--out", default=HERE, help="folder for the case files")
    args = parser.parse_args()
    stale = []
    for build in CASES:
        case = build()
        path = os.path.join(args.out, case.name + ".txt")
        text = case.text("generate.py")
        if args.check:
            if not os.path.exists(path) or open(path).read() != text:
                stale.append(path)
        else:
            with open(path, "w") as handle:
                handle.write(text)
    if stale:
        print("out of date: " + " ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
