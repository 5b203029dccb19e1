# ----------------------------------------------------------------------------
# records.py  Channel state and state-memory record layouts
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field, replace

from codes import CA_LENGTH, E1C_LENGTH, ca_registers, ca_window

MASK32 = 0xFFFF_FFFF
MASK64 = 0xFFFF_FFFF_FFFF_FFFF

LANES         = 3
SLOTS         = 10
CHANNELS      = SLOTS * LANES
SLOT_STRIDE   = 24
WORD_CONTEXT  = 0
WORD_MEAS     = (10, 14)
WORD_STAGING  = 18
ACC_WIDTH     = 24
ACCUMULATORS  = 10

TYPE_CA  = 0
TYPE_E1C = 1

KIND_WITHDRAW = 0
KIND_START  = 1
KIND_RETUNE = 2
KIND_STOP   = 3

TAP_NAMES = ('VE_I', 'VE_Q', 'E_I', 'E_Q', 'P_I', 'P_Q', 'L_I', 'L_Q', 'VL_I', 'VL_Q')


def u32(value):
    return value & MASK32


def s32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x8000_0000 else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field_of(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def code_length(code_type):
    return E1C_LENGTH if code_type == TYPE_E1C else CA_LENGTH


# ============================================================================
# Channel context
# ============================================================================

@dataclass
class Context:
    carrier_phase:  int = 0
    carrier_rate:   int = 0
    code_frac:      int = 0
    code_chip:      int = 0
    borrow:         int = 0
    code_rate:      int = 0
    freq_state:     int = 0
    code_state:     int = 0
    epoch_count:    int = 0
    carrier_cycles: int = 0
    enable:         int = 0
    code_type:      int = TYPE_CA
    code_number:    int = 0
    half_spacing:   int = 0
    bj_enable:      int = 0
    bj_threshold:   int = 0
    bj_counter:     int = 0
    acc:            list = field(default_factory=lambda: [0] * ACCUMULATORS)

    def copy(self):
        return replace(self, acc=list(self.acc))

    @property
    def length(self):
        return code_length(self.code_type)

    @property
    def prn(self):
        return self.code_number + 1


def context_words(context):
    """Words 0 to 9 of a slot record, with the C/A registers of the prompt chip."""
    c = context
    words = [0] * 10
    words[0] = u32(c.carrier_phase) | (u32(c.carrier_rate) << 32)
    words[1] = u32(c.code_frac) | (c.code_chip << 32) | (c.borrow << 44)
    words[2] = u32(c.code_rate) | (u32(c.freq_state) << 32)
    words[3] = u32(c.code_state) | (u32(c.epoch_count) << 32)

    # The registers hold the state for the chip after the window n-1, n, n+1
    words[4] = u32(c.carrier_cycles)
    if c.code_type == TYPE_CA:
        g1, g2 = ca_registers(c.code_chip + 2)
        words[4] |= (g1 << 32) | (g2 << 42) | (ca_window(c.prn, c.code_chip) << 52)

    words[5] = (c.enable
                | (c.code_type << 1)
                | (c.code_number << 2)
                | (c.half_spacing << 7)
                | (c.bj_enable << 11)
                | (c.bj_threshold << 12)
                | ((c.bj_counter & 0x3F) << 17))

    packed = 0
    for i, value in enumerate(c.acc):
        packed |= (value & 0xFF_FFFF) << (ACC_WIDTH * i)
    for i in range(4):
        words[6 + i] = (packed >> (64 * i)) & MASK64
    return words


def context_masks(context):
    """Bits of words 0 to 9 that the interface defines for this channel."""
    masks = [MASK64, (1 << 45) - 1, MASK64, MASK64, (1 << 55) - 1, (1 << 23) - 1,
             MASK64, MASK64, MASK64, (1 << 48) - 1]
    if context.code_type == TYPE_E1C:
        masks[4] = MASK32
    if not context.enable:
        masks = [0, 0, 0, 0, 0, 1, 0, 0, 0, 0]
    return masks


def context_from_words(words):
    c = Context()
    c.carrier_phase  = field_of(words[0], 31, 0)
    c.carrier_rate   = signed(field_of(words[0], 63, 32), 32)
    c.code_frac      = field_of(words[1], 31, 0)
    c.code_chip      = field_of(words[1], 43, 32)
    c.borrow         = field_of(words[1], 44, 44)
    c.code_rate      = field_of(words[2], 31, 0)
    c.freq_state     = signed(field_of(words[2], 63, 32), 32)
    c.code_state     = signed(field_of(words[3], 31, 0), 32)
    c.epoch_count    = field_of(words[3], 63, 32)
    c.carrier_cycles = signed(field_of(words[4], 31, 0), 32)
    c.enable         = field_of(words[5], 0, 0)
    c.code_type      = field_of(words[5], 1, 1)
    c.code_number    = field_of(words[5], 6, 2)
    c.half_spacing   = field_of(words[5], 10, 7)
    c.bj_enable      = field_of(words[5], 11, 11)
    c.bj_threshold   = field_of(words[5], 16, 12)
    c.bj_counter     = signed(field_of(words[5], 22, 17), 6)
    packed = 0
    for i in range(4):
        packed |= words[6 + i] << (64 * i)
    c.acc = [signed(packed >> (ACC_WIDTH * i), ACC_WIDTH) for i in range(ACCUMULATORS)]
    return c


# ============================================================================
# Measurement record
# ============================================================================

@dataclass
class Measurement:
    code_frac:      int
    code_chip:      int
    borrow:         int
    enable:         int
    code_type:      int
    carrier_phase:  int
    carrier_rate:   int
    epoch_count:    int
    carrier_cycles: int
    code_rate:      int


def measurement_words(m):
    return [
        u32(m.code_frac) | (m.code_chip << 32) | (m.borrow << 44) | (m.enable << 45) | (m.code_type << 46),
        u32(m.carrier_phase) | (u32(m.carrier_rate) << 32),
        u32(m.epoch_count) | (u32(m.carrier_cycles) << 32),
        u32(m.code_rate),
    ]


def measurement_masks(m):
    if not m.enable:
        return [1 << 45, 0, 0, 0]
    return [(1 << 47) - 1, MASK64, MASK64, MASK32]


# ============================================================================
# Staging record and host requests
# ============================================================================

@dataclass
class Request:
    kind:         int
    target:       int
    carrier_rate: int = 0
    code_rate:    int = 0
    code_frac:    int = 0
    code_chip:    int = 0
    ca_g1:        int = 0
    ca_g2:        int = 0
    code_type:    int = TYPE_CA
    code_number:  int = 0
    half_spacing: int = 0
    bj_enable:    int = 0
    bj_threshold: int = 0


def staging_words(r):
    return [
        u32(r.carrier_rate) | (u32(r.code_rate) << 32),
        u32(r.code_frac) | (r.code_chip << 32) | (r.ca_g1 << 44) | (r.ca_g2 << 54),
        (int(r.kind != KIND_WITHDRAW)
         | (r.kind << 1)
         | (r.code_type << 3)
         | (r.code_number << 4)
         | (r.half_spacing << 9)
         | (r.bj_enable << 13)
         | (r.bj_threshold << 14)
         | ((r.target & 0xFFFF) << 19)),
    ]


STAGING_MASKS = [MASK64, MASK64, (1 << 35) - 1]


def request_registers(r):
    """Values of REQ_CARR_RATE, REQ_CODE_RATE, REQ_CODE_FRAC, REQ_CODE_CHIP, REQ_CONFIG."""
    return [
        u32(r.carrier_rate),
        u32(r.code_rate),
        u32(r.code_frac),
        r.code_chip | (r.ca_g1 << 12) | (r.ca_g2 << 22),
        (r.code_type
         | (r.code_number << 1)
         | (r.half_spacing << 6)
         | (r.bj_enable << 10)
         | (r.bj_threshold << 11)),
    ]


def is_late(target, block):
    """A target behind the load's block by up to half the 16-bit block count."""
    return (target - block) & 0x8000 != 0


def commit_value(channel, kind, target):
    return channel | (kind << 6) | ((target & 0xFFFF) << 8)


def start_request(target, code_type, code_number, code_chip, code_frac, carrier_rate, code_rate,
                  half_spacing, bj_enable=0, bj_threshold=0):
    g1, g2 = (0, 0)
    if code_type == TYPE_CA:
        g1, g2 = ca_registers(code_chip - 1)
    return Request(KIND_START, target, carrier_rate, code_rate, code_frac, code_chip, g1, g2,
                   code_type, code_number, half_spacing, bj_enable, bj_threshold)


def apply_request(context, request):
    """A start, retune or stop as context_io applies it at a load."""
    c = context.copy()
    r = request
    if r.kind == KIND_START:
        if r.code_type == TYPE_CA:
            expected = ca_registers(r.code_chip - 1)
            if (r.ca_g1, r.ca_g2) != expected:
                raise ValueError('C/A registers of a start do not match its code chip')
        c = Context(
            carrier_rate=s32(r.carrier_rate), code_rate=u32(r.code_rate),
            code_frac=u32(r.code_frac), code_chip=r.code_chip,
            freq_state=s32(r.carrier_rate), enable=1, code_type=r.code_type,
            code_number=r.code_number, half_spacing=r.half_spacing,
            bj_enable=r.bj_enable, bj_threshold=r.bj_threshold)
    elif r.kind == KIND_RETUNE:
        c.carrier_rate = s32(r.carrier_rate)
        c.code_rate    = u32(r.code_rate)
        c.half_spacing = r.half_spacing
        c.bj_enable    = r.bj_enable
        c.bj_threshold = r.bj_threshold
        c.freq_state   = s32(r.carrier_rate)
        c.code_state   = 0
    elif r.kind == KIND_STOP:
        c.enable = 0
    return c


# ============================================================================
# Host addresses
# ============================================================================

def state_address(lane, slot, word, half):
    return 0x2000 + 0x200 * lane + 2 * (SLOT_STRIDE * slot + word) + half


def code_address(code, word, half):
    return 0x1000 + 128 * code + 2 * word + half
