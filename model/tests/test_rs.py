"""RS(255,239) encoder and decoder tests."""

import random

import pytest

from ifl_model.gf import mul, poly_eval, power
from ifl_model.rs import GENERATOR, K, N, decode, encode, syndromes


def long_division_parity(data):
    dividend = list(data) + [0] * 16
    for index in range(K):
        factor = dividend[index]
        if factor:
            for offset, coefficient in enumerate(GENERATOR):
                dividend[index + offset] ^= mul(factor, coefficient)
    return dividend[K:]


def corrupt(codeword, count, rng):
    received = list(codeword)
    positions = rng.sample(range(N), count)
    for position in positions:
        received[position] ^= rng.randrange(1, 256)
    return received, sorted(positions)


def test_generator_coefficients():
    expected = "01 3B 0D 68 BD 44 D1 1E 08 A3 41 29 E5 62 32 24 3B"
    assert " ".join(f"{c:02X}" for c in GENERATOR) == expected
    for root in range(16):
        assert poly_eval(GENERATOR, power(root)) == 0


def test_encoder_matches_long_division():
    rng = random.Random(11)
    for _ in range(20):
        data = [rng.randrange(256) for _ in range(K)]
        codeword = encode(data)
        assert codeword[:K] == data
        assert codeword[K:] == long_division_parity(data)
        assert not any(syndromes(codeword))


def test_single_byte_codeword():
    data = [0] * K
    data[K - 1] = 1
    assert encode(data)[K:] == GENERATOR[1:]


@pytest.mark.parametrize("count", range(0, 9))
def test_corrects_up_to_eight(count):
    rng = random.Random(100 + count)
    for _ in range(25):
        codeword = encode([rng.randrange(256) for _ in range(K)])
        received, positions = corrupt(codeword, count, rng)
        result = decode(received)
        assert not result.uncorrectable
        assert result.codeword == codeword
        assert result.errors == count
        assert sorted(result.positions) == positions


def test_corrects_errors_at_both_ends():
    codeword = encode(list(range(K)))
    received = list(codeword)
    for position in (0, 1, 2, 3, 251, 252, 253, 254):
        received[position] ^= 0xA5
    assert decode(received).codeword == codeword


@pytest.mark.parametrize("count", range(9, 13))
def test_flags_nine_or_more(count):
    rng = random.Random(200 + count)
    flagged = 0
    trials = 40
    for _ in range(trials):
        codeword = encode([rng.randrange(256) for _ in range(K)])
        received, _ = corrupt(codeword, count, rng)
        result = decode(received)
        assert result.codeword != codeword
        if result.uncorrectable:
            flagged += 1
            assert result.codeword == received
            assert result.errors == 0
    assert flagged == trials


def test_rejects_wrong_length():
    with pytest.raises(ValueError):
        encode([0] * 238)
    with pytest.raises(ValueError):
        decode([0] * 254)
