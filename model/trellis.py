"""Bit-true model of the trellis engine: 8-state DDFSE on both halves of a combined slot."""

from model.burst import (
    BITS_PER_SYMBOL,
    CHANNEL_TAPS,
    SOFT_BITS_PER_HALF,
    SYMBOL_BITS,
    TRAINING_FIRST,
    TRAINING_LENGTH,
    TRAINING_SYMBOL,
)

STATES = 8
FIRST_STEP = 87
LAST_STEP = 145
STEPS = LAST_STEP - FIRST_STEP + 1
SURVIVOR_LENGTH = 5

RIGHT = 0
LEFT = 1
HALVES = (RIGHT, LEFT)

# combined slot layout
SLOT_WORDS = 168
CHANNEL_WORD = {RIGHT: 0, LEFT: 7}
SCALE_WORD = 14
TRAINING_WORD = 15
SAMPLE_WORD = {RIGHT: 16, LEFT: 77}

SAMPLE_LIMIT = 8191
# the channel energy rule keeps every tap component within +-2047
TAP_LIMIT = 2047
METRIC_BITS = 14
METRIC_MASK = (1 << METRIC_BITS) - 1
BRANCH_METRIC_MAX = 4095
# the seven states other than the start state begin this far behind it,
# so every new state takes the start state at the first step
START_PENALTY = 4096
COS_PI_4 = 11585
COS_PI_4_SHIFT = 14
SOFT_LIMIT = 127
SCALE_SHIFT = 16

SOFT_SLOTS = 11
SOFT_SLOT_WORDS = 44
SOFT_BITS = 2 * SOFT_BITS_PER_HALF


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clip(value, limit):
    return max(-limit, min(limit, value))


def unpack(word, limit):
    """Complex value of a combined word, each part clipped to +-limit as the trellis reads it."""
    return clip(signed(word, 16), limit), clip(signed(word >> 16, 16), limit)


def round_shift(value, shift):
    magnitude = (abs(value) + (1 << (shift - 1))) >> shift
    return -magnitude if value < 0 else magnitude


def rotate_pi_4(tap):
    real, imag = tap
    return (
        round_shift((real - imag) * COS_PI_4, COS_PI_4_SHIFT),
        round_shift((real + imag) * COS_PI_4, COS_PI_4_SHIFT),
    )


def rotation_table(taps):
    return [(tap, rotate_pi_4(tap)) for tap in taps]


def rotate(entry, symbol):
    real, imag = entry[symbol & 1]
    quarter = symbol >> 1
    for _ in range(quarter):
        real, imag = -imag, real
    return real, imag


def wrap(value):
    return signed(value, METRIC_BITS)


def less(a, b):
    return wrap(a - b) < 0


def check_spread(values):
    # modulo comparison is exact only while every value is within 2^13 of the smallest
    smallest = values[0]
    for value in values[1:]:
        if less(value, smallest):
            smallest = value
    if any((value - smallest) & METRIC_MASK >= 1 << (METRIC_BITS - 1) for value in values):
        raise AssertionError("path metric spread exceeds the modulo range")


def symbol_bits(state, half):
    return SYMBOL_BITS[state if half == RIGHT else (STATES - state) % STATES]


def start_symbols(training, half):
    """Symbols at positions 86 down to 81 of the half's own geometry."""
    positions = range(TRAINING_FIRST + TRAINING_LENGTH - 1, TRAINING_FIRST + TRAINING_LENGTH - 7, -1)
    symbols = []
    for position in positions:
        index = position - TRAINING_FIRST
        if half == LEFT:
            index = TRAINING_LENGTH - 1 - index
        symbols.append(TRAINING_SYMBOL[(training >> index) & 1])
    return symbols


def branch_metric(z, tap, hypothesis):
    h_real, h_imag = rotate(tap, hypothesis)
    e_real = z[0] - h_real
    e_imag = z[1] - h_imag
    return min(BRANCH_METRIC_MAX, (e_real * e_real + e_imag * e_imag) >> 8)


def soft_value(delta, scale):
    magnitude = min(SOFT_LIMIT, (abs(delta) * scale + (1 << (SCALE_SHIFT - 1))) >> SCALE_SHIFT)
    return -magnitude if delta < 0 else magnitude


