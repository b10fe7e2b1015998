# ============================================================================
# engine.py: tables, lookups, updates and registers
# ============================================================================

from enum import IntEnum

from . import messages as msg
from . import registers as reg
from .mixing import mix, split
from .secded import encode, decode, ECC_UNCORRECTABLE, DATA_MASK
from .siphash import beats_tag

SLICES = 4
BUCKETS = 256
OWNERS = 256
MASK32 = 0xFFFFFFFF


class Outcome(IntEnum):
    COMMITTED = 0
    BAD_TAG = 1
    STALE_SEQ = 2
    UNCONFIGURED = 3
    FULL = 4
    NOT_FOUND = 5
    CONFLICT = 6
    BAD_MESSAGE = 7


# ---------------------------------------------------------------- way entries

def entry_word(valid, signature, owner, action, epoch=0):
    return (valid & 1) | (signature << 1) | ((owner & 0xFF) << 135) | ((action & 0x7FFF) << 143) | ((epoch & 0xF) << 158)


def entry_fields(entry):
    return {
        "valid": entry & 1,
        "signature": (entry >> 1) & ((1 << 134) - 1),
        "owner": (entry >> 135) & 0xFF,
        "action": (entry >> 143) & 0x7FFF,
        "epoch": (entry >> 158) & 0xF,
    }


class Way:
    """One way as its two stored code words."""

    def __init__(self, words=(0, 0)):
        self.words = list(words)
        self.decoded = None

    def read(self):
        if self.decoded is None:
            data0, status0 = decode(self.words[0])
            data1, status1 = decode(self.words[1])
            faulty = ECC_UNCORRECTABLE in (status0, status1)
            self.decoded = (faulty, entry_fields(data0 | (data1 << 120)))
        return self.decoded

    def write(self, entry, inject=0):
        self.words = [encode(entry & DATA_MASK), encode(entry >> 120)]
        self.decoded = None
        mode = inject & 0x3
        if mode in (reg.INJ_SINGLE, reg.INJ_DOUBLE):
            word = (inject >> 2) & 1
            bit = (inject >> 3) & 0x7F
            self.words[word] ^= 1 << bit
            if mode == reg.INJ_DOUBLE:
                self.words[word] ^= 1 << ((bit + 1) % 128)
        self.decoded = None


class Owner:
    def __init__(self):
        self.configured = False
        self.key = (0, 0)
        self.grant = 0
        self.sequence = 0


# ---------------------------------------------------------------- engine

