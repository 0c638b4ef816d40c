"""Decoder unit bench cases from the RS model."""

import argparse
import random
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from ifl_model.gf import mul, power  # noqa: E402
from ifl_model.rs import K, N, PARITY, decode, encode, syndromes  # noqa: E402

# Record layout, one case every 512 bytes of the bench's memory
RECORD = 512
EXPECTED_OFFSET = 256
STATUS_OFFSET = 496
MARKER = 0xA5
MAX_CASES = 1024
WORDS_PER_FRAME = 8

# Kind codes, in the bench's order
CORRECTABLE = 0
INVERTED = 1
LONE_SYNDROME = 2
SYNDROME_VECTOR = 3
LANE = 4
RANDOM_ERRORS = 5
ERRORS_AND_SYNDROME = 6
KIND_NAMES = ["correctable", "inverted", "lone syndrome", "syndrome vector", "lane inverted", "random errors",
              "errors and lone syndrome"]


def random_codeword(rng):
    return encode([rng.randrange(256) for _ in range(K)])


def lone_syndrome_error(j, constant):
    """Error word whose syndrome S_j is the constant and every other syndrome is zero."""
    return [mul(constant, power(-j * (N - 1 - d))) for d in range(N)]


def syndrome_vector_error(vector):
    error = [0] * N
    for j, value in enumerate(vector):
        if value:
            for d, byte in enumerate(lone_syndrome_error(j, value)):
                error[d] ^= byte
    return error


def lane_masks(lane):
    """Byte masks of line bytes 3w, 3w + 1 and 3w + 2 when pin li_data[lane] is inverted."""
    word_mask = (1 << lane) | (1 << (12 + lane))
    return [(word_mask >> (8 * k)) & 0xFF for k in range(3)]


def lane_error(lane, slot):
    """Codeword slot's error: its byte b is line byte 8b + slot of the frame, and a frame starts at a word."""
    masks = lane_masks(lane)
    return [masks[(WORDS_PER_FRAME * b + slot) % 3] for b in range(N)]


def apply(codeword, error):
    return [c ^ e for c, e in zip(codeword, error)]


def make_case(received, kind, parameter, text):
    result = decode(received)
    return {
        "received": list(received),
        "expected": result.data,
        "uncorrectable": result.uncorrectable,
        "errors": result.errors,
        "kind": kind,
        "parameter": parameter,
        "text": text,
    }


def correctable_case(rng, count):
    codeword = random_codeword(rng)
    received = list(codeword)
    for position in rng.sample(range(N), count):
        received[position] ^= rng.randrange(1, 256)
    case = make_case(received, CORRECTABLE, count, f"{count} random byte errors")
    if case["uncorrectable"] or case["expected"] != codeword[:K] or case["errors"] != count:
        raise SystemExit(f"rsdec cases: the model did not correct {count} errors")
    return case


