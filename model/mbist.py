# ----------------------------------------------------------------------------
# mbist.py  March C- sequence and BIST cycle count
# ----------------------------------------------------------------------------

ADDRESSES = 512

# Element order, direction and operations of March C-, D0 and D1 by index
MARCH_C_MINUS = (
    ('up',   (('w', 0),)),
    ('up',   (('r', 0), ('w', 1))),
    ('up',   (('r', 1), ('w', 0))),
    ('down', (('r', 0), ('w', 1))),
    ('down', (('r', 1), ('w', 0))),
    ('up',   (('r', 0),)),
)

# Cycles around each phase: BIST_EN one idle cycle before and after
START_SYNC   = 2
IDLE_BEFORE  = 1
IDLE_AFTER   = 1
READ_LATENCY = 2


def background(width, value):
    """Checkerboard word, D0 with the odd bits set and D1 its inverse."""
    d0 = int('10' * (width // 2), 2)
    return d0 if value == 0 else d0 ^ ((1 << width) - 1)


def operations(words, width, addresses=ADDRESSES):
    """(cycle, op, address, data) of one port; a smaller macro idles at the upper addresses."""
    sequence = []
    cycle = 0
    for direction, element in MARCH_C_MINUS:
        order = range(addresses) if direction == 'up' else range(addresses - 1, -1, -1)
        for address in order:
            for op, value in element:
                if address < words:
                    sequence.append((cycle, op, address, background(width, value)))
                cycle += 1
    return sequence


def phase_cycles(addresses=ADDRESSES):
    return addresses * sum(len(element) for _, element in MARCH_C_MINUS)


def bist_cycles():
    """From bist_start seen to bist_done, with both phases."""
    phase = IDLE_BEFORE + phase_cycles() + IDLE_AFTER
    return START_SYNC + 2 * phase + READ_LATENCY


def run_march(memory, width, faults=()):
    """Runs March C- on a list of words; faults are (address, bit, stuck value)."""
    def stuck(address, value):
        for fault_address, bit, level in faults:
            if fault_address == address:
                value = (value & ~(1 << bit)) | (level << bit)
        return value

    failed = False
    for _, op, address, data in operations(len(memory), width):
        if op == 'w':
            memory[address] = stuck(address, data)
        elif memory[address] != data:
            failed = True
    return failed
