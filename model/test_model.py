# ----------------------------------------------------------------------------
# test_model.py  Self-consistency checks of the reference model
# ----------------------------------------------------------------------------

import numpy as np
import pytest

import codes
import mbist
from discriminator import CARRIER_AID, GRANT_SPACING, Gains, GrantScheduler, discriminate
from lane import process
from lualaba_model import BLOCK_SAMPLES, Chip, Commit
from records import (KIND_RETUNE, KIND_STOP, TYPE_CA, TYPE_E1C, Context, Request,
                     apply_request, context_from_words, context_words, start_request)
from signals import Satellite, carrier_rate_word, phase_words, sample_values, synthesize

# First ten chips in octal, IS-GPS-200 Table 3-Ia
FIRST_CHIPS = {1: '1440', 2: '1620', 5: '1133', 10: '1504', 17: '1156', 23: '1063',
               29: '1127', 32: '1712'}


# ============================================================================
# Codes
# ============================================================================

@pytest.mark.parametrize('prn', sorted(FIRST_CHIPS))
def test_ca_first_chips(prn):
    assert codes.first_chips_octal(prn) == FIRST_CHIPS[prn]


def test_ca_balance_and_period():
    for prn in range(1, 33):
        chips = codes.ca_code(prn)
        assert len(chips) == codes.CA_LENGTH
        assert int(chips.sum()) == 512


def test_ca_registers_give_their_chip():
    chips = codes.ca_code(7)
    for chip in (0, 1, 511, 1021, 1022):
        g1, g2 = codes.ca_registers(chip)
        assert codes.ca_output(g1, g2, 7) == chips[chip]
    assert codes.ca_registers(codes.CA_LENGTH) == codes.ca_registers(0)


def test_e1c_words_round_trip():
    chips = codes.e1c_codes(1)[0]
    words = codes.code_words(chips)
    assert len(words) == 64
    assert words[63] >> 60 == 0
    assert (words[1] >> 3) & 1 == chips[67]
    assert np.array_equal(codes.chips_from_words(words), chips)


