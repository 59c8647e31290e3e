"""Normal-burst geometry and the fixed symbol tables of EDGE 8PSK."""

import cmath
import math

SAMPLES_PER_BURST = 156
GUARD_SAMPLES = 4
SYMBOLS_PER_BURST = 148
TRAINING_FIRST = 61
TRAINING_LENGTH = 26
TAIL_LENGTH = 3
DATA_SYMBOLS_PER_HALF = 58
BITS_PER_SYMBOL = 3
SOFT_BITS_PER_HALF = DATA_SYMBOLS_PER_HALF * BITS_PER_SYMBOL
CHANNEL_TAPS = 7
OFFSET_RANGE = 4

# training sequence codes 0 to 7 of normal bursts (3GPP TS 45.002, section 5.2.3)
TRAINING_SEQUENCES = (
    (0, 0, 1, 0, 0, 1, 0, 1, 1, 1, 0, 0, 0, 0, 1, 0, 0, 0, 1, 0, 0, 1, 0, 1, 1, 1),
    (0, 0, 1, 0, 1, 1, 0, 1, 1, 1, 0, 1, 1, 1, 1, 0, 0, 0, 1, 0, 1, 1, 0, 1, 1, 1),
    (0, 1, 0, 0, 0, 0, 1, 1, 1, 0, 1, 1, 1, 0, 1, 0, 0, 1, 0, 0, 0, 0, 1, 1, 1, 0),
    (0, 1, 0, 0, 0, 1, 1, 1, 1, 0, 1, 1, 0, 1, 0, 0, 0, 1, 0, 0, 0, 1, 1, 1, 1, 0),
    (0, 0, 0, 1, 1, 0, 1, 0, 1, 1, 1, 0, 0, 1, 0, 0, 0, 0, 0, 1, 1, 0, 1, 0, 1, 1),
    (0, 1, 0, 0, 1, 1, 1, 0, 1, 0, 1, 1, 0, 0, 0, 0, 0, 1, 0, 0, 1, 1, 1, 0, 1, 0),
    (1, 0, 1, 0, 0, 1, 1, 1, 1, 1, 0, 1, 1, 0, 0, 0, 1, 0, 1, 0, 0, 1, 1, 1, 1, 1),
    (1, 1, 1, 0, 1, 1, 1, 1, 0, 0, 0, 1, 0, 0, 1, 0, 1, 1, 1, 0, 1, 1, 1, 1, 0, 0),
)

# 8PSK Gray mapping, bits (d3i, d3i+1, d3i+2) to symbol index l, symbol e^(j2pi l/8)
# (3GPP TS 45.004, section 3.2)
GRAY_MAP = {
    (1, 1, 1): 0,
    (0, 1, 1): 1,
    (0, 1, 0): 2,
    (0, 0, 0): 3,
    (0, 0, 1): 4,
    (1, 0, 1): 5,
    (1, 0, 0): 6,
    (1, 1, 0): 7,
}
SYMBOL_BITS = {index: bits for bits, index in GRAY_MAP.items()}

# training bit 1 maps to the bits (1,1,1) and 0 to (0,0,1) (3GPP TS 45.002, section 5.2.3),
# so after derotation a training symbol is +1 or -1
TRAINING_SYMBOL = {1: GRAY_MAP[(1, 1, 1)], 0: GRAY_MAP[(0, 0, 1)]}
TAIL_SYMBOL = GRAY_MAP[(1, 1, 1)]
GUARD_SYMBOL = GRAY_MAP[(1, 1, 1)]

# successive 8PSK symbols turn by 3pi/8 (3GPP TS 45.004, section 3.3)
ROTATION_STEP = 3 * math.pi / 8


def symbol_value(index):
    return cmath.exp(2j * math.pi * index / 8)


def training_symbols(code):
    return [TRAINING_SYMBOL[bit] for bit in TRAINING_SEQUENCES[code]]


def right_data_positions():
    first = TRAINING_FIRST + TRAINING_LENGTH
    return list(range(first, first + DATA_SYMBOLS_PER_HALF))


def left_data_positions():
    first = TAIL_LENGTH
    return list(range(first, first + DATA_SYMBOLS_PER_HALF))
