# ============================================================================
# registers.py: register addresses and fields
# ============================================================================

ID = 0x000
STATUS = 0x004
UPD_STATUS = 0x008
UPD_COMMITS = 0x00C
UPD_REJECTS = 0x010
ERR_INJECT = 0x014
HL_KEY0 = 0x020
HL_KEY1 = 0x024
HL_KEY2 = 0x028
HL_KEY3 = 0x02C
HL_KEY4 = 0x030
HL_CMD = 0x034
HL_RESULT = 0x038
OWNER_SEL = 0x040
OWNER_INFO = 0x044
OWNER_SEQ = 0x048

ID_MAGIC = 0x4654
REVISION = 0

STATUS_SWEEP_DONE = 1 << 0
STATUS_UPDATE_BUSY = 1 << 1
STATUS_HOST_BUSY = 1 << 2

HL_DONE = 1 << 31
UPD_ENDED = 1 << 31

INJ_NONE = 0
INJ_SINGLE = 1
INJ_DOUBLE = 2


def err_inject(mode, word, bit):
    return (mode & 0x3) | ((word & 1) << 2) | ((bit & 0x7F) << 3)
