"""Register ring frames: building, decoding and the register map."""

FRAME_BYTES = 8
MAX_HOP = 63
FIFO_ENTRIES = 4
MAX_OUTSTANDING_READS = 4

# commands, header bits [7:6]
WRITE = 0
READ = 1
COLLECT = 2
NONE = 3

# marks, byte 7
UNMARKED = 0x00
TAKEN = 0x01
REFUSED = 0x02
REPLY = 0x03

MARK_NAMES = {UNMARKED: "unmarked", TAKEN: "taken", REFUSED: "refused", REPLY: "reply"}

# registers
CONTROL = 0x0000
STATUS = 0x0001
ACCEPTED = 0x0002
DROPPED = 0x0003
DELIVERED = 0x0004
TABLE_BASE = 0x1000
TABLE_WORDS = 512

REGISTERS = (CONTROL, STATUS, ACCEPTED, DROPPED, DELIVERED)


def frame(command, address=0, data=0, hop=0, mark=UNMARKED):
    if not 0 <= command <= 3:
        raise ValueError(f"command {command} out of range")
    if not 0 <= hop <= MAX_HOP:
        raise ValueError(f"hop count {hop} out of range")
    if not 0 <= address <= 0xFFFF:
        raise ValueError(f"address {address:#x} out of range")
    data &= 0xFFFFFFFF
    return [
        (command << 6) | hop,
        (address >> 8) & 0xFF,
        address & 0xFF,
        (data >> 24) & 0xFF,
        (data >> 16) & 0xFF,
        (data >> 8) & 0xFF,
        data & 0xFF,
        mark,
    ]


def write_frame(address, data, hop=0):
    return frame(WRITE, address, data, hop)


def read_frame(address, hop=0):
    return frame(READ, address, 0, hop)


def collect_frame(hop=0):
    return frame(COLLECT, 0, 0, hop)


def table_write_frame(index, word, hop=0):
    if not 0 <= index < TABLE_WORDS:
        raise ValueError(f"table index {index} out of range")
    return write_frame(TABLE_BASE + index, word, hop)


def decode(run):
    """Fields of an eight-byte frame as it arrives at the master."""
    if len(run) != FRAME_BYTES:
        raise ValueError(f"a frame has {FRAME_BYTES} bytes, not {len(run)}")
    return {
        "command": run[0] >> 6,
        "hop": run[0] & 0x3F,
        "address": (run[1] << 8) | run[2],
        "data": (run[3] << 24) | (run[4] << 16) | (run[5] << 8) | run[6],
        "mark": run[7],
    }


def forwarded(run):
    """A run as it leaves a node that does not act on it.

    The first byte of every run has its hop count decremented modulo 64,
    and every other byte passes unchanged.
    """
    if not run:
        return []
    header = (run[0] & 0xC0) | ((run[0] - 1) & 0x3F)
    return [header] + list(run[1:])


def is_reply(run, address):
    fields = decode(run)
    return fields["mark"] == REPLY and fields["address"] == address


def status_word(enable, busy, branch_metric_units):
    return (branch_metric_units & 0xF) << 4 | (busy & 1) << 1 | (enable & 1)


def table_load_frames(image, hop=0):
    """Write frames that load a whole table image and then set enable."""
    if len(image) != TABLE_WORDS:
        raise ValueError(f"a table image has {TABLE_WORDS} words, not {len(image)}")
    frames = [table_write_frame(index, word, hop) for index, word in enumerate(image)]
    frames.append(write_frame(CONTROL, 1, hop))
    return frames
