# ----------------------------------------------------------------------------
# program.py  Host program ops and their timing estimate
# ----------------------------------------------------------------------------

from lualaba_model import Commit
from records import commit_value, request_registers, state_address

OP_END         = 0x00
OP_WRITE       = 0x01
OP_CHECK       = 0x02
OP_WAIT_BLOCK  = 0x03
OP_WAIT_STATUS = 0x04
OP_WAIT_US     = 0x05
OP_FIGURE_BUSY = 0x06
OP_FIGURE_LAT  = 0x07
OP_FE_ENABLE   = 0x08
OP_TIME_MARK   = 0x09
OP_WAIT_SAMPLE = 0x0A

# Registers
ID            = 0x00
CONTROL       = 0x01
STATUS        = 0x02
IRQ_ENABLE    = 0x03
MEAS_PERIOD   = 0x04
BLOCK         = 0x05
MEAS_SET      = (0x06, 0x07)
MEAS_RELEASE  = 0x08
CYCLES        = 0x0A
BUSY          = 0x0B
LATENCY       = 0x0C
LATE_CHANNEL  = 0x0D
CARR_K1       = 0x10
CARR_K2       = 0x11
CODE_K1       = 0x12
CODE_K2       = 0x13
DISC_SHIFT    = 0x14
REQ_CARR_RATE = 0x18
REQ_COMMIT    = 0x1D

STATUS_OVERRUN    = 1 << 0
STATUS_MEAS_READY = (1 << 1, 1 << 2)
STATUS_MEAS_LOST  = 1 << 3
STATUS_START_LATE = 1 << 4
STATUS_REFUSED    = 1 << 5
STATUS_READ_LATE  = 1 << 6

CONTROL_MEAS_ENABLE = 1 << 2
CONTROL_MEAS_SOURCE = 1 << 3

# Timing, in microseconds of the stream (0 where fe_en rises)
SAMPLES_PER_US  = 32.736
CYCLES_PER_US   = 118.0
WRITE_FRAME     = (2.8, 3.8)
READ_FRAME      = (3.6, 4.8)
POLL_PERIOD     = 20.0
PASS_CYCLES     = (1028, 1075)
BLOCK_SYNC      = (0.05, 0.3)
LOAD_SPAN       = 0.6
LANDING         = 0.5
MARGIN          = 0.5


def sample_time(sample):
    return (sample + 2) / SAMPLES_PER_US


def block_start(block):
    """Window in which the core starts a block."""
    base = sample_time(4096 * (block + 1) - 1)
    return base + BLOCK_SYNC[0], base + BLOCK_SYNC[1]


def pass_start(block, index):
    first, last = block_start(block)
    return (first + index * PASS_CYCLES[0] / CYCLES_PER_US,
            last + index * PASS_CYCLES[1] / CYCLES_PER_US)


def block_end(block):
    return pass_start(block, 10)


def load_window(slot, block):
    """Window of the load of a slot for a block, during the pass before it."""
    if slot == 0:
        if block == 0:
            return (-1e9, -1e9)
        first, last = pass_start(block - 1, 9)
    else:
        first, last = pass_start(block, slot - 1)
    return first, last + LOAD_SPAN


class ScheduleError(Exception):
    pass


