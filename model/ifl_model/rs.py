"""RS(255,239) encoder and decoder."""

from dataclasses import dataclass, field

from ifl_model.gf import mul, div, power, poly_eval

N = 255
K = 239
PARITY = N - K
T = PARITY // 2


def _generator():
    coefficients = [1]
    for root_exponent in range(PARITY):
        root = power(root_exponent)
        product = coefficients + [0]
        for index, coefficient in enumerate(coefficients):
            product[index + 1] ^= mul(coefficient, root)
        coefficients = product
    return coefficients


# Generator coefficients, x^16 first
GENERATOR = _generator()


def encode(data):
    """Return the 255-byte codeword; byte 0 is the coefficient of x^254."""
    if len(data) != K:
        raise ValueError(f"a codeword takes {K} data bytes, got {len(data)}")
    remainder = [0] * PARITY
    for byte in data:
        feedback = byte ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for index in range(PARITY):
                remainder[index] ^= mul(feedback, GENERATOR[index + 1])
    return list(data) + remainder


def syndromes(codeword):
    return [poly_eval(codeword, power(j)) for j in range(PARITY)]


@dataclass
class DecodeResult:
    codeword: list
    errors: int
    uncorrectable: bool
    positions: list = field(default_factory=list)

    @property
    def data(self):
        return self.codeword[:K]


def _berlekamp_massey(syndrome):
    locator = [1]
    previous = [1]
    degree = 0
    shift = 1
    previous_discrepancy = 1
    for step in range(PARITY):
        discrepancy = syndrome[step]
        for index in range(1, degree + 1):
            if index < len(locator):
                discrepancy ^= mul(locator[index], syndrome[step - index])
        if discrepancy == 0:
            shift += 1
            continue
        scale = div(discrepancy, previous_discrepancy)
        updated = locator + [0] * max(0, len(previous) + shift - len(locator))
        for index, coefficient in enumerate(previous):
            updated[index + shift] ^= mul(scale, coefficient)
        if 2 * degree <= step:
            previous = locator
            degree = step + 1 - degree
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = updated
    return locator, degree


def _poly_eval_low(coefficients, x):
    """Evaluate a polynomial given lowest degree first."""
    result = 0
    for coefficient in reversed(coefficients):
        result = mul(result, x) ^ coefficient
    return result


def decode(received):
    """Correct up to 8 byte errors; flag more and return the input unchanged."""
    if len(received) != N:
        raise ValueError(f"a codeword has {N} bytes, got {len(received)}")
    received = list(received)
    syndrome = syndromes(received)
    if not any(syndrome):
        return DecodeResult(received, 0, False)

    locator, degree = _berlekamp_massey(syndrome)
    uncorrectable = DecodeResult(received, 0, True)
    if degree > T:
        return uncorrectable

    # Evaluator: syndrome times locator, mod x^16
    evaluator = [0] * PARITY
    for i, s_value in enumerate(syndrome):
        for j, l_value in enumerate(locator):
            if i + j < PARITY:
                evaluator[i + j] ^= mul(s_value, l_value)

    # Formal derivative keeps the odd terms
    derivative = [locator[i] if i % 2 == 1 else 0 for i in range(1, len(locator))]

    # Chien search over every byte position, then Forney
    corrected = list(received)
    positions = []
    for position in range(N):
        location = power(N - 1 - position)
        location_inverse = power(-(N - 1 - position))
        if _poly_eval_low(locator, location_inverse) != 0:
            continue
        denominator = _poly_eval_low(derivative, location_inverse)
        if denominator == 0:
            return uncorrectable
        magnitude = mul(location, div(_poly_eval_low(evaluator, location_inverse), denominator))
        corrected[position] ^= magnitude
        positions.append(position)

    # A locator whose roots are not all inside the codeword means too many errors
    if len(positions) != degree or any(syndromes(corrected)):
        return uncorrectable
    return DecodeResult(corrected, degree, False, positions)
