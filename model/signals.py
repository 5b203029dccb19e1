# ----------------------------------------------------------------------------
# signals.py  Synthetic satellites, noise and 2-bit samples
# ----------------------------------------------------------------------------

from dataclasses import dataclass

import numpy as np

from codes import ca_code
from records import TYPE_E1C, code_length

SAMPLE_RATE  = 32.736e6
CHIP_RATE    = 1.023e6
CARRIER_L1   = 1540
RATE_SCALE   = 2.0 ** 32


@dataclass
class Satellite:
    code_type:     int
    code_number:   int
    amplitude:     float
    doppler:       float
    code_phase:    float
    carrier_phase: float

    @property
    def length(self):
        return code_length(self.code_type)

    @property
    def chips_per_sample(self):
        return (CHIP_RATE + self.doppler / CARRIER_L1) / SAMPLE_RATE

    def code_at(self, sample):
        return self.code_phase + sample * self.chips_per_sample

    def carrier_at(self, sample):
        return self.carrier_phase + sample * self.doppler / SAMPLE_RATE


def carrier_rate_word(doppler):
    return int(round(doppler / SAMPLE_RATE * RATE_SCALE))


def phase_words(chips, length):
    """Code chip and fraction of a phase in chips."""
    chips %= length
    whole = int(np.floor(chips))
    frac = int(round((chips - whole) * RATE_SCALE))
    if frac == 1 << 32:
        whole, frac = (whole + 1) % length, 0
    return whole, frac


# ============================================================================
# Sample stream
# ============================================================================

def satellite_signal(satellite, count, e1c_codes):
    n = np.arange(count, dtype=np.float64)
    phase = satellite.code_at(n)
    whole = np.floor(phase)
    if satellite.code_type == TYPE_E1C:
        chips = e1c_codes[satellite.code_number]
    else:
        chips = ca_code(satellite.code_number + 1)
    value = 1.0 - 2.0 * chips[whole.astype(np.int64) % satellite.length]
    if satellite.code_type == TYPE_E1C:
        value *= np.where(phase - whole < 0.5, 1.0, -1.0)
    angle = 2 * np.pi * satellite.carrier_at(n)
    return satellite.amplitude * value * np.exp(1j * angle)


def synthesize(satellites, count, e1c_codes, seed, threshold=1.0):
    """Quantized I and Q values (+-1, +-3) and their nibbles."""
    generator = np.random.default_rng(seed)
    signal = generator.normal(size=count) + 1j * generator.normal(size=count)
    for satellite in satellites:
        signal += satellite_signal(satellite, count, e1c_codes)

    i_sign = (signal.real < 0).astype(np.int64)
    i_mag  = (np.abs(signal.real) >= threshold).astype(np.int64)
    q_sign = (signal.imag < 0).astype(np.int64)
    q_mag  = (np.abs(signal.imag) >= threshold).astype(np.int64)
    nibbles = (i_sign << 3) | (i_mag << 2) | (q_sign << 1) | q_mag
    return nibbles


def sample_values(nibbles):
    i_value = (1 - 2 * ((nibbles >> 3) & 1)) * (1 + 2 * ((nibbles >> 2) & 1))
    q_value = (1 - 2 * ((nibbles >> 1) & 1)) * (1 + 2 * (nibbles & 1))
    return i_value, q_value


def pack_words(nibbles):
    """Eight samples a 32-bit word, sample 0 in bits 3:0."""
    grouped = nibbles.reshape(-1, 8)
    words = np.zeros(len(grouped), dtype=np.int64)
    for j in range(8):
        words |= grouped[:, j] << (4 * j)
    return words
