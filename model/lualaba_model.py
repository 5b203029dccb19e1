# ----------------------------------------------------------------------------
# lualaba_model.py  Bit-exact chip model at pins and registers
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

import numpy as np

from codes import ca_code
from discriminator import EPOCH_READY_DELAY, GRANT_TO_EFFECT, GrantScheduler, discriminate
from lane import apply_jump, next_crossing, process
from records import (KIND_WITHDRAW, LANES, SLOTS, TYPE_E1C, Context, apply_request, is_late,
                     staging_words)

QUADS           = 1024
BLOCK_SAMPLES   = 4096
SAMPLE_RATE     = 32.736e6
CORE_CLOCK      = 118e6

# Idle cycles from quad 1023 to the next quad 0 (specification, Section
# 8.2). A lane is ready 1 cycle after its last quad, 4 with an enabled
# channel whose pipeline drains, 8 after an instant's quad and 1 after a late
# update's effect; the sequencer waits 3 cycles and quad 0 follows by 4.
PASS_GAP         = 8
PASS_GAP_ENABLED = 11
INSTANT_GAP_BASE = 1009
EFFECT_GAP_BASE  = 1016


@dataclass
class Commit:
    lane:       int
    slot:       int
    request:    object
    first_load: int


@dataclass
class Instant:
    block:  int
    index:  int
    source: int
    set:    int = None


@dataclass
class EpochEvent:
    block:    int
    slot:     int
    lane:     int
    quad:     int
    ready:    int
    grant:    int
    effect:   int
    deferred: bool
    update:   object
    position: int
    context:  object = None
    after:    object = None

    @property
    def latency(self):
        return self.effect - self.quad

    @property
    def alone(self):
        return self.grant == self.ready


@dataclass
class Results:
    blocks:        int
    instants:      list = field(default_factory=list)
    lost:          list = field(default_factory=list)
    records:       dict = field(default_factory=dict)
    epochs:        list = field(default_factory=list)
    late:          list = field(default_factory=list)
    pass_cycles:   list = field(default_factory=list)
    saved:         list = field(default_factory=list)
    staging:       list = field(default_factory=list)
    history:       dict = field(default_factory=dict)

    def latency_alone(self):
        return max((e.latency for e in self.epochs if e.alone), default=0)

    def latency_all(self):
        return max((e.latency for e in self.epochs), default=0)

    def busy_cycles(self, block):
        return sum(self.pass_cycles[block]) - 1


# ============================================================================
# Chip
# ============================================================================

