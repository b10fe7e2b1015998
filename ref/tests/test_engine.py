# ============================================================================
# test_engine.py: lookup, update and register behaviour
# ============================================================================

import random

import pytest

from ref import messages as msg
from ref import registers as reg
from ref.engine import Engine, Outcome
from ref.mixing import join, unmix

KEY_A = (0x1111_2222_3333_4444, 0x5555_6666_7777_8888)
KEY_B = (0x0123_4567_89AB_CDEF, 0x0F1E_2D3C_4B5A_6978)


def bucket_keys(count, slice_index=1, bucket=0x2A, seed=5):
    rng = random.Random(seed)
    return [unmix(join(slice_index, bucket, rng.getrandbits(134))) for _ in range(count)]


@pytest.fixture
def engine():
    model = Engine()
    assert model.message(msg.null()) is None
    assert model.message(msg.owner_set(1, 10, 1, KEY_A)) == Outcome.COMMITTED
    assert model.message(msg.owner_set(2, 10, 0, KEY_B)) == Outcome.COMMITTED
    return model


def test_reset_discards_first_message():
    model = Engine()
    assert model.message(msg.owner_set(1, 10, 1, KEY_A)) is None
    assert model.rejects == 0 and model.commits == 0
    assert model.message(msg.owner_set(1, 10, 1, KEY_A)) == Outcome.COMMITTED


def test_insert_lookup_and_host_mask(engine):
    key = bucket_keys(1)[0]
    assert engine.message(msg.insert(1, 11, key, 0x1234, KEY_A)) == Outcome.COMMITTED
    assert engine.lookup(key, 0) == (1, 0, 0x1234)
    assert engine.lookup(key, 1) == (1, 0, 0x1234)
    other = bucket_keys(1, seed=9)[0]
    assert engine.message(msg.insert(2, 11, other, 0x0777, KEY_B)) == Outcome.COMMITTED
    assert engine.lookup(other, 0) == (1, 0, 0x0777)
    assert engine.lookup(other, 1) == (0, 0, 0)
    assert engine.result_word(other, 1, 0x7FFFFFFF) == 0x7FFFFFFF << 17


def test_grant_withdrawn(engine):
    key = bucket_keys(1)[0]
    engine.message(msg.insert(1, 11, key, 0x55, KEY_A))
    assert engine.message(msg.owner_set(1, 20, 0, KEY_A, KEY_A)) == Outcome.COMMITTED
    assert engine.lookup(key, 1) == (0, 0, 0)
    assert engine.lookup(key, 0) == (1, 0, 0x55)


def test_sequence_rules(engine):
    key = bucket_keys(1)[0]
    first = msg.insert(1, 11, key, 0x10, KEY_A)
    assert engine.message(first) == Outcome.COMMITTED
    assert engine.message(first) == Outcome.STALE_SEQ
    assert engine.message(msg.insert(1, 0xFFFFFFFF, key, 0x11, KEY_A)) == Outcome.COMMITTED
    assert engine.message(msg.insert(1, 0xFFFFFFFF, key, 0x12, KEY_A)) == Outcome.STALE_SEQ
    assert engine.message(msg.owner_set(1, 0xFFFFFFFF, 1, KEY_B, KEY_A)) == Outcome.STALE_SEQ
    assert engine.lookup(key, 0) == (1, 0, 0x11)


def test_owner_set_rules(engine):
    assert engine.message(msg.owner_set(1, 10, 1, KEY_B, KEY_A)) == Outcome.STALE_SEQ
    assert engine.message(msg.owner_set(1, 30, 1, KEY_B, KEY_B)) == Outcome.BAD_TAG
    assert engine.message(msg.owner_set(1, 30, 0, KEY_B, KEY_A)) == Outcome.COMMITTED
    assert engine.owners[1].key == KEY_B and engine.owners[1].sequence == 30


def test_unconfigured_owner(engine):
    key = bucket_keys(1)[0]
    assert engine.message(msg.insert(7, 5, key, 1, (0, 0))) == Outcome.UNCONFIGURED
    assert engine.message(msg.delete(7, 5, key, (0, 0))) == Outcome.UNCONFIGURED


def test_bad_tag(engine):
    key = bucket_keys(1)[0]
    assert engine.message(msg.insert(1, 11, key, 1, KEY_B)) == Outcome.BAD_TAG
    assert engine.owners[1].sequence == 10


def test_full_conflict_not_found(engine):
    keys = bucket_keys(6)
    for index, key in enumerate(keys[:4]):
        assert engine.message(msg.insert(1, 11 + index, key, index, KEY_A)) == Outcome.COMMITTED
    assert engine.message(msg.insert(1, 20, keys[4], 9, KEY_A)) == Outcome.FULL
    # A refused message uses up its sequence number, so its copy is stale
    assert engine.owners[1].sequence == 20
    assert engine.message(msg.insert(1, 20, keys[4], 9, KEY_A)) == Outcome.STALE_SEQ
    assert engine.message(msg.insert(2, 11, keys[0], 9, KEY_B)) == Outcome.CONFLICT
    assert engine.owners[2].sequence == 11
    assert engine.message(msg.delete(2, 12, keys[0], KEY_B)) == Outcome.CONFLICT
    assert engine.lookup(keys[0], 0) == (1, 0, 0)
    assert engine.message(msg.delete(1, 21, keys[5], KEY_A)) == Outcome.NOT_FOUND
    assert engine.message(msg.delete(1, 21, keys[1], KEY_A)) == Outcome.STALE_SEQ
    assert engine.message(msg.delete(1, 22, keys[1], KEY_A)) == Outcome.COMMITTED
    assert engine.lookup(keys[1], 0) == (0, 0, 0)
    assert engine.message(msg.insert(1, 23, keys[4], 9, KEY_A)) == Outcome.COMMITTED
    assert engine.table[1][0x2A][1].read()[1]["action"] == 9


