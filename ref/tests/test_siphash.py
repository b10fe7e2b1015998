# ============================================================================
# test_siphash.py: SipHash-2-4 against the published vector
# ============================================================================

from ref.siphash import siphash24, beats_tag


def test_paper_vector():
    # SipHash: a fast short-input PRF, appendix A: key 00..0f, message 00..0e
    k0 = int.from_bytes(bytes(range(0, 8)), "little")
    k1 = int.from_bytes(bytes(range(8, 16)), "little")
    assert siphash24(k0, k1, bytes(range(15))) == 0xA129CA6149BE45E5


def test_beats_are_little_endian():
    k0, k1 = 0x0123456789ABCDEF, 0xFEDCBA9876543210
    beats = [0x0807060504030201, 0x100F0E0D0C0B0A09]
    assert beats_tag(k0, k1, beats) == siphash24(k0, k1, bytes(range(1, 17)))


def test_key_changes_tag():
    message = bytes(range(32))
    assert siphash24(0, 0, message) != siphash24(1, 0, message)
    assert siphash24(0, 0, message) != siphash24(0, 1 << 63, message)
