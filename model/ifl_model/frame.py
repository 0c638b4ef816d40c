"""Frame layout, justification and destuffing."""

from dataclasses import dataclass, field

from ifl_model.rs import K, encode, decode
from ifl_model.interleave import DEPTH, FRAME_BYTES, interleave, deinterleave

CODEWORDS = DEPTH
WORDS_PER_FRAME = FRAME_BYTES // 3
SYNC_WORD = [0xB5, 0x2C, 0x6E, 0x91, 0x3A, 0xD7, 0x48, 0xE3]
SLOTS = 545
NOMINAL = 544
JUSTIFICATION_CODES = {543: 0x00, 544: 0x0F, 545: 0xF0}
JUSTIFICATION_COPIES = 3
TELEMETRY_BYTES = 16
SLOTS_PER_CODEWORD = 68
FIRST_SAMPLE_BYTE = 35
LAST_CODEWORD_FIRST_SAMPLE_BYTE = 32
FILL_HIGH = 160
FILL_LOW = 96


def fill_byte(position):
    return 0x55 ^ position


def slot_position(slot):
    """Return (codeword, first data byte) of a sample slot."""
    if not 0 <= slot < SLOTS:
        raise ValueError(f"slot {slot} out of range")
    codeword = min(slot // SLOTS_PER_CODEWORD, CODEWORDS - 1)
    offset = slot - SLOTS_PER_CODEWORD * codeword
    first = LAST_CODEWORD_FIRST_SAMPLE_BYTE if codeword == CODEWORDS - 1 else FIRST_SAMPLE_BYTE
    return codeword, first + 3 * offset


def overhead_role(codeword, position):
    """Name what an overhead byte carries: sync, justification, telemetry or fill."""
    if position == 0:
        return "sync"
    if position == 1 and codeword < JUSTIFICATION_COPIES:
        return "justification"
    if position in (2, 3):
        return "telemetry"
    return "fill"


def justification_for_fill(fill):
    """Samples in the next frame, from the ingress fill seen by the core."""
    if fill >= FILL_HIGH:
        return 545
    if fill < FILL_LOW:
        return 543
    return NOMINAL


def frame_data(samples, telemetry, count=None):
    """Return the eight codewords' 239 data bytes for one frame."""
    count = len(samples) if count is None else count
    if count not in JUSTIFICATION_CODES:
        raise ValueError(f"a frame carries 543, 544 or 545 samples, not {count}")
    if len(samples) != count:
        raise ValueError("sample list does not match the count")
    if len(telemetry) != TELEMETRY_BYTES:
        raise ValueError("telemetry has 16 bytes")

    # Lay out overhead
    data = []
    for codeword in range(CODEWORDS):
        first_sample = LAST_CODEWORD_FIRST_SAMPLE_BYTE if codeword == CODEWORDS - 1 else FIRST_SAMPLE_BYTE
        bytes_ = [0] * K
        for position in range(first_sample):
            role = overhead_role(codeword, position)
            if role == "sync":
                bytes_[position] = SYNC_WORD[codeword]
            elif role == "justification":
                bytes_[position] = JUSTIFICATION_CODES[count]
            elif role == "telemetry":
                bytes_[position] = telemetry[2 * codeword + position - 2]
            else:
                bytes_[position] = fill_byte(position)
        data.append(bytes_)

    # Place samples, low byte first; unused slots stay zero
    for slot, sample in enumerate(samples):
        if not 0 <= sample < 1 << 24:
            raise ValueError(f"sample {slot} is not a 24-bit word")
        codeword, position = slot_position(slot)
        data[codeword][position:position + 3] = [sample & 0xFF, (sample >> 8) & 0xFF, sample >> 16]
    return data


def frame_codewords(samples, telemetry, count=None):
    return [encode(data) for data in frame_data(samples, telemetry, count)]


def frame_line_bytes(samples, telemetry, count=None):
    """Return the 2040 bytes of a frame in line order."""
    return interleave(frame_codewords(samples, telemetry, count))


def sample_word(i_value, q_value):
    return (q_value & 0xFFF) << 12 | (i_value & 0xFFF)


def vote_justification(copies):
    """Return (samples, error) from the three received copies."""
    first, second, third = copies
    voted = (first & second) | (first & third) | (second & third)
    distances = sorted((bin(voted ^ code).count("1"), count) for count, code in JUSTIFICATION_CODES.items())
    best_distance, best_count = distances[0]
    if best_distance > 2 or distances[1][0] == best_distance:
        return NOMINAL, True
    return best_count, False


@dataclass
class Deframed:
    samples: list
    count: int
    telemetry: list
    justification_error: bool
    corrected: int
    uncorrectable: int
    codeword_errors: list = field(default_factory=list)


def deframe(line_bytes):
    """Decode one frame of line-order bytes and recover its samples and telemetry."""
    results = [decode(codeword) for codeword in deinterleave(line_bytes)]
    data = [result.data for result in results]

    copies = [data[codeword][1] for codeword in range(JUSTIFICATION_COPIES)]
    count, error = vote_justification(copies)
    telemetry = []
    for codeword in range(CODEWORDS):
        telemetry += data[codeword][2:4]

    samples = []
    for slot in range(count):
        codeword, position = slot_position(slot)
        low, middle, high = data[codeword][position:position + 3]
        samples.append(low | middle << 8 | high << 16)

    corrected = sum(result.errors for result in results if not result.uncorrectable)
    uncorrectable = sum(1 for result in results if result.uncorrectable)
    return Deframed(samples, count, telemetry, error, corrected, uncorrectable,
                    [None if result.uncorrectable else result.errors for result in results])
