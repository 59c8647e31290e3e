"""Intake of the sample stream: framing, derotation and burst-buffer words."""

from model.burst import SAMPLES_PER_BURST

FRACTION_BITS = 14

# cos(m pi/8) for m = 0..15 in Q1.14, built from cos(pi/8), sin(pi/8) and cos(pi/4)
COSINE = (
    16384, 15137, 11585, 6270, 0, -6270, -11585, -15137,
    -16384, -15137, -11585, -6270, 0, 6270, 11585, 15137,
)

SLOTS = 6
SLOTS_PER_BANK = 3
SLOT_WORDS = 160


def cosine(m):
    return COSINE[m % 16]


def sine(m):
    return COSINE[(m - 4) % 16]


def round_shift(value, bits):
    """value / 2^bits rounded to the nearest integer, halves away from zero."""
    half = 1 << (bits - 1)
    if value >= 0:
        return (value + half) >> bits
    return -((-value + half) >> bits)


def saturate16(value):
    return max(-32768, min(32767, value))


def derotate(k, i, q):
    """Sample k of a burst times e^(-j 3 pi k / 8), in the fixed point of the RTL.

    The phase index is 3k mod 16. Each output is the exact sum of both
    products, rounded once and saturated to 16 bits.
    """
    m = (3 * k) % 16
    c = cosine(m)
    s = sine(m)
    real = round_shift(i * c + q * s, FRACTION_BITS)
    imaginary = round_shift(q * c - i * s, FRACTION_BITS)
    return saturate16(real), saturate16(imaginary)


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def split_sample(word):
    """(i0, q0, i1, q1) of a 64-bit sample word as seen on sample_data."""
    return tuple(to_signed16(word >> (16 * lane)) for lane in range(4))


def sample_word(i0, q0, i1, q1):
    word = 0
    for lane, value in enumerate((i0, q0, i1, q1)):
        word |= (value & 0xFFFF) << (16 * lane)
    return word


def buffer_word(k, sample):
    """Burst-buffer word of sample k: {b1 Q, b1 I, b0 Q, b0 I} after derotation."""
    i0, q0, i1, q1 = split_sample(sample)
    return sample_word(*derotate(k, i0, q0), *derotate(k, i1, q1))


def burst_words(samples):
    """The 156 burst-buffer words of one burst, from its 156 sample words."""
    if len(samples) != SAMPLES_PER_BURST:
        raise ValueError("a burst has %d samples, got %d" % (SAMPLES_PER_BURST, len(samples)))
    return [buffer_word(k, sample) for k, sample in enumerate(samples)]


def slot_address(slot, k):
    """Bank and address of sample k in burst slot 0 to 5."""
    return slot // SLOTS_PER_BANK, SLOT_WORDS * (slot % SLOTS_PER_BANK) + k


class Framer:
    """Framing rules of the sample stream, one accepted transfer at a time.

    take() returns what the intake does with the transfer: whether and
    where in the burst the sample is written, whether it starts or
    completes a burst, and how many bursts or runs it drops (0 to 2).
    """

    def __init__(self):
        self.in_burst = False
        self.count = 0
        self.absorbing = False
        self.carrier = 0
        self.timeslot = 0

    def take(self, first, last, carrier=0, timeslot=0):
        result = dict(write=False, k=None, start=False, complete=False, dropped=0,
                      release=False, carrier=None, timeslot=None)

        if first:
            if self.in_burst:
                result["dropped"] += 1
            else:
                result["start"] = True
            self.carrier = carrier
            self.timeslot = timeslot
            self.absorbing = False
            if last:
                result["dropped"] += 1
                result["release"] = True
                self.in_burst = False
                return result
            self.in_burst = True
            self.count = 1
            result["write"] = True
            result["k"] = 0
            return result

        if not self.in_burst:
            if not self.absorbing:
                result["dropped"] = 1
                self.absorbing = True
            return result

        k = self.count
        if k == SAMPLES_PER_BURST - 1:
            self.in_burst = False
            if last:
                result["write"] = True
                result["k"] = k
                result["complete"] = True
                result["carrier"] = self.carrier
                result["timeslot"] = self.timeslot
                return result
            result["dropped"] = 1
            result["release"] = True
            self.absorbing = True
            return result

        if last:
            self.in_burst = False
            result["dropped"] = 1
            result["release"] = True
            return result

        self.count = k + 1
        result["write"] = True
        result["k"] = k
        return result