def run_half(table, samples, start, scale, half, trace=None):
    """Soft values of the data steps as {step: [3 soft ints]}; trace, if given, gets the path metrics of every step."""
    metric = [START_PENALTY] * STATES
    metric[start[0]] = 0
    survivor = [list(start[1:])] * STATES
    soft = {}
    for step in range(FIRST_STEP, LAST_STEP + 1):
        y = samples[step - FIRST_STEP]
        metrics = []
        for state in range(STATES):
            tail_real, tail_imag = rotate(table[1], state)
            for j in range(2, CHANNEL_TAPS):
                term = rotate(table[j], survivor[state][j - 2])
                tail_real += term[0]
                tail_imag += term[1]
            z = (y[0] - tail_real, y[1] - tail_imag)
            metrics.append([branch_metric(z, table[0], x) for x in range(STATES)])
        candidates = [[(metric[s] + bm) & METRIC_MASK for bm in metrics[s]] for s in range(STATES)]

        if FIRST_STEP < step:
            check_spread([c for row in candidates for c in row])

        new_metric = []
        new_survivor = []
        for x in range(STATES):
            best = 0
            for state in range(1, STATES):
                if less(candidates[state][x], candidates[best][x]):
                    best = state
            new_metric.append(candidates[best][x])
            new_survivor.append([best] + survivor[best][: SURVIVOR_LENGTH - 1])

        if FIRST_STEP < step:
            per_state = [(metric[s] + min(metrics[s])) & METRIC_MASK for s in range(STATES)]
            values = []
            for k in range(BITS_PER_SYMBOL):
                group = {0: None, 1: None}
                for state in range(STATES):
                    bit = symbol_bits(state, half)[k]
                    if group[bit] is None or less(per_state[state], group[bit]):
                        group[bit] = per_state[state]
                values.append(soft_value(wrap(group[1] - group[0]), scale))
            soft[step] = values

        metric = new_metric
        survivor = new_survivor
        if trace is not None:
            trace.append(list(metric))
    return soft


def soft_bit_index(step, half, k):
    """Burst-order index of soft bit k of the symbol decided at a step."""
    position = step - 1
    if half == RIGHT:
        return SOFT_BITS_PER_HALF + BITS_PER_SYMBOL * (position - 87) + k
    original = 147 - position
    return BITS_PER_SYMBOL * (original - 3) + k


def half_inputs(words, half):
    taps = [unpack(words[CHANNEL_WORD[half] + j], TAP_LIMIT) for j in range(CHANNEL_TAPS)]
    samples = [unpack(words[SAMPLE_WORD[half] + n], SAMPLE_LIMIT) for n in range(STEPS)]
    scale = (words[SCALE_WORD] >> (16 * half)) & 0xFFFF
    training = words[TRAINING_WORD] & ((1 << TRAINING_LENGTH) - 1)
    return rotation_table(taps), samples, start_symbols(training, half), scale


def half_soft(words):
    return {half: run_half(*half_inputs(words, half), half) for half in HALVES}


def equalize(combined_words):
    """348 soft values in burst order from the words of one combined slot."""
    soft = [0] * SOFT_BITS
    for half, steps in half_soft(combined_words).items():
        for step, values in steps.items():
            for k, value in enumerate(values):
                soft[soft_bit_index(step, half, k)] = value
    return soft


def soft_writes(combined_words, soft_slot):
    """Byte writes to the soft-bit SRAMs in the order the trellis issues them.

    Each write is (select, address, data, mask): select 0 is u_soft0, the byte is
    repeated in all four lanes of data, and the mask bits of its own lane are 1.
    """
    steps = half_soft(combined_words)
    writes = []
    for step in range(FIRST_STEP + 1, LAST_STEP + 1):
        for half in HALVES:
            for k, value in enumerate(steps[half][step]):
                bit = soft_bit_index(step, half, k)
                lane = bit % 4
                writes.append((
                    (bit // 4) & 1,
                    SOFT_SLOT_WORDS * soft_slot + bit // 8,
                    (value & 0xFF) * 0x01010101,
                    0xFF << (8 * lane),
                ))
    return writes


def window_cycles(units):
    return -(-STATES * STATES // units)


# acceptance to the first sequencer cycle: the training word is requested 31 cycles
# after acceptance and arrives two cycles later
START_CYCLES = 34
# end of the last window to the done pulse: the stages ahead of the issue, the metric stages,
# the soft pipeline with its three products in turn, the write and the done register
DRAIN_CYCLES = 18


def cycles(units):
    """Clock cycles from a frame acceptance to its done pulse, which is also the
    burst period with frames waiting, since the next frame is accepted in the done cycle."""
    return START_CYCLES + 2 * STEPS * window_cycles(units) + DRAIN_CYCLES
