"""GF(2^8) arithmetic."""

FIELD_POLY = 0x11D
ORDER = 255

# Build the exponent and logarithm tables of alpha = 0x02
ALPHA_EXP = [0] * (2 * ORDER)
ALPHA_LOG = [0] * 256
_value = 1
for _exponent in range(ORDER):
    ALPHA_EXP[_exponent] = _value
    ALPHA_LOG[_value] = _exponent
    _value <<= 1
    if _value & 0x100:
        _value ^= FIELD_POLY
for _exponent in range(ORDER, 2 * ORDER):
    ALPHA_EXP[_exponent] = ALPHA_EXP[_exponent - ORDER]


def add(a, b):
    return a ^ b


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return ALPHA_EXP[ALPHA_LOG[a] + ALPHA_LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return ALPHA_EXP[(ALPHA_LOG[a] - ALPHA_LOG[b]) % ORDER]


def inverse(a):
    return div(1, a)


def power(exponent):
    """Return alpha to the given exponent."""
    return ALPHA_EXP[exponent % ORDER]


def poly_eval(coefficients, x):
    """Evaluate a polynomial given highest degree first."""
    result = 0
    for coefficient in coefficients:
        result = mul(result, x) ^ coefficient
    return result