def build_cases(seed):
    rng = random.Random(seed)
    pool = []

    # All-zero codeword and a random one, every byte inverted
    first = make_case([0xFF] * N, INVERTED, 0, "all-zero codeword, every byte 0xFF")
    pool.append(make_case(apply(random_codeword(rng), [0xFF] * N), INVERTED, 1, "random codeword, every byte inverted"))

    # One syndrome alone
    for j in range(PARITY):
        for constant in (1, rng.randrange(2, 256), rng.randrange(2, 256)):
            error = lone_syndrome_error(j, constant)
            expected = [0] * PARITY
            expected[j] = constant
            if syndromes(error) != expected:
                raise SystemExit(f"rsdec cases: lone syndrome S_{j} built wrong")
            codeword = random_codeword(rng) if constant != 1 else [0] * N
            pool.append(make_case(apply(codeword, error), LONE_SYNDROME, j, f"S_{j} alone = {constant:02X}"))

    # Random syndrome vectors with 2 to 16 non-zero entries
    for count in range(2, PARITY + 1):
        for _ in range(20):
            vector = [0] * PARITY
            for j in rng.sample(range(PARITY), count):
                vector[j] = rng.randrange(1, 256)
            received = apply(random_codeword(rng), syndrome_vector_error(vector))
            text = "syndromes " + " ".join(f"{value:02X}" for value in vector)
            pool.append(make_case(received, SYNDROME_VECTOR, count, text))

    # Random byte errors past the code's limit
    for count in range(9, 17):
        for _ in range(2):
            codeword = random_codeword(rng)
            received = list(codeword)
            for position in rng.sample(range(N), count):
                received[position] ^= rng.randrange(1, 256)
            pool.append(make_case(received, RANDOM_ERRORS, count, f"{count} random byte errors"))

    # Up to 8 byte errors on top of a lone syndrome
    for count in range(1, 9):
        for _ in range(6):
            j = rng.randrange(PARITY)
            constant = rng.randrange(1, 256)
            received = apply(random_codeword(rng), lone_syndrome_error(j, constant))
            for position in rng.sample(range(N), count):
                received[position] ^= rng.randrange(1, 256)
            text = f"{count} random byte errors and S_{j} = {constant:02X}"
            pool.append(make_case(received, ERRORS_AND_SYNDROME, count, text))

    # Correctable words between them
    for index in range(126):
        pool.append(correctable_case(rng, index % 9))

    rng.shuffle(pool)
    pool.insert(0, first)
    while len(pool) % WORDS_PER_FRAME:
        pool.append(correctable_case(rng, rng.randrange(9)))
    frames = [pool[i:i + WORDS_PER_FRAME] for i in range(0, len(pool), WORDS_PER_FRAME)]

    # Whole frames with one line lane inverted, each codeword in its slot
    for lane in range(12):
        frame = []
        for slot in range(WORDS_PER_FRAME):
            received = apply(random_codeword(rng), lane_error(lane, slot))
            frame.append(make_case(received, LANE, lane, f"li_data[{lane}] inverted, slot {slot}"))
        frames.insert(1 + rng.randrange(len(frames)), frame)

    cases = [case for frame in frames for case in frame]
    for index, case in enumerate(cases):
        case["sof"] = index % WORDS_PER_FRAME == 0
    return cases


def write_memory(cases, path):
    lines = []
    for index, case in enumerate(cases):
        base = index * RECORD
        status = "uncorrectable" if case["uncorrectable"] else f"{case['errors']} corrected"
        lines.append(f"// case {index}: {KIND_NAMES[case['kind']]}, {case['text']}; model: {status}")
        for offset, values in ((0, case["received"]), (EXPECTED_OFFSET, case["expected"])):
            for start in range(0, len(values), 16):
                row = " ".join(f"{value:02X}" for value in values[start:start + 16])
                lines.append(f"@{base + offset + start:X} {row}")
        flags = int(case["uncorrectable"]) | (int(case["sof"]) << 1)
        status_bytes = [MARKER, flags, case["errors"], case["kind"], case["parameter"]]
        lines.append(f"@{base + STATUS_OFFSET:X} " + " ".join(f"{value:02X}" for value in status_bytes))
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("memory", type=Path, help="case file for $readmemh")
    parser.add_argument("--seed", type=int, default=2039)
    arguments = parser.parse_args()

    cases = build_cases(arguments.seed)
    if len(cases) > MAX_CASES:
        raise SystemExit(f"rsdec cases: {len(cases)} cases, the bench holds {MAX_CASES}")
    write_memory(cases, arguments.memory)

    # Summarize the model's answers by kind
    print(f"rsdec cases: {len(cases)} words, seed {arguments.seed}, into {arguments.memory}")
    for kind, name in enumerate(KIND_NAMES):
        answers = Counter("uncorrectable" if case["uncorrectable"] else f"{case['errors']} corrected"
                          for case in cases if case["kind"] == kind)
        summary = ", ".join(f"{count} {answer}" for answer, count in sorted(answers.items()))
        print(f"rsdec cases: {name}: {summary}")


if __name__ == "__main__":
    main()
