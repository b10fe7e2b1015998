# ============================================================================
# secded.py: (128,120) SECDED code of a way's data words
# ============================================================================

DATA_W = 120
CODE_W = 128
DATA_MASK = (1 << DATA_W) - 1

ECC_OK = "ok"
ECC_CORRECTED = "corrected"
ECC_UNCORRECTABLE = "uncorrectable"

# Hamming position of each data bit: the integers 1 to 127 that are not powers of two
POSITIONS = tuple(p for p in range(1, 128) if p & (p - 1))
POSITION_BIT = {p: i for i, p in enumerate(POSITIONS)}

assert len(POSITIONS) == DATA_W


def parity(value):
    return bin(value).count("1") & 1


# Data bits that each check bit covers
CHECK_MASKS = tuple(sum(1 << i for i, p in enumerate(POSITIONS) if (p >> j) & 1) for j in range(7))


def check_bits(data):
    check = 0
    for j, mask in enumerate(CHECK_MASKS):
        check |= parity(data & mask) << j
    return check


def encode(data):
    """Return the code word {p, c[6:0], d[119:0]} of a 120-bit data word."""
    data &= DATA_MASK
    check = check_bits(data)
    word = (check << DATA_W) | data
    return (parity(word) << 127) | word


def decode(word):
    """Return (corrected data, status) of a 128-bit code word."""
    data = word & DATA_MASK
    stored = (word >> DATA_W) & 0x7F
    syndrome = stored ^ check_bits(data)
    overall = parity(word)
    if syndrome == 0 and overall == 0:
        return data, ECC_OK
    if overall == 1:
        if syndrome in POSITION_BIT:
            data ^= 1 << POSITION_BIT[syndrome]
        return data, ECC_CORRECTED
    return data, ECC_UNCORRECTABLE
