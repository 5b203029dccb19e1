# ----------------------------------------------------------------------------
# lane.py  Carrier and code NCOs, wipe-off and correlators
# ----------------------------------------------------------------------------

from dataclasses import dataclass

import numpy as np

from records import ACC_WIDTH, MASK32, TYPE_E1C, Measurement, signed

TWO32 = 1 << 32
HALF  = 1 << 31

COS = np.array([2, 1, -1, -2, -2, -1, 1, 2], dtype=np.int64)
SIN = np.array([1, 2, 2, 1, -1, -2, -2, -1], dtype=np.int64)


@dataclass
class Crossing:
    sample: int
    quad:   int
    epoch:  bool
    acc:    list


def tap_offsets(half_spacing):
    early = half_spacing << 27
    return (HALF, early, 0, -early, -HALF)


def code_phase(context):
    return context.code_chip * TWO32 + context.code_frac


def set_code_phase(context, phase):
    context.code_chip = phase >> 32
    context.code_frac = phase & MASK32


def next_crossing(context, first_quad, last_quad):
    """Sample at which the prompt next reaches the code epoch within the quads."""
    if not context.enable or context.code_rate == 0:
        return None
    span  = 4 * (last_quad - first_quad)
    limit = context.length * TWO32
    phase = code_phase(context)
    if phase + span * context.code_rate < limit:
        return None
    return 4 * first_quad - (-(limit - phase) // context.code_rate)


def carrier_wraps(phase, rate, samples):
    """Wraps of the carrier phase over the samples, floor((P + n W) / 2^32).

    Summed over quads, the per-quad counts floor((P + 4 W) / 2^32) come to the
    same number, since each quad starts from the phase that the last one left."""
    return (phase + samples * rate) >> 32


# ============================================================================
# Quads of one channel at constant rates
# ============================================================================

def process(context, samples_i, samples_q, chips, first_quad, last_quad, instant=None):
    """Runs quads first_quad to last_quad - 1 and returns the crossing and measurement."""
    count = 4 * (last_quad - first_quad)
    if count <= 0 or not context.enable:
        measurement = None
        if instant is not None and 4 * first_quad <= instant < 4 * first_quad + count:
            measurement = snapshot(context)
        return None, measurement

    first  = 4 * first_quad
    j      = np.arange(count, dtype=np.int64)
    length = context.length
    limit  = length * TWO32
    phase  = code_phase(context)
    rate   = context.code_rate
    crate  = context.carrier_rate
    x      = phase + j * rate

    # A crossing with borrow set only clears borrow, so every sample of the
    # range stays in the running sums
    crossing_sample = next_crossing(context, first_quad, last_quad)
    split = count
    if crossing_sample is not None and not context.borrow:
        split = crossing_sample - first
    if count * rate >= limit:
        raise ValueError('code rate too high for one epoch a range')

    # Carrier wipe-off
    carrier = (context.carrier_phase + j * crate) & MASK32
    index   = carrier >> 29
    i_in    = samples_i[first:first + count]
    q_in    = samples_q[first:first + count]
    i_wiped = i_in * COS[index] + q_in * SIN[index]
    q_wiped = q_in * COS[index] - i_in * SIN[index]

    # Five taps
    finished = list(context.acc)
    fresh    = [0] * 10
    for t, offset in enumerate(tap_offsets(context.half_spacing)):
        y = x + offset
        replica = 1 - 2 * chips[(y >> 32) % length]
        if context.code_type == TYPE_E1C:
            replica = replica * (1 - 2 * ((y >> 31) & 1))
        i_product = replica * i_wiped
        q_product = replica * q_wiped
        finished[2 * t]     += int(i_product[:split].sum())
        finished[2 * t + 1] += int(q_product[:split].sum())
        fresh[2 * t]         = int(i_product[split:].sum())
        fresh[2 * t + 1]     = int(q_product[split:].sum())
    finished = [signed(value, ACC_WIDTH) for value in finished]
    fresh    = [signed(value, ACC_WIDTH) for value in fresh]

    # Instant, before the state moves on
    measurement = None
    if instant is not None and first <= instant < first + count:
        measurement = measure(context, instant - first, limit)

    # State at the end of the range
    wraps = carrier_wraps(context.carrier_phase, crate, count)
    context.carrier_cycles = signed(context.carrier_cycles + wraps, 32)
    context.carrier_phase  = (context.carrier_phase + count * crate) & MASK32
    end = phase + count * rate
    crossing = None
    if crossing_sample is not None:
        end -= limit
        is_epoch = not context.borrow
        if is_epoch:
            context.epoch_count = (context.epoch_count + 1) & MASK32
            context.acc = fresh
        else:
            context.borrow = 0
            context.acc = finished
        crossing = Crossing(crossing_sample, (crossing_sample - 1) // 4, is_epoch, finished)
    else:
        context.acc = finished
    set_code_phase(context, end)
    return crossing, measurement


def measure(context, offset, limit):
    """Phases and counts of one sample of the range, offset samples from its start."""
    x = code_phase(context) + offset * context.code_rate
    crossed = x >= limit
    epoch_count = context.epoch_count
    borrow = context.borrow
    if crossed:
        x -= limit
        if borrow:
            borrow = 0
        else:
            epoch_count = (epoch_count + 1) & MASK32

    crate = context.carrier_rate
    cycles = context.carrier_cycles + carrier_wraps(context.carrier_phase, crate, offset)
    carrier_phase = (context.carrier_phase + offset * crate) & MASK32
    return Measurement(x & MASK32, x >> 32, borrow, context.enable, context.code_type,
                       carrier_phase, context.carrier_rate, epoch_count, signed(cycles, 32),
                       context.code_rate)


def snapshot(context):
    return Measurement(context.code_frac, context.code_chip, context.borrow, context.enable,
                       context.code_type, context.carrier_phase, context.carrier_rate,
                       context.epoch_count, context.carrier_cycles, context.code_rate)


def apply_jump(context, jump):
    """Half-chip jump at the start of a quad; a backward jump over the epoch sets borrow.

    A forward jump over the epoch stops the model, since it cannot occur. An
    update takes effect at most 36 quads after its epoch, so the prompt is then
    under 144 chips past it at any 32-bit code rate."""
    if jump == 0:
        return
    limit = context.length * TWO32
    phase = code_phase(context) + jump * HALF
    if phase < 0:
        if context.borrow:
            raise ValueError('backward jump over the epoch with borrow already set')
        phase += limit
        context.borrow = 1
    elif phase >= limit:
        raise ValueError('forward jump over the code epoch')
    set_code_phase(context, phase)