class Chip:
    def __init__(self, samples_i, samples_q, gains, e1c_codes, lanes=LANES):
        self.samples_i = np.asarray(samples_i, dtype=np.int64)
        self.samples_q = np.asarray(samples_q, dtype=np.int64)
        self.gains     = gains
        self.e1c_codes = e1c_codes
        self.lanes     = lanes
        self.blocks    = len(self.samples_i) // BLOCK_SAMPLES

        # Undefined after power-up, read here as zero: every slot disabled
        self.active  = [[Context() for _ in range(SLOTS)] for _ in range(lanes)]
        self.saved   = [[Context() for _ in range(SLOTS)] for _ in range(lanes)]
        self.staging = [[None] * SLOTS for _ in range(lanes)]
        self.memory  = [[[0, 0, 0] for _ in range(SLOTS)] for _ in range(lanes)]

    def chips(self, context):
        if context.code_type == TYPE_E1C:
            return self.e1c_codes[context.code_number]
        return ca_code(context.prn)

    # ------------------------------------------------------------------------
    # Blocks
    # ------------------------------------------------------------------------

    def run(self, commits=(), instants=(), releases=(), trace=()):
        """Runs every captured block.

        commits   Commit records in the order they were written
        instants  (sample, source) of the instants that the fe domain records
        releases  (set, block) for a release that lands before that block starts
        trace     channels whose state is kept after every pass"""
        results = Results(self.blocks)
        frozen = [False, False]
        first_instant = {}
        for sample, source in sorted(instants):
            first_instant.setdefault(sample // BLOCK_SAMPLES, (sample % BLOCK_SAMPLES, source))

        for block in range(self.blocks):
            for set_index, release_block in releases:
                if release_block == block:
                    frozen[set_index] = False

            instant = None
            if block in first_instant:
                index, source = first_instant[block]
                free = [k for k in (0, 1) if not frozen[k]]
                if free:
                    instant = Instant(block, index, source, free[0])
                    results.instants.append(instant)
                    results.records[block] = {}
                else:
                    results.lost.append(Instant(block, index, source))

            results.pass_cycles.append([])
            for slot in range(SLOTS):
                self.load(block, slot, commits, results)
                self.run_pass(block, slot, instant, results)
                for lane in range(self.lanes):
                    channel = 10 * lane + slot
                    if channel in trace:
                        results.history[(block, channel)] = self.active[lane][slot].copy()

                for lane in range(self.lanes):
                    self.saved[lane][slot] = self.active[lane][slot].copy()

            if instant is not None:
                frozen[instant.set] = True

        results.saved = self.saved
        results.staging = self.memory
        return results

    def load(self, block, slot, commits, results):
        for lane in range(self.lanes):
            for commit in commits:
                if commit.lane == lane and commit.slot == slot and commit.first_load == block:
                    self.staging[lane][slot] = commit.request
                    self.memory[lane][slot] = staging_words(commit.request)
            request = self.staging[lane][slot]
            if request is None or request.kind == KIND_WITHDRAW:
                continue
            if request.target & 0xFFFF == block & 0xFFFF:
                self.active[lane][slot] = apply_request(self.active[lane][slot], request)
                self.staging[lane][slot] = None
                self.memory[lane][slot][2] = 0
            elif is_late(request.target, block):
                results.late.append((block, 10 * lane + slot))
                self.staging[lane][slot] = None
                self.memory[lane][slot][2] = 0

    # ------------------------------------------------------------------------
    # One pass of every lane in lockstep
    # ------------------------------------------------------------------------

    def run_pass(self, block, slot, instant, results):
        first = block * BLOCK_SAMPLES
        samples_i = self.samples_i[first:first + BLOCK_SAMPLES]
        samples_q = self.samples_q[first:first + BLOCK_SAMPLES]
        contexts = [self.active[lane][slot] for lane in range(self.lanes)]
        position = [0] * self.lanes
        pending = [None] * self.lanes
        scheduler = GrantScheduler()
        instant_index = instant.index if instant is not None else None
        last_effect = 0

        def advance(lane, quad):
            crossing, measurement = process(contexts[lane], samples_i, samples_q,
                                            self.chips(contexts[lane]), position[lane], quad,
                                            instant_index)
            position[lane] = quad
            if measurement is not None:
                results.records[block][(lane, slot)] = measurement
            return crossing

        # Epoch and update events in time order, lower lane first on a tie
        while True:
            events = []
            for lane in range(self.lanes):
                limit = QUADS
                if pending[lane] is not None and pending[lane].effect < QUADS:
                    limit = pending[lane].effect
                    events.append((limit - 0.5, lane, 'effect'))
                if position[lane] < limit:
                    crossing = next_crossing(contexts[lane], position[lane], limit)
                    if crossing is not None and not contexts[lane].borrow:
                        events.append(((crossing - 1) // 4, lane, 'epoch'))
            if not events:
                break
            _, lane, kind = min(events)
            context = contexts[lane]

            if kind == 'effect':
                event = pending[lane]
                advance(lane, event.effect)
                self.apply_update(context, event)
                pending[lane] = None
                continue

            if pending[lane] is not None:
                raise ValueError('epoch while an update is outstanding')
            quad = (next_crossing(context, position[lane], QUADS) - 1) // 4
            crossing = advance(lane, quad + 1)
            epoch_record = context.copy()
            epoch_record.acc = crossing.acc
            ready = quad + EPOCH_READY_DELAY
            grant = scheduler.grant(ready)
            effect = grant + GRANT_TO_EFFECT
            last_effect = max(last_effect, effect)
            event = EpochEvent(block, slot, lane, quad, ready, grant, effect, effect >= QUADS,
                               discriminate(epoch_record, self.gains), 0)
            event.context = epoch_record
            pending[lane] = event
            results.epochs.append(event)

        # Pass end, late updates load before the next pass
        for lane in range(self.lanes):
            advance(lane, QUADS)
            if pending[lane] is not None:
                self.apply_update(contexts[lane], pending[lane])
        gap = PASS_GAP_ENABLED if any(context.enable for context in contexts) else PASS_GAP
        if instant_index is not None:
            gap = max(gap, instant_index // 4 - INSTANT_GAP_BASE)
        if last_effect >= QUADS:
            gap = max(gap, last_effect - EFFECT_GAP_BASE)
        results.pass_cycles[block].append(QUADS + gap)

    def apply_update(self, context, event):
        update = event.update
        context.carrier_rate = update.carrier_rate
        context.code_rate    = update.code_rate
        context.freq_state   = update.freq_state
        context.code_state   = update.code_state
        context.bj_counter   = update.bj_counter
        apply_jump(context, update.jump)
        quad = min(event.effect, QUADS)
        event.position = event.block * BLOCK_SAMPLES + 4 * quad
        event.after = context.copy()


def block_busy_percent(results, first, last):
    """Busy share of blocks first to last - 1 from the nominal pass lengths."""
    cycles = sum(results.busy_cycles(b) for b in range(first, last))
    span = (last - first) * BLOCK_SAMPLES / SAMPLE_RATE * CORE_CLOCK
    return 100.0 * cycles / span
