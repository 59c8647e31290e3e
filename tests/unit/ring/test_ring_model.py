import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))

from model import ring  # noqa: E402


def test_write_frame_layout():
    assert ring.write_frame(0x1234, 0xDEADBEEF, hop=5) == [0x05, 0x12, 0x34, 0xDE, 0xAD, 0xBE, 0xEF, 0x00]


def test_collect_and_read_headers():
    assert ring.read_frame(0x0001)[0] == 0x40
    assert ring.collect_frame(hop=63)[0] == 0xBF


@pytest.mark.parametrize("command", [ring.WRITE, ring.READ, ring.COLLECT, ring.NONE])
def test_decode_inverts_frame(command):
    fields = ring.decode(ring.frame(command, 0x11FF, 0x80000001, hop=17, mark=ring.REFUSED))
    assert fields == {"command": command, "hop": 17, "address": 0x11FF, "data": 0x80000001, "mark": ring.REFUSED}


def test_forwarded_decrements_only_the_first_byte():
    run = ring.write_frame(0x0102, 0x01010101, hop=1)
    assert ring.forwarded(run) == [0x00] + run[1:]
    assert ring.forwarded(ring.forwarded(run)) == [0x3F] + run[1:]
    assert ring.forwarded([0x42, 0x05, 0x07]) == [0x41, 0x05, 0x07]


@pytest.mark.parametrize("arguments", [(4, 0, 0, 0), (0, 0x10000, 0, 0), (0, 0, 0, 64)])
def test_frame_rejects_fields_out_of_range(arguments):
    with pytest.raises(ValueError):
        ring.frame(*arguments)


def test_decode_rejects_short_run():
    with pytest.raises(ValueError):
        ring.decode([0] * 7)


def test_table_load_ends_with_enable():
    image = list(range(ring.TABLE_WORDS))
    frames = ring.table_load_frames(image, hop=2)
    assert len(frames) == ring.TABLE_WORDS + 1
    assert ring.decode(frames[511])["address"] == 0x11FF
    assert ring.decode(frames[511])["data"] == 511
    assert ring.decode(frames[-1]) == {"command": ring.WRITE, "hop": 2, "address": ring.CONTROL, "data": 1, "mark": 0}


def test_status_word():
    assert ring.status_word(1, 1, 8) == 0x83
    assert ring.status_word(0, 0, 4) == 0x40


def test_is_reply():
    run = ring.frame(ring.COLLECT, 0x1003, 7, mark=ring.REPLY)
    assert ring.is_reply(run, 0x1003)
    assert not ring.is_reply(run, 0x1004)
