"""Word aligner and frame sync tests."""

import random

import pytest

from ifl_model.frame import frame_line_bytes
from ifl_model.interleave import pack_words
from ifl_model.sync import HUNT, LOCKED, SLIP_BYTES, FrameSync, Receiver, WordAligner, deserialize

TELEMETRY = list(range(16))


def make_frames(count, seed=0):
    rng = random.Random(seed)
    return [frame_line_bytes([rng.randrange(1 << 24) for _ in range(544)], TELEMETRY) for _ in range(count)]


def feed(sync, line_bytes, first_word_start=0):
    for index, byte in enumerate(line_bytes):
        sync.push(byte, (index - first_word_start) % 3 == 0)


def event_names(sync):
    return [name for _, name in sync.events]


def test_locks_after_two_frames():
    frames = make_frames(4)
    sync = FrameSync()
    feed(sync, frames[0])
    assert sync.state != LOCKED
    feed(sync, frames[1][:8])
    assert sync.state == LOCKED
    feed(sync, frames[1][8:] + frames[2] + frames[3])
    assert sync.frames == [frames[2], frames[3]]
    assert event_names(sync) == ["match", "lock_gained"]


def test_hunt_starts_mid_stream():
    frames = make_frames(4, seed=1)
    stream = sum(frames, [])[999:]
    sync = FrameSync()
    feed(sync, stream, first_word_start=0)
    assert sync.locked
    assert sync.frames == [frames[3]]


def test_locked_tolerates_two_wrong_bytes():
    frames = make_frames(6, seed=2)
    frames[3][1] ^= 0xFF
    frames[3][6] ^= 0x01
    frames[4][0] ^= 0x10
    sync = FrameSync()
    feed(sync, sum(frames, []))
    assert sync.locked
    assert sync.sync_errors == 2
    assert len(sync.frames) == 4


def test_three_wrong_bytes_miss_and_four_misses_lose_lock():
    frames = make_frames(9, seed=3)
    for index in (3, 4, 5):
        for position in (0, 3, 7):
            frames[index][position] ^= 0x80
    sync = FrameSync()
    feed(sync, sum(frames[:6], []))
    assert sync.locked
    frames[6][2] ^= 0x01
    frames[6][4] ^= 0x01
    frames[6][5] ^= 0x01
    feed(sync, frames[6])
    assert sync.state == HUNT
    assert event_names(sync)[-5:] == ["miss", "miss", "miss", "miss", "lock_lost"]
    feed(sync, frames[7] + frames[8][:8])
    assert sync.locked


def test_hit_clears_miss_count():
    frames = make_frames(12, seed=4)
    for index in (3, 4, 5, 7, 8, 9):
        frames[index][0:3] = [0, 0, 0]
    sync = FrameSync()
    feed(sync, sum(frames, []))
    assert sync.locked
    assert "lock_lost" not in event_names(sync)


def test_check_is_exact():
    frames = make_frames(4, seed=5)
    frames[1][5] ^= 0x04
    sync = FrameSync()
    feed(sync, sum(frames, []))
    assert event_names(sync) == ["match", "check_failed", "match", "lock_gained"]
    assert sync.frames == []


@pytest.mark.parametrize("byte_offset", [1, 2])
def test_byte_offset_not_accepted(byte_offset):
    frames = make_frames(5, seed=6)
    sync = FrameSync()
    feed(sync, sum(frames, []), first_word_start=byte_offset)
    assert "match" not in event_names(sync)
    assert not sync.locked


def test_slip_after_two_frames_without_match():
    sync = FrameSync()
    slips = [index for index in range(3 * SLIP_BYTES) if sync.push(0x00, index % 3 == 0)]
    assert slips == [SLIP_BYTES - 1, 2 * SLIP_BYTES - 1, 3 * SLIP_BYTES - 1]


def test_aligner_offsets():
    aligner = WordAligner(8)
    aligner.push(0xCCBBAA)
    assert aligner.push(0xFFEEDD) == 0xDDCCBB
    aligner.slip()
    assert aligner.offset == 9
    aligner.offset = 23
    aligner.slip()
    assert aligner.offset == 0


def test_deserialize_then_align_restores_words():
    words = [0x123456, 0xABCDEF, 0x0F0F0F, 0x777777]
    for phase in range(24):
        aligner = WordAligner((24 - phase) % 24)
        aligned = [aligner.push(word) for word in deserialize(words, phase)]
        if phase == 0:
            assert aligned == words
        else:
            assert aligned[1:] == words[1:len(aligned)]


@pytest.mark.parametrize("phase", [0, 1, 8, 13, 16, 23])
def test_receiver_finds_any_bit_phase(phase):
    frames = make_frames(3 + 2 * 24 + 4, seed=7)
    words = pack_words(sum(frames, []))
    receiver = Receiver()
    receiver.push_words(deserialize(words, phase))
    assert receiver.sync.locked
    assert receiver.aligner.offset == (24 - phase) % 24
    assert receiver.sync.frames[-1] in frames


def test_receiver_relocks_after_cut():
    frames = make_frames(12, seed=8)
    words = pack_words(sum(frames, []))
    receiver = Receiver()
    receiver.push_words(words[:680 * 4])
    assert receiver.sync.locked
    receiver.push_words([0] * (680 * 4 + 10))
    assert not receiver.sync.locked
    assert "lock_lost" in event_names(receiver.sync)
    receiver.push_words(words[680 * 8:])
    assert receiver.sync.locked
    assert receiver.sync.frames[-2:] == frames[10:]


@pytest.mark.parametrize("byte_offset, bit_offset", [(1, 8), (2, 16)])
def test_receiver_realigns_byte_offset(byte_offset, bit_offset):
    frames = make_frames(2 * 24 + 6, seed=9)
    line = [0] * byte_offset + sum(frames, [])
    receiver = Receiver()
    receiver.push_words(pack_words(line[:len(line) // 3 * 3]))
    assert receiver.sync.locked
    assert receiver.aligner.offset == bit_offset