def test_e1c_lookup_and_subcarrier():
    """A noiseless replica at zero carrier gives exact prompt sums."""
    chips = codes.e1c_codes(1)[0]
    length = 256
    context = Context(enable=1, code_type=TYPE_E1C, code_rate=1 << 27, code_chip=4000)
    phase = 4000 + np.arange(length) / 32
    replica = (1 - 2 * chips[np.floor(phase).astype(int) % 4092]) \
        * np.where(phase % 1 < 0.5, 1, -1)
    samples_i = 3 * replica.astype(np.int64)
    samples_q = np.zeros(length, dtype=np.int64)
    process(context, samples_i, samples_q, chips, 0, length // 4)
    assert context.acc[4] == 6 * length
    assert context.acc[5] == -3 * length
    assert abs(context.acc[0]) < 6 * length
    assert context.code_chip == 4008


# ============================================================================
# Discriminator and schedule
# ============================================================================

def test_discriminator_arithmetic():
    epoch = Context(code_type=TYPE_CA, freq_state=1000, code_state=-50)
    epoch.acc = [0, 0, 300000, 1000, 200000, -2000, 100000, 3000, 0, 0]
    gains = Gains(carr_k1=256, carr_k2=512, code_k1=256, code_k2=256, disc_shift=2)
    update = discriminate(epoch, gains)
    a_e, a_p, a_l = 32767, 32767, 25000
    e_code = ((a_e - a_l) * a_p + (250 - 750) * (-500)) >> 16
    assert update.e_carr == -500
    assert update.e_code == e_code
    assert update.freq_state == 1000 - 1000
    assert update.carrier_rate == 0 - 500
    assert update.code_state == -50 + e_code
    assert update.code_rate == (1 << 27) + ((-500 * 2788940) >> 32) - 50 + 2 * e_code
    assert update.jump == 0


# Carrier rate and aid of floor(rate x 2,788,940 / 2^32)
AID_CASES = [(4_040_943, 2_623), (-4_040_943, -2_624), (123_456_789, 80_166),
             (-987_654_321, -641_335), (2_000_000_000, 1_298_701),
             (-2_147_483_647, -1_394_470), (-2_147_483_648, -1_394_470), (2_147_483_647, 1_394_469)]


def test_carrier_aid_constant():
    assert CARRIER_AID == round(2 ** 32 / 1540)


@pytest.mark.parametrize('rate, aid', AID_CASES)
def test_carrier_aid(rate, aid):
    epoch = Context(code_type=TYPE_CA, freq_state=rate)
    update = discriminate(epoch, Gains(0, 0, 0, 0, 0))
    assert update.carrier_rate == rate
    assert update.code_rate == (1 << 27) + aid


def test_bump_jump_counter():
    epoch = Context(code_type=TYPE_E1C, bj_enable=1, bj_threshold=2, bj_counter=1)
    epoch.acc = [9000, 0, 0, 0, 3000, 0, 0, 0, 100, 0]
    update = discriminate(epoch, Gains(0, 0, 0, 0, 0))
    assert (update.jump, update.bj_counter) == (1, 0)
    epoch.acc = [100, 0, 0, 0, 3000, 0, 0, 0, 9000, 0]
    epoch.bj_counter = -1
    assert (discriminate(epoch, Gains(0, 0, 0, 0, 0)).jump) == -1
    epoch.acc = [100, 0, 0, 0, 9000, 0, 0, 0, 100, 0]
    epoch.bj_threshold = 5
    epoch.bj_counter = -3
    assert discriminate(epoch, Gains(0, 0, 0, 0, 0)).bj_counter == -2
    epoch.code_type = TYPE_CA
    assert discriminate(epoch, Gains(0, 0, 0, 0, 0)).bj_counter == -3


def test_grant_spacing():
    scheduler = GrantScheduler()
    grants = [scheduler.grant(ready) for ready in (100, 100, 100, 100, 140)]
    assert grants == [100, 100 + GRANT_SPACING, 100 + 2 * GRANT_SPACING, 127, 140]


# ============================================================================
# Records and requests
# ============================================================================

def test_context_round_trip():
    context = Context(carrier_phase=0x89ABCDEF, carrier_rate=-12345, code_frac=0xDEADBEEF,
                      code_chip=1022, borrow=1, code_rate=134217000, freq_state=-7,
                      code_state=-99, epoch_count=5, carrier_cycles=-3, enable=1,
                      code_type=TYPE_CA, code_number=4, half_spacing=9, bj_enable=1,
                      bj_threshold=17, bj_counter=-5,
                      acc=[-8388608, 8388607, 1, -1, 0, 5, -5, 100, -100, 77])
    assert context_from_words(context_words(context)) == context


def test_requests():
    start = start_request(3, TYPE_CA, 6, 100, 12345, -500, 1 << 27, 8)
    context = apply_request(Context(epoch_count=9, acc=[1] * 10), start)
    assert (context.enable, context.epoch_count, context.acc, context.freq_state) == \
        (1, 0, [0] * 10, -500)
    retune = Request(KIND_RETUNE, 4, carrier_rate=77, code_rate=5, half_spacing=3)
    context.code_state = 12
    tuned = apply_request(context, retune)
    assert (tuned.carrier_rate, tuned.freq_state, tuned.code_state, tuned.code_chip) == \
        (77, 77, 0, 100)
    stopped = apply_request(tuned, Request(KIND_STOP, 5))
    assert stopped.enable == 0 and stopped.code_chip == 100
    with pytest.raises(ValueError):
        apply_request(Context(), Request(1, 3, code_chip=5, ca_g1=1, ca_g2=1))


def test_measurement_matches_state():
    """The instant record at a quad boundary equals the state after the quads before it."""
    rng = np.random.default_rng(1)
    samples = rng.choice([-3, -1, 1, 3], size=(2, 4096))
    chips = codes.ca_code(3)
    context = Context(enable=1, code_rate=(1 << 27) + 999, carrier_rate=-2_000_000,
                      code_chip=1000, code_frac=123, code_number=2)
    reference = context.copy()
    _, record = process(context, samples[0], samples[1], chips, 0, 1024, instant=2000)
    process(reference, samples[0], samples[1], chips, 0, 500)
    assert (record.code_chip, record.code_frac, record.carrier_phase, record.carrier_cycles,
            record.epoch_count) == (reference.code_chip, reference.code_frac,
                                    reference.carrier_phase, reference.carrier_cycles,
                                    reference.epoch_count)


def literal_pass(context, samples_i, samples_q, chips, first_quad, last_quad):
    """Quad by quad as the lane arithmetic is worded, one sample at a time."""
    mask = (1 << 32) - 1
    cosine = (2, 1, -1, -2, -2, -1, 1, 2)
    sine = (1, 2, 2, 1, -1, -2, -2, -1)
    c = context.copy()
    length = c.length
    offsets = (1 << 31, c.half_spacing << 27, 0, -(c.half_spacing << 27), -(1 << 31))
    finished = None
    for quad in range(first_quad, last_quad):
        epoch_at = next((k for k in range(1, 5) if c.code_chip + ((c.code_frac + k * c.code_rate) >> 32)
                         >= length), None)
        if c.borrow:
            epoch_at = None
        for k in range(4):
            if epoch_at == k:
                finished = list(c.acc)
                c.acc = [0] * 10
            carrier = (c.carrier_phase + k * c.carrier_rate) & mask
            index = carrier >> 29
            i, q = samples_i[4 * quad + k], samples_q[4 * quad + k]
            i_wiped = i * cosine[index] + q * sine[index]
            q_wiped = q * cosine[index] - i * sine[index]
            total = c.code_frac + k * c.code_rate
            chip = c.code_chip + (total >> 32)
            phase = (chip % length) * (1 << 32) + (total & mask)
            for t, offset in enumerate(offsets):
                tap = phase + offset
                replica = 1 - 2 * int(chips[(tap >> 32) % length])
                if c.code_type == TYPE_E1C and (tap >> 31) & 1:
                    replica = -replica
                c.acc[2 * t] += replica * i_wiped
                c.acc[2 * t + 1] += replica * q_wiped
        if epoch_at == 4:
            finished = list(c.acc)
            c.acc = [0] * 10
        total = c.carrier_phase + 4 * c.carrier_rate
        c.carrier_cycles += total >> 32
        c.carrier_phase = total & mask
        total = c.code_frac + 4 * c.code_rate
        c.code_chip += total >> 32
        c.code_frac = total & mask
        if c.code_chip >= length:
            c.code_chip -= length
            if c.borrow:
                c.borrow = 0
            else:
                c.epoch_count += 1
    return c, finished


@pytest.mark.parametrize('code_type, chip, carrier_rate, spacing, borrow', [
    (TYPE_CA, 1010, 3_000_000, 8, 0),
    (TYPE_CA, 1022, -77_777_777, 15, 0),
    (TYPE_E1C, 4085, 123_456, 4, 0),
    (TYPE_E1C, 4091, -5_000_000, 10, 0),
    (TYPE_E1C, 4091, 2_000_000, 6, 1),
    (TYPE_CA, 1010, -(1 << 31), 8, 0),
    (TYPE_CA, 1022, (1 << 31) - 1, 12, 0),
    (TYPE_E1C, 4085, -((1 << 30) + 12_345), 4, 0),
    (TYPE_E1C, 4091, 0x5555_5555, 6, 1),
])
def test_lane_matches_literal_reading(code_type, chip, carrier_rate, spacing, borrow):
    rng = np.random.default_rng(chip)
    samples_i, samples_q = rng.choice([-3, -1, 1, 3], size=(2, 4096))
    chips = codes.e1c_codes(1)[0] if code_type == TYPE_E1C else codes.ca_code(9)
    context = Context(enable=1, code_type=code_type, code_number=8, code_chip=chip,
                      code_frac=int(rng.integers(0, 1 << 32)), code_rate=(1 << 27) + 4321,
                      carrier_rate=carrier_rate, carrier_phase=int(rng.integers(0, 1 << 32)),
                      half_spacing=spacing, borrow=borrow,
                      acc=[int(x) for x in rng.integers(-999, 999, 10)])
    expected, finished = literal_pass(context, samples_i, samples_q, chips, 100, 1024)
    crossing, _ = process(context, samples_i, samples_q, chips, 100, 1024)
    assert crossing is not None and crossing.epoch == (not borrow)
    if not borrow:
        assert crossing.acc == finished
    assert context == expected


@pytest.mark.parametrize('carrier_rate, cycles', [
    (-(1 << 31), -4096), (-((1 << 30) + 12_345), -2049), (0x5555_5555, 2730), ((1 << 31) - 1, 4095),
])
def test_carrier_cycles_count_double_wraps(carrier_rate, cycles):
    """Two blocks from phase 0, where a quad can wrap twice."""
    samples = np.ones((2, 4096), dtype=np.int64)
    chips = codes.ca_code(1)
    context = Context(enable=1, code_rate=1 << 20, code_chip=10, carrier_rate=carrier_rate)
    for _ in range(2):
        process(context, samples[0], samples[1], chips, 0, 1024)
    assert context.carrier_cycles == cycles
    assert context.carrier_phase == (8192 * carrier_rate) % (1 << 32)


@pytest.mark.parametrize('carrier_rate', [-(1 << 31), (1 << 31) - 1, 0x5555_5555,
                                          -((1 << 30) + 12_345), 3_000_000])
@pytest.mark.parametrize('k', [1, 2, 3])
def test_measurement_counts_sample_wraps(carrier_rate, k):
    """An instant at sample k of a quad adds floor((P + k W) / 2^32) to the quad's count."""
    rng = np.random.default_rng(k)
    samples_i, samples_q = rng.choice([-3, -1, 1, 3], size=(2, 4096))
    chips = codes.ca_code(3)
    context = Context(enable=1, code_rate=(1 << 27) + 999, carrier_rate=carrier_rate,
                      carrier_phase=int(rng.integers(0, 1 << 32)), carrier_cycles=-7,
                      code_chip=10, code_number=2)
    quad = 333
    reference, _ = literal_pass(context, samples_i, samples_q, chips, 0, quad)
    _, record = process(context.copy(), samples_i, samples_q, chips, 0, 1024, instant=4 * quad + k)
    total = reference.carrier_phase + k * carrier_rate
    assert record.carrier_cycles == reference.carrier_cycles + (total >> 32)
    assert record.carrier_phase == total % (1 << 32)


def test_program_encoding(tmp_path):
    from program import Program, write_program
    program = Program()
    program.check(0x2345, lambda r: 0xDEADBEEF, 0x0F0F0F0F)
    program.time_mark(4095, 200)
    program.end()
    path = tmp_path / 'program.hex'
    write_program(path, program, None)
    lines = path.read_text().splitlines()
    assert lines[0].startswith('// generated by model/gen_cases.py')
    assert lines[1] == '02' + '2345' + 'deadbeef' + '0f0f0f0f' + '0000000000'
    assert lines[2] == '09' + '0000' + '000000c8' + '00000000' + '0000000fff'
    assert lines[3] == '0' * 32


# ============================================================================
# Case design checks
# ============================================================================

def test_bumpjump_case_needs_the_q_terms(tmp_path):
    import gen_cases
    case = gen_cases.bumpjump(seed=sum(map(ord, 'bumpjump')))
    gen_cases.generate(case, str(tmp_path))
    assert (tmp_path / 'bumpjump' / 'program.hex').exists()


def test_quadrature_check_refuses_in_phase_jumps(tmp_path, monkeypatch):
    """With no carrier phase error, the forward jumps of the bumpjump case win on the I term."""
    import gen_cases
    from program import ScheduleError
    original = gen_cases.channel_on_peak

    def in_phase(*args, carrier_error=0.0, **kwargs):
        return original(*args, carrier_error=0.0, **kwargs)

    monkeypatch.setattr(gen_cases, 'channel_on_peak', in_phase)
    case = gen_cases.bumpjump(seed=sum(map(ord, 'bumpjump')))
    with pytest.raises(ScheduleError, match='I term of its very-early power alone'):
        gen_cases.generate(case, str(tmp_path))


def test_prompt_quadrature_check_refuses_an_in_phase_prompt(tmp_path, monkeypatch):
    """With no carrier phase error, channel 18's prompt power holds its counter on the I term."""
    import gen_cases
    from program import ScheduleError
    original = gen_cases.channel_on_peak

    def in_phase(*args, carrier_error=0.0, **kwargs):
        return original(*args, carrier_error=0.0, **kwargs)

    monkeypatch.setattr(gen_cases, 'channel_on_peak', in_phase)
    monkeypatch.setattr(gen_cases, 'expect_quadrature', lambda case, channels: None)
    case = gen_cases.bumpjump(seed=sum(map(ord, 'bumpjump')))
    with pytest.raises(ScheduleError, match='channel 18 holds its counter on the I term'):
        gen_cases.generate(case, str(tmp_path))


# ============================================================================
# A noiseless channel locks
# ============================================================================

def test_noiseless_channel_locks():
    blocks = 80
    satellite = Satellite(TYPE_CA, 4, 1.0, 1234.5, 0.0, 0.0)
    satellite.carrier_phase = 0.03 - satellite.carrier_at(BLOCK_SAMPLES)
    count = blocks * BLOCK_SAMPLES
    n = np.arange(count)
    chips = codes.ca_code(5)
    value = 1 - 2 * chips[np.floor(satellite.code_at(n)).astype(int) % 1023]
    signal = value * np.exp(2j * np.pi * satellite.carrier_at(n))
    samples_i = np.where(signal.real < 0, -1, 1) * np.where(abs(signal.real) > 0.5, 3, 1)
    samples_q = np.where(signal.imag < 0, -1, 1) * np.where(abs(signal.imag) > 0.5, 3, 1)

    target = 1
    chip, frac = phase_words(satellite.code_at(BLOCK_SAMPLES * target) + 0.25, 1023)
    carrier = carrier_rate_word(satellite.doppler + 15.0)
    request = start_request(target, TYPE_CA, 4, chip, frac, carrier,
                            (1 << 27) + ((carrier * 2788940) >> 32), 8)
    gains = Gains(carr_k1=100, carr_k2=22, code_k1=700, code_k2=40, disc_shift=3)
    results = Chip(samples_i, samples_q, gains, [None] * 32).run(
        [Commit(0, 0, request, target)], trace={0})

    errors = []
    for event in results.epochs:
        after = event.after
        replica = after.code_chip + after.code_frac / 2 ** 32
        code_error = (replica - satellite.code_at(event.position) + 511.5) % 1023 - 511.5
        freq_error = (after.carrier_rate - carrier_rate_word(satellite.doppler)) / 2 ** 32 \
            * 32.736e6
        errors.append((code_error, freq_error, event.update.e_carr))
    assert len(errors) >= 10
    assert abs(errors[0][0]) > 0.2
    assert abs(errors[-1][0]) < 0.02
    assert abs(errors[-1][1]) < 2.0
    assert abs(errors[-1][2]) < max(abs(e[2]) for e in errors) / 4


# ============================================================================
# Memory BIST
# ============================================================================

def test_march_cycles_and_faults():
    assert mbist.phase_cycles() == 10 * 512
    assert mbist.bist_cycles() <= 12000
    assert mbist.background(64, 0) == 0xAAAA_AAAA_AAAA_AAAA
    assert not mbist.run_march([0] * 512, 32)
    assert mbist.run_march([0] * 256, 64, [(255, 63, 0)])
    assert mbist.run_march([0] * 512, 32, [(0, 0, 1)])
    short = mbist.operations(256, 64)
    assert len(short) == 10 * 256
    assert short[-1][0] == 10 * 512 - 1 - 256


def test_quantizer_levels():
    nibbles = synthesize([], 4096, [], seed=3)
    samples_i, samples_q = sample_values(nibbles)
    assert set(np.unique(samples_i)) == {-3, -1, 1, 3}
    assert 0.25 < np.mean(np.abs(samples_q) == 3) < 0.39