class Program:
    def __init__(self):
        self.ops       = []
        self.lo        = 0.0
        self.hi        = 0.0
        self.streaming = False
        self.commits   = []
        self.releases  = []
        self.marks     = []
        self.landings  = []
        self.setup_time = 0.0

    # ------------------------------------------------------------------------
    # Ops
    # ------------------------------------------------------------------------

    def op(self, code, addr=0, data=0, mask=0, arg=0, note=''):
        self.ops.append([code, addr, data, mask, arg, note])

    def elapse(self, frame):
        self.lo += frame[0]
        self.hi += frame[1]

    def wait_until(self, first, last):
        self.lo = max(self.lo, first)
        self.hi = max(self.hi, last)

    def write(self, addr, data, note=''):
        self.op(OP_WRITE, addr, data, 0, 0, note)
        self.elapse(WRITE_FRAME)

    def check(self, addr, data, mask=0xFFFF_FFFF, note=''):
        self.op(OP_CHECK, addr, data, mask, 0, note)
        self.elapse(READ_FRAME)

    def wait_us(self, micros):
        self.op(OP_WAIT_US, arg=int(micros))
        self.lo += int(micros)
        self.hi += int(micros)

    def wait_sample(self, sample):
        if not self.streaming:
            raise ScheduleError('WAIT_SAMPLE before the stream starts')
        self.op(OP_WAIT_SAMPLE, arg=sample)
        self.wait_until(sample_time(sample), sample_time(sample))

    def sync(self, offset=1500):
        """Waits for the next sample at an offset into a block, after the latest estimate."""
        sample = offset
        while sample_time(sample) <= self.hi:
            sample += 4096
        self.wait_sample(sample)
        return sample

    def wait_block(self, block):
        self.op(OP_WAIT_BLOCK, data=block)
        first, last = block_start(block)
        self.wait_until(first, last)
        self.hi += POLL_PERIOD + READ_FRAME[1]
        self.lo += READ_FRAME[0]

    def wait_status(self, mask, block, limit_blocks=4, at_start=False):
        """Waits for a STATUS bit that the end of a block sets, or its start."""
        self.op(OP_WAIT_STATUS, mask=mask, arg=limit_blocks)
        first, last = block_start(block) if at_start else block_end(block)
        self.wait_until(first, last)
        self.hi += POLL_PERIOD + READ_FRAME[1]
        self.lo += READ_FRAME[0]

    def fe_enable(self, value):
        self.op(OP_FE_ENABLE, data=value)
        if value and not self.streaming:
            self.setup_time = self.hi
            self.streaming = True
            self.lo = 0.0
            self.hi = 0.0

    def time_mark(self, sample, phase=0):
        if self.hi > sample_time(sample) - 1.0:
            raise ScheduleError(f'time mark at sample {sample} issued too late')
        self.op(OP_TIME_MARK, data=phase, arg=sample)
        self.marks.append(sample)
        self.wait_until(sample_time(sample) + 0.1, sample_time(sample) + 0.2)

    def figure_busy(self):
        self.op(OP_FIGURE_BUSY)
        self.elapse(READ_FRAME)
        self.elapse(READ_FRAME)

    def figure_latency(self, expected):
        self.op(OP_FIGURE_LAT, data=expected, mask=1)
        self.elapse(READ_FRAME)

    def end(self):
        self.op(OP_END)

    # ------------------------------------------------------------------------
    # Host sequences
    # ------------------------------------------------------------------------

    def landing(self):
        return self.lo, self.hi + LANDING

    def commit(self, lane, slot, request, registers=None):
        """REQ registers that differ from the request they hold, REQ_COMMIT, and its load."""
        values = request_registers(request)
        for i, value in enumerate(values):
            if registers is None or request_registers(registers)[i] != value:
                self.write(REQ_CARR_RATE + i, value)
        self.write(REQ_COMMIT, commit_value(10 * lane + slot, request.kind, request.target),
                   note=f'commit channel {10 * lane + slot}')
        first_load = self.first_load(slot, lane, request.target)
        kinds = {0: 'withdraw', 1: 'start', 2: 'retune', 3: 'stop'}
        first, last = self.landing() if self.streaming else (-1.0, -1.0)
        self.landings.append((10 * lane + slot, kinds[request.kind], request.target, first, last))
        self.commits.append(Commit(lane, slot, request, first_load))
        return first_load

    def first_load(self, slot, lane=None, target=None):
        """Block of the first load that meets a commit landing now.

        A commit that may meet either of two loads is accepted when both give the
        same outcome, that is when its target is not before the later one and no
        earlier request to the slot can still be posted."""
        if not self.streaming:
            return 1 if slot == 0 else 0
        first, last = self.landing()
        block = 0
        while load_window(slot, block)[0] <= last + MARGIN:
            block += 1
        early = block
        while early > 0 and load_window(slot, early - 1)[1] + MARGIN >= first:
            early -= 1
        if early == block:
            return block
        posted = [c for c in self.commits if c.lane == lane and c.slot == slot
                  and c.request.target >= early]
        if target is None or target < block or posted:
            raise ScheduleError(f'commit to slot {slot} meets its load for block {early}')
        return early

    def release(self, set_index):
        """MEAS_RELEASE away from a block start, and the block that first sees the set free."""
        block = self.block_after_landing(WRITE_FRAME)
        if block is None:
            self.sync()
        self.write(MEAS_RELEASE, 1 << set_index, note=f'release set {set_index}')
        block = self.block_after_landing((0, 0))
        self.releases.append((set_index, block))
        return block

    def block_after_landing(self, frame):
        first, last = self.lo + frame[0], self.hi + frame[1] + LANDING
        block = 0
        while block_start(block)[0] <= last + MARGIN:
            block += 1
        if block > 0 and block_start(block - 1)[1] + MARGIN >= first:
            return None
        return block

    def check_word(self, addr, value, mask, note=''):
        """Both halves of a 64-bit memory word; value and mask may wait for the model."""
        for half in (0, 1):
            self.check(addr + half, Half(value, half), Half(mask, half), note)

    def check_state(self, lane, slot, word, value, mask, note=''):
        self.check_word(state_address(lane, slot, word, 0), value, mask, note)


class Half:
    """One 32-bit half of a 64-bit value that may come from the model run."""

    def __init__(self, value, half):
        self.value = value
        self.half = half

    def resolve(self, results):
        value = self.value(results) if callable(self.value) else self.value
        return (value >> (32 * self.half)) & 0xFFFF_FFFF


def resolve(value, results):
    if isinstance(value, Half):
        return value.resolve(results)
    if callable(value):
        return value(results)
    return value


def write_program(path, program, results):
    lines = ['// generated by model/gen_cases.py, do not edit']
    for code, addr, data, mask, arg, _ in program.ops:
        data = resolve(data, results) & 0xFFFF_FFFF
        mask = resolve(mask, results) & 0xFFFF_FFFF
        value = (code << 120) | (addr << 104) | (data << 72) | (mask << 40) | (arg & 0xFF_FFFF_FFFF)
        lines.append(f'{value:032x}')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
