"""Frame layout, justification and destuffing tests."""

import itertools
import random

import pytest

from ifl_model.frame import (
    JUSTIFICATION_CODES, SLOTS, SYNC_WORD, deframe, fill_byte, frame_codewords, frame_data, frame_line_bytes,
    justification_for_fill, overhead_role, slot_position, vote_justification,
)
from ifl_model.interleave import deinterleave
from ifl_model.rs import K

TELEMETRY = [0xC0 + index for index in range(16)]


def random_samples(count, seed):
    rng = random.Random(seed)
    return [rng.randrange(1 << 24) for _ in range(count)]


def test_sync_word_and_codes():
    assert SYNC_WORD == [0xB5, 0x2C, 0x6E, 0x91, 0x3A, 0xD7, 0x48, 0xE3]
    assert JUSTIFICATION_CODES == {543: 0x00, 544: 0x0F, 545: 0xF0}


def test_every_data_byte_has_one_role():
    owners = {}
    for slot in range(SLOTS):
        codeword, first = slot_position(slot)
        for position in range(first, first + 3):
            assert (codeword, position) not in owners
            owners[(codeword, position)] = "sample"
    roles = {"sync": 0, "justification": 0, "telemetry": 0, "fill": 0}
    for codeword in range(8):
        for position in range(K):
            if (codeword, position) not in owners:
                roles[overhead_role(codeword, position)] += 1
    assert roles == {"sync": 8, "justification": 3, "telemetry": 16, "fill": 250}
    assert len(owners) == 3 * SLOTS


def test_slot_positions():
    assert slot_position(0) == (0, 35)
    assert slot_position(67) == (0, 236)
    assert slot_position(68) == (1, 35)
    assert slot_position(475) == (6, 236)
    assert slot_position(476) == (7, 32)
    assert slot_position(543) == (7, 233)
    assert slot_position(544) == (7, 236)
    with pytest.raises(ValueError):
        slot_position(545)


def test_overhead_bytes():
    data = frame_data(random_samples(544, 1), TELEMETRY)
    for codeword in range(8):
        assert data[codeword][0] == SYNC_WORD[codeword]
        assert data[codeword][2:4] == TELEMETRY[2 * codeword:2 * codeword + 2]
    assert [data[c][1] for c in range(3)] == [0x0F] * 3
    assert data[3][1] == fill_byte(1) == 0x54
    assert data[0][34] == 0x77
    assert data[7][31] == 0x55 ^ 31


@pytest.mark.parametrize("count", [543, 544, 545])
def test_line_bytes_and_unused_slots(count):
    samples = random_samples(count, count)
    line = frame_line_bytes(samples, TELEMETRY)
    assert len(line) == 2040
    assert line[:8] == SYNC_WORD
    assert line[8:11] == [JUSTIFICATION_CODES[count]] * 3
    assert line[11:16] == [0x54] * 5
    data = [codeword[:K] for codeword in deinterleave(line)]
    for slot in range(count, SLOTS):
        codeword, position = slot_position(slot)
        assert data[codeword][position:position + 3] == [0, 0, 0]
    first = samples[0]
    assert data[0][35:38] == [first & 0xFF, (first >> 8) & 0xFF, first >> 16]


@pytest.mark.parametrize("count", [543, 544, 545])
def test_round_trip(count):
    samples = random_samples(count, 7 * count)
    result = deframe(frame_line_bytes(samples, TELEMETRY))
    assert result.samples == samples
    assert result.count == count
    assert result.telemetry == TELEMETRY
    assert not result.justification_error
    assert result.corrected == 0 and result.uncorrectable == 0


def test_round_trip_with_errors():
    samples = random_samples(545, 9)
    line = frame_line_bytes(samples, TELEMETRY)
    for position in range(1000, 1064):
        line[position] ^= 0xFF
    result = deframe(line)
    assert result.samples == samples
    assert result.corrected == 64


def test_uncorrectable_codeword_passes_data():
    samples = random_samples(544, 4)
    line = frame_line_bytes(samples, TELEMETRY)
    for index in range(40, 50):
        line[8 * index + 2] ^= 0x01
    result = deframe(line)
    assert result.uncorrectable == 1
    assert result.codeword_errors[2] is None
    damaged = {slot for slot in range(68 * 2, 68 * 3)}
    for slot, sample in enumerate(result.samples):
        if slot not in damaged:
            assert sample == samples[slot]


def test_justification_decision():
    assert justification_for_fill(0) == 543
    assert justification_for_fill(95) == 543
    assert justification_for_fill(96) == 544
    assert justification_for_fill(159) == 544
    assert justification_for_fill(160) == 545
    assert justification_for_fill(256) == 545


def test_vote_survives_one_bad_copy():
    for count, code in JUSTIFICATION_CODES.items():
        for bad in range(256):
            for copy in range(3):
                copies = [code] * 3
                copies[copy] = bad
                assert vote_justification(copies) == (count, False)


def test_vote_errors():
    assert vote_justification([0x00, 0x0F, 0xF0]) == (543, False)
    assert vote_justification([0x03, 0x03, 0x03]) == (544, True)
    assert vote_justification([0x33, 0x33, 0x00]) == (544, True)
    assert vote_justification([0x01, 0x02, 0x03]) == (544, True)
    assert vote_justification([0x01, 0x02, 0x00]) == (543, False)
    assert vote_justification([0xF0, 0x1F, 0xE0]) == (545, False)


def test_vote_never_picks_an_unvoted_code_silently():
    for copies in itertools.product([0x00, 0x0F, 0xF0, 0x03, 0x3C], repeat=3):
        count, error = vote_justification(list(copies))
        assert count in JUSTIFICATION_CODES
        if error:
            assert count == 544


def test_frame_rejects_bad_input():
    with pytest.raises(ValueError):
        frame_codewords(random_samples(542, 1), TELEMETRY)
    with pytest.raises(ValueError):
        frame_codewords(random_samples(544, 1), TELEMETRY[:15])
    with pytest.raises(ValueError):
        frame_codewords([1 << 24] * 544, TELEMETRY)