def test_bad_messages(engine):
    key = bucket_keys(1)[0]
    good = msg.insert(1, 11, key, 1, KEY_A)
    assert engine.message(msg.reframe(good, 4)) == Outcome.BAD_MESSAGE
    assert engine.message(msg.reframe(good, 7)) == Outcome.BAD_MESSAGE
    assert engine.message(msg.frame([msg.header(9, 3), 0, 0])) == Outcome.BAD_MESSAGE
    assert engine.upd_status == reg.UPD_ENDED | (9 << 16) | (3 << 8) | 7
    assert engine.message(msg.reframe(msg.null(), 2)) == Outcome.BAD_MESSAGE
    assert engine.rejects == 4
    assert engine.message(good) == Outcome.COMMITTED


def test_null_has_no_outcome(engine):
    status = engine.upd_status
    assert engine.message(msg.null(9)) is None
    assert engine.upd_status == status
    assert engine.commits == 2 and engine.rejects == 0
    assert engine.message(msg.frame([msg.header(0, 9), 0])) == Outcome.BAD_MESSAGE


def test_overlong_discards_through_last(engine):
    key = bucket_keys(1)[0]
    good = msg.insert(1, 11, key, 1, KEY_A)
    beats = [(False, data) for _, data in good] + good
    assert engine.message(beats) == Outcome.BAD_MESSAGE
    assert engine.lookup(key, 0) == (0, 0, 0)
    assert engine.message(good) == Outcome.COMMITTED


def test_error_injection(engine):
    keys = bucket_keys(3)
    engine.reg_write(reg.ERR_INJECT, reg.err_inject(reg.INJ_SINGLE, 0, 127))
    assert engine.message(msg.insert(1, 11, keys[0], 0x42, KEY_B)) == Outcome.BAD_TAG
    assert engine.reg_read(reg.ERR_INJECT) != 0
    assert engine.message(msg.insert(1, 11, keys[0], 0x42, KEY_A)) == Outcome.COMMITTED
    assert engine.reg_read(reg.ERR_INJECT) == 0
    assert engine.lookup(keys[0], 0) == (1, 0, 0x42)
    engine.reg_write(reg.ERR_INJECT, reg.err_inject(reg.INJ_DOUBLE, 1, 127))
    assert engine.message(msg.insert(1, 12, keys[1], 0x43, KEY_A)) == Outcome.COMMITTED
    assert engine.lookup(keys[1], 0) == (0, 1, 0)
    assert engine.lookup(keys[0], 0) == (1, 1, 0x42)
    assert engine.message(msg.insert(1, 13, keys[2], 0x44, KEY_A)) == Outcome.COMMITTED
    assert engine.lookup(keys[2], 0) == (1, 0, 0x44)
    assert engine.lookup(keys[1], 0) == (0, 0, 0)


def test_registers(engine):
    assert engine.reg_read(reg.ID) == 0x46540040
    assert engine.reg_read(reg.ID | 3) == 0x46540040
    assert engine.reg_read(0x018) == 0
    engine.reg_write(reg.HL_KEY4, 0xFFFFFFFF)
    assert engine.reg_read(reg.HL_KEY4) == 0xFFFF
    engine.reg_write(reg.OWNER_SEL, 0x1FF)
    assert engine.reg_read(reg.OWNER_SEL) == 0xFF
    engine.reg_write(reg.OWNER_SEL, 2)
    assert engine.reg_read(reg.OWNER_INFO) == 1
    assert engine.reg_read(reg.OWNER_SEQ) == 10
    engine.reg_write(reg.ID, 0)
    assert engine.reg_read(reg.ID) == 0x46540040
    assert engine.reg_read(reg.HL_CMD) == 0


def test_host_lookup_register(engine):
    key = bucket_keys(1)[0]
    engine.message(msg.insert(2, 11, key, 0x99, KEY_B))
    for index in range(5):
        engine.reg_write(reg.HL_KEY0 + 4 * index, (key >> (32 * index)) & 0xFFFFFFFF)
    engine.reg_write(reg.HL_CMD, 1)
    assert engine.reg_read(reg.HL_RESULT) == reg.HL_DONE
    engine.message(msg.owner_set(2, 20, 1, KEY_B, KEY_B))
    engine.reg_write(reg.HL_CMD, 1)
    assert engine.reg_read(reg.HL_RESULT) == reg.HL_DONE | (1 << 16) | 0x99


def test_core_reset_clears(engine):
    key = bucket_keys(1)[0]
    engine.message(msg.insert(1, 11, key, 0x99, KEY_A))
    engine.reg_write(reg.HL_KEY0, 5)
    engine.core_reset()
    assert engine.lookup(key, 0) == (0, 0, 0)
    assert engine.reg_read(reg.HL_KEY0) == 0
    assert engine.reg_read(reg.UPD_COMMITS) == 0
    assert not engine.owners[1].configured
