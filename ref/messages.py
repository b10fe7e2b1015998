# ============================================================================
# messages.py: mailbox messages as beats
# ============================================================================

from .siphash import beats_tag

MASK64 = (1 << 64) - 1

OP_NULL = 0
OP_OWNER_SET = 1
OP_INSERT = 2
OP_DELETE = 3

# beats per message type, header and tag included
BEATS = {OP_NULL: 1, OP_OWNER_SET: 4, OP_INSERT: 5, OP_DELETE: 5}


def header(opcode, owner=0, sequence=0, argument=0):
    return ((opcode & 0xF) << 60) | ((owner & 0xFF) << 52) | ((sequence & 0xFFFFFFFF) << 20) | (argument & 0xFFFFF)


def fields(beat):
    """Return (opcode, owner, sequence, argument) of a header beat."""
    return (beat >> 60) & 0xF, (beat >> 52) & 0xFF, (beat >> 20) & 0xFFFFFFFF, beat & 0xFFFFF


def key_beats(key):
    return [key & MASK64, (key >> 64) & MASK64, (key >> 128) & 0xFFFF]


def frame(beats):
    """Mark the last beat of a message: a list of (last, data)."""
    return [(index == len(beats) - 1, beat) for index, beat in enumerate(beats)]


def null(owner=0):
    return frame([header(OP_NULL, owner)])


def owner_set(owner, sequence, grant, new_key, tag_key=(0, 0)):
    """Owner set of new_key = (k0, k1), tagged under tag_key."""
    body = [header(OP_OWNER_SET, owner, sequence, grant & 1), new_key[0] & MASK64, new_key[1] & MASK64]
    return frame(body + [beats_tag(tag_key[0], tag_key[1], body)])


def insert(owner, sequence, key, action, tag_key):
    body = [header(OP_INSERT, owner, sequence, action & 0x7FFF)] + key_beats(key)
    return frame(body + [beats_tag(tag_key[0], tag_key[1], body)])


def delete(owner, sequence, key, tag_key):
    body = [header(OP_DELETE, owner, sequence)] + key_beats(key)
    return frame(body + [beats_tag(tag_key[0], tag_key[1], body)])


def reframe(message, length):
    """The beats of a message cut or padded to length, with mb_last on the final one."""
    beats = [data for _, data in message][:length]
    while len(beats) < length:
        beats.append(0)
    return frame(beats)