class Engine:
    """State of the block as seen at its ports, one message or access at a time."""

    def __init__(self, ways=4):
        self.ways = ways
        self.core_reset()

    def core_reset(self):
        self.table = [[[Way() for _ in range(self.ways)] for _ in range(BUCKETS)] for _ in range(SLICES)]
        self.owners = [Owner() for _ in range(OWNERS)]
        self.upd_status = 0
        self.commits = 0
        self.rejects = 0
        self.err_inject = 0
        self.hl_key = [0] * 5
        self.hl_result = 0
        self.owner_sel = 0
        self.discarding = True
        self.beats = []
        self.overlong = False

    def mgmt_reset(self):
        # A management reset alone changes no table and no core state
        pass

    # ------------------------------------------------------------ lookups

    def bucket_of(self, key):
        slice_index, bucket, signature = split(mix(key))
        return self.table[slice_index][bucket], signature

    def lookup(self, key, host):
        """Return (hit, fault, action) of a lookup."""
        ways, signature = self.bucket_of(key)
        fault = 0
        match = None
        for way in ways:
            faulty, entry = way.read()
            if faulty:
                fault = 1
            elif entry["valid"] and entry["signature"] == signature:
                match = entry
        if match is None:
            return 0, fault, 0
        if host and not self.owners[match["owner"]].grant:
            return 0, fault, 0
        return 1, fault, match["action"]

    def result_word(self, key, host, ctx):
        hit, fault, action = self.lookup(key, host)
        return ((ctx & 0x7FFFFFFF) << 17) | (hit << 16) | (fault << 15) | action

    # ------------------------------------------------------------ slice operations

    def _find(self, key):
        ways, signature = self.bucket_of(key)
        match = None
        free = None
        for index, way in enumerate(ways):
            faulty, entry = way.read()
            if faulty or not entry["valid"]:
                if free is None:
                    free = index
            elif entry["signature"] == signature:
                match = index
        return ways, signature, match, free

    def _slice_insert(self, owner, key, action, inject):
        ways, signature, match, free = self._find(key)
        if match is not None:
            if ways[match].read()[1]["owner"] != owner:
                return Outcome.CONFLICT
            target = match
        elif free is not None:
            target = free
        else:
            return Outcome.FULL
        ways[target].write(entry_word(1, signature, owner, action), inject)
        return Outcome.COMMITTED

    def _slice_delete(self, owner, key):
        ways, _, match, _ = self._find(key)
        if match is None:
            return Outcome.NOT_FOUND
        if ways[match].read()[1]["owner"] != owner:
            return Outcome.CONFLICT
        ways[match].write(0)
        return Outcome.COMMITTED

    # ------------------------------------------------------------ mailbox

    def beat(self, last, data):
        """Take one mailbox beat; return the outcome when a message ends, else None."""
        if self.discarding:
            if last:
                self.discarding = False
            return None
        if self.overlong:
            if last:
                self.overlong = False
            return None
        self.beats.append(data)
        opcode = msg.fields(self.beats[0])[0]
        expected = msg.BEATS.get(opcode)
        if last:
            beats = self.beats
            self.beats = []
            if expected is None or len(beats) != expected:
                return self._end(beats[0], Outcome.BAD_MESSAGE)
            if msg.fields(beats[0])[0] == msg.OP_NULL:
                # A null message has no outcome and is not counted
                return None
            return self._end(beats[0], self._process(beats))
        if expected is not None and len(self.beats) == expected:
            # Count reached without mb_last: reject and discard through mb_last
            beats = self.beats
            self.beats = []
            self.overlong = True
            return self._end(beats[0], Outcome.BAD_MESSAGE)
        return None

    def message(self, beats):
        outcome = None
        for last, data in beats:
            result = self.beat(last, data)
            if result is not None:
                outcome = result
        return outcome

    def _end(self, head, outcome):
        opcode, owner, _, _ = msg.fields(head)
        self.upd_status = reg.UPD_ENDED | (opcode << 16) | (owner << 8) | int(outcome)
        if outcome == Outcome.COMMITTED:
            self.commits = (self.commits + 1) & MASK32
        else:
            self.rejects = (self.rejects + 1) & MASK32
        return outcome

    def _process(self, beats):
        opcode, owner_index, sequence, argument = msg.fields(beats[0])
        owner = self.owners[owner_index]
        tag_ok = beats_tag(owner.key[0], owner.key[1], beats[:-1]) == beats[-1]

        if opcode == msg.OP_OWNER_SET:
            if owner.configured and not tag_ok:
                return Outcome.BAD_TAG
            if sequence <= owner.sequence:
                return Outcome.STALE_SEQ
            owner.configured = True
            owner.key = (beats[1], beats[2])
            owner.grant = argument & 1
            owner.sequence = sequence
            return Outcome.COMMITTED

        if not owner.configured:
            return Outcome.UNCONFIGURED
        if not tag_ok:
            return Outcome.BAD_TAG
        if sequence <= owner.sequence:
            return Outcome.STALE_SEQ

        key = beats[1] | (beats[2] << 64) | ((beats[3] & 0xFFFF) << 128)
        if opcode == msg.OP_INSERT:
            inject = self.err_inject
            self.err_inject = 0
            outcome = self._slice_insert(owner_index, key, argument & 0x7FFF, inject)
        else:
            outcome = self._slice_delete(owner_index, key)
        # A message refused in its bucket uses up its sequence number too
        owner.sequence = sequence
        return outcome

    # ------------------------------------------------------------ registers

    def reg_read(self, address):
        address &= 0xFFC
        owner = self.owners[self.owner_sel]
        if address == reg.ID:
            return (reg.ID_MAGIC << 16) | (self.ways << 4) | reg.REVISION
        if address == reg.STATUS:
            return reg.STATUS_SWEEP_DONE
        if address == reg.UPD_STATUS:
            return self.upd_status
        if address == reg.UPD_COMMITS:
            return self.commits
        if address == reg.UPD_REJECTS:
            return self.rejects
        if address == reg.ERR_INJECT:
            return self.err_inject
        if reg.HL_KEY0 <= address <= reg.HL_KEY4:
            return self.hl_key[(address - reg.HL_KEY0) >> 2]
        if address == reg.HL_RESULT:
            return self.hl_result
        if address == reg.OWNER_SEL:
            return self.owner_sel
        if address == reg.OWNER_INFO:
            return int(owner.configured) | (owner.grant << 1)
        if address == reg.OWNER_SEQ:
            return owner.sequence
        return 0

    def reg_write(self, address, data):
        address &= 0xFFC
        data &= MASK32
        if address == reg.ERR_INJECT:
            self.err_inject = data & 0x3FF
        elif reg.HL_KEY0 <= address <= reg.HL_KEY3:
            self.hl_key[(address - reg.HL_KEY0) >> 2] = data
        elif address == reg.HL_KEY4:
            self.hl_key[4] = data & 0xFFFF
        elif address == reg.HL_CMD:
            key = 0
            for index, part in enumerate(self.hl_key):
                key |= part << (32 * index)
            hit, fault, action = self.lookup(key, 1)
            self.hl_result = reg.HL_DONE | (hit << 16) | (fault << 15) | action
        elif address == reg.OWNER_SEL:
            self.owner_sel = data & 0xFF
