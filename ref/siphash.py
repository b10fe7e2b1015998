# ============================================================================
# siphash.py: SipHash-2-4 of the update tag
# ============================================================================

MASK64 = (1 << 64) - 1


def _rotl(value, amount):
    return ((value << amount) | (value >> (64 - amount))) & MASK64


def _round(v0, v1, v2, v3):
    v0 = (v0 + v1) & MASK64
    v1 = _rotl(v1, 13) ^ v0
    v0 = _rotl(v0, 32)
    v2 = (v2 + v3) & MASK64
    v3 = _rotl(v3, 16) ^ v2
    v0 = (v0 + v3) & MASK64
    v3 = _rotl(v3, 21) ^ v0
    v2 = (v2 + v1) & MASK64
    v1 = _rotl(v1, 17) ^ v2
    v2 = _rotl(v2, 32)
    return v0, v1, v2, v3


def siphash24(k0, k1, message):
    """SipHash-2-4 of a byte string under the key (k0, k1)."""
    v0 = k0 ^ 0x736F6D6570736575
    v1 = k1 ^ 0x646F72616E646F6D
    v2 = k0 ^ 0x6C7967656E657261
    v3 = k1 ^ 0x7465646279746573

    length = len(message)
    tail = bytes(message[length - length % 8:])
    blocks = [int.from_bytes(message[i:i + 8], "little")
              for i in range(0, length - length % 8, 8)]
    blocks.append(int.from_bytes(tail + bytes(7 - len(tail)) + bytes([length & 0xFF]), "little"))

    for block in blocks:
        v3 ^= block
        v0, v1, v2, v3 = _round(v0, v1, v2, v3)
        v0, v1, v2, v3 = _round(v0, v1, v2, v3)
        v0 ^= block

    v2 ^= 0xFF
    for _ in range(4):
        v0, v1, v2, v3 = _round(v0, v1, v2, v3)
    return v0 ^ v1 ^ v2 ^ v3


def beats_tag(k0, k1, beats):
    """Tag of a list of 64-bit beats, each taken least significant byte first."""
    data = b"".join((beat & MASK64).to_bytes(8, "little") for beat in beats)
    return siphash24(k0, k1, data)
