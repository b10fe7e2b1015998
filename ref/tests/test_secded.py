# ============================================================================
# test_secded.py: SECDED encode and decode
# ============================================================================

import random

from ref.secded import encode, decode, POSITIONS, ECC_OK, ECC_CORRECTED, ECC_UNCORRECTABLE


def test_positions():
    assert POSITIONS[:3] == (3, 5, 6)
    assert POSITIONS[-1] == 127
    assert len(POSITIONS) == 120


def test_empty_word_is_zero():
    assert encode(0) == 0
    assert decode(0) == (0, ECC_OK)


def test_single_check_bits():
    # d[0] sits at position 3, so it sets c[0] and c[1] and the parity bit
    assert encode(1) == (1 << 127) | (0b11 << 120) | 1


def test_every_single_error_is_corrected():
    rng = random.Random(3)
    for _ in range(4):
        data = rng.getrandbits(120)
        word = encode(data)
        assert decode(word) == (data, ECC_OK)
        for bit in range(128):
            assert decode(word ^ (1 << bit)) == (data, ECC_CORRECTED)


def test_double_errors_are_detected():
    rng = random.Random(4)
    data = rng.getrandbits(120)
    word = encode(data)
    for bit in range(128):
        neighbour = (bit + 1) % 128
        assert decode(word ^ (1 << bit) ^ (1 << neighbour))[1] == ECC_UNCORRECTABLE
    for _ in range(500):
        first, second = rng.sample(range(128), 2)
        assert decode(word ^ (1 << first) ^ (1 << second))[1] == ECC_UNCORRECTABLE
