"""Soft-bit words of the output stream and their place in the soft-bit memories."""

from model.burst import SOFT_BITS_PER_HALF

SOFT_BITS = 2 * SOFT_BITS_PER_HALF
SOFT_WORDS = 44
SOFT_SLOTS = 11
SOFT_LIMIT = 127


def soft_byte(value):
    if not -SOFT_LIMIT <= value <= SOFT_LIMIT:
        raise ValueError("soft value %d outside -127..127" % value)
    return value & 0xFF


def check_length(soft):
    if len(soft) != SOFT_BITS:
        raise ValueError("a burst has %d soft bits, got %d" % (SOFT_BITS, len(soft)))


def soft_words(soft):
    """The 44 words of soft_data for one burst, soft bit b at byte b mod 8 of word b / 8."""
    check_length(soft)
    words = [0] * SOFT_WORDS
    for b, value in enumerate(soft):
        words[b // 8] |= soft_byte(value) << (8 * (b % 8))
    return words


def soft_memory_bytes(soft):
    """(memory, word, lane, byte) of every soft bit, memory 0 for u_soft0 and 1 for u_soft1.

    The word is the offset within the burst's soft slot, and the lane is the
    byte of the 32-bit memory word.
    """
    check_length(soft)
    return [((b // 4) % 2, b // 8, b % 4, soft_byte(value)) for b, value in enumerate(soft)]


def soft_memory_writes(soft, slot):
    """(memory, address, data, mask) of every single-byte write of the trellis into soft slot 0 to 10."""
    if not 0 <= slot < SOFT_SLOTS:
        raise ValueError("soft slot %d outside 0..10" % slot)
    writes = []
    for memory, word, lane, byte in soft_memory_bytes(soft):
        writes.append((memory, SOFT_WORDS * slot + word, byte << (8 * lane), 0xFF << (8 * lane)))
    return writes


def soft_memory_image(soft):
    """The 44 words of a soft slot in u_soft0 and in u_soft1; bytes never written are zero."""
    image = ([0] * SOFT_WORDS, [0] * SOFT_WORDS)
    for memory, word, lane, byte in soft_memory_bytes(soft):
        image[memory][word] |= byte << (8 * lane)
    return image
