"""GF(2^8) tests."""

from ifl_model.gf import ALPHA_EXP, ALPHA_LOG, mul, div, inverse, power


def test_field_polynomial():
    assert power(8) == 0x1D
    assert power(255) == 1
    assert len(set(ALPHA_EXP[:255])) == 255


def test_log_table():
    for value in range(1, 256):
        assert ALPHA_EXP[ALPHA_LOG[value]] == value


def test_inverse_and_division():
    for a in range(1, 256):
        assert mul(a, inverse(a)) == 1
        for b in (1, 2, 0x1D, 0x80, 0xFF):
            assert mul(div(a, b), b) == a


def test_multiply_matches_shift_and_add():
    def slow(a, b):
        product = 0
        while b:
            if b & 1:
                product ^= a
            b >>= 1
            a <<= 1
            if a & 0x100:
                a ^= 0x11D
        return product

    for a in range(0, 256, 7):
        for b in range(256):
            assert mul(a, b) == slow(a, b)
