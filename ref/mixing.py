# ============================================================================
# mixing.py: key mixing into slice, bucket and signature
# ============================================================================

KEY_W = 144
SIG_W = 134
KEY_MASK = (1 << KEY_W) - 1

STAGE1_ROTATIONS = (2, 14, 24, 88, 120, 132)
STAGE2_ROTATIONS = (43, 60, 61, 66, 133, 138)


def rotl(value, amount):
    amount %= KEY_W
    return ((value << amount) | (value >> (KEY_W - amount))) & KEY_MASK


def _stage(value, rotations):
    out = value
    for amount in rotations:
        out ^= rotl(value, amount)
    return out


def mix(key):
    """Return z for a 144-bit key (interface specification, section 3.3)."""
    y = _stage(key & KEY_MASK, STAGE1_ROTATIONS)
    return _stage(y, STAGE2_ROTATIONS)


def split(z):
    """Return (slice, bucket, signature) of a mixed key."""
    return z & 0x3, (z >> 2) & 0xFF, z >> 10


def join(slice_index, bucket, signature):
    return (signature << 10) | ((bucket & 0xFF) << 2) | (slice_index & 0x3)


# ---------------------------------------------------------------- GF(2) matrix

def mix_matrix():
    """Rows of the mixing matrix, row i as a bit mask of the key bits of z[i]."""
    columns = [mix(1 << i) for i in range(KEY_W)]
    rows = []
    for i in range(KEY_W):
        row = 0
        for j, column in enumerate(columns):
            if (column >> i) & 1:
                row |= 1 << j
        rows.append(row)
    return rows


def rank(rows):
    pivots = {}
    for row in rows:
        while row:
            top = row.bit_length() - 1
            if top not in pivots:
                pivots[top] = row
                break
            row ^= pivots[top]
    return len(pivots)


def _invert(columns):
    # Gauss-Jordan on [columns | identity], with each column of the map as
    # one bit vector and its image tracked beside it.
    width = len(columns)
    pivots = {}
    for index, column in enumerate(columns):
        tracker = 1 << index
        while column:
            top = column.bit_length() - 1
            if top not in pivots:
                pivots[top] = (column, tracker)
                break
            column ^= pivots[top][0]
            tracker ^= pivots[top][1]
        else:
            raise ValueError("mixing is not invertible")
    for top in sorted(pivots):
        column, tracker = pivots[top]
        for lower in range(top):
            if (column >> lower) & 1 and lower in pivots:
                column ^= pivots[lower][0]
                tracker ^= pivots[lower][1]
        pivots[top] = (column, tracker)
    # pivots[i] now holds the unit vector e_i and the key that mixes to it
    return [pivots[i][1] for i in range(width)]


_INVERSE = None


def unmix(z):
    """Return the key whose mixed value is z."""
    global _INVERSE
    if _INVERSE is None:
        _INVERSE = _invert([mix(1 << i) for i in range(KEY_W)])
    key = 0
    for i in range(KEY_W):
        if (z >> i) & 1:
            key ^= _INVERSE[i]
    return key
