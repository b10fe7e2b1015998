# ============================================================================
# test_mixing.py: key mixing is a bijection
# ============================================================================

import random

from ref.mixing import mix, unmix, split, join, mix_matrix, rank, KEY_W


def test_rank_is_full():
    assert rank(mix_matrix()) == KEY_W


def test_inverse():
    rng = random.Random(1)
    for _ in range(200):
        key = rng.getrandbits(KEY_W)
        assert unmix(mix(key)) == key
        z = rng.getrandbits(KEY_W)
        assert mix(unmix(z)) == z


def test_slice_and_bucket_depend_on_49_bits():
    rows = mix_matrix()
    for bit in range(10):
        assert bin(rows[bit]).count("1") == 49


def test_split_and_join():
    z = mix(0x1234_5678_9ABC_DEF0_0FED_CBA9_8765_4321_AA55)
    slice_index, bucket, signature = split(z)
    assert join(slice_index, bucket, signature) == z
    assert slice_index == z & 3
    assert bucket == (z >> 2) & 0xFF
    assert signature.bit_length() <= 134


def test_linear():
    rng = random.Random(2)
    for _ in range(50):
        a, b = rng.getrandbits(KEY_W), rng.getrandbits(KEY_W)
        assert mix(a ^ b) == mix(a) ^ mix(b)
