# ----------------------------------------------------------------------------
# codes.py  C/A generator and E1-C code words
# ----------------------------------------------------------------------------

import numpy as np

CA_LENGTH  = 1023
E1C_LENGTH = 4092
CODE_WORDS = 64

# G2 phase taps of PRN 1 to 32, as in IS-GPS-200 Table 3-Ia
CA_G2_TAPS = (
    (2, 6),  (3, 7),  (4, 8),  (5, 9),  (1, 9),  (2, 10), (1, 8),  (2, 9),
    (3, 10), (2, 3),  (3, 4),  (5, 6),  (6, 7),  (7, 8),  (8, 9),  (9, 10),
    (1, 4),  (2, 5),  (3, 6),  (4, 7),  (5, 8),  (6, 9),  (1, 3),  (4, 6),
    (5, 7),  (6, 8),  (7, 9),  (8, 10), (1, 6),  (2, 7),  (3, 8),  (4, 9),
)

G1_FEEDBACK = (3, 10)
G2_FEEDBACK = (2, 3, 6, 8, 9, 10)
ALL_ONES    = 0x3FF


# ============================================================================
# C/A registers
# ============================================================================

# Stage i of a register is bit i-1, so the output stage 10 is bit 9.
def stage(register, i):
    return (register >> (i - 1)) & 1


def shift(register, feedback_stages):
    feedback = 0
    for i in feedback_stages:
        feedback ^= stage(register, i)
    return ((register << 1) & ALL_ONES) | feedback


def ca_output(g1, g2, prn):
    first, second = CA_G2_TAPS[prn - 1]
    return stage(g1, 10) ^ stage(g2, first) ^ stage(g2, second)


def ca_registers(chip):
    """G1 and G2 states whose first output is the given chip."""
    g1 = ALL_ONES
    g2 = ALL_ONES
    for _ in range(chip % CA_LENGTH):
        g1 = shift(g1, G1_FEEDBACK)
        g2 = shift(g2, G2_FEEDBACK)
    return g1, g2


_ca_cache = {}


def ca_code(prn):
    """Chip bits 0 to 1022 of a PRN, 1 standing for a replica of -1."""
    if prn not in _ca_cache:
        chips = np.zeros(CA_LENGTH, dtype=np.int64)
        g1 = ALL_ONES
        g2 = ALL_ONES
        for n in range(CA_LENGTH):
            chips[n] = ca_output(g1, g2, prn)
            g1 = shift(g1, G1_FEEDBACK)
            g2 = shift(g2, G2_FEEDBACK)
        _ca_cache[prn] = chips
    return _ca_cache[prn]


def ca_window(prn, chip):
    """Chips n-1, n, n+1 as three bits, n-1 in bit 0."""
    chips = ca_code(prn)
    window = 0
    for bit, offset in enumerate((-1, 0, 1)):
        window |= int(chips[(chip + offset) % CA_LENGTH]) << bit
    return window


def first_chips_octal(prn, count=10):
    value = 0
    for bit in ca_code(prn)[:count]:
        value = (value << 1) | int(bit)
    return format(value, 'o')


# ============================================================================
# E1-C primary codes
# ============================================================================

# The Galileo primary codes are an outside data set and stay out of the
# repository. The chip loads any 4,092-chip code, so the cases use
# pseudo-random codes drawn from a fixed seed.
E1C_SEED = 0x4C4C


def e1c_codes(count, seed=E1C_SEED):
    generator = np.random.default_rng(seed)
    return [generator.integers(0, 2, E1C_LENGTH, dtype=np.int64) for _ in range(count)]


def code_words(chips):
    """64-bit memory words of a code, chip n in bit n mod 64 of word n / 64."""
    words = []
    for w in range(CODE_WORDS):
        value = 0
        for b, chip in enumerate(chips[64 * w:64 * w + 64]):
            value |= int(chip) << b
        words.append(value)
    return words


def chips_from_words(words):
    chips = np.zeros(E1C_LENGTH, dtype=np.int64)
    for n in range(E1C_LENGTH):
        chips[n] = (words[n // 64] >> (n % 64)) & 1
    return chips
