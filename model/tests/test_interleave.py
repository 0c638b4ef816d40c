"""Interleaver and line word tests."""

import random

from ifl_model.interleave import FRAME_BYTES, ddr_halves, deinterleave, interleave, pack_words, unpack_words


def test_line_order():
    codewords = [[(c << 8 | i) for i in range(255)] for c in range(8)]
    line = interleave(codewords)
    assert len(line) == FRAME_BYTES
    for n in (0, 1, 7, 8, 15, 2039):
        assert line[n] == (n % 8) << 8 | n // 8


def test_round_trip():
    rng = random.Random(3)
    codewords = [[rng.randrange(256) for _ in range(255)] for _ in range(8)]
    assert deinterleave(interleave(codewords)) == codewords


def test_burst_spreads_over_codewords():
    line = list(range(FRAME_BYTES))
    burst = set(line[1000:1064])
    for codeword in deinterleave(line):
        assert len(burst.intersection(codeword)) == 8


def test_word_packing():
    words = pack_words([0x11, 0x22, 0x33, 0x44, 0x55, 0x66])
    assert words == [0x332211, 0x665544]
    assert unpack_words(words) == [0x11, 0x22, 0x33, 0x44, 0x55, 0x66]
    assert ddr_halves(0x332211) == (0x211, 0x332)
