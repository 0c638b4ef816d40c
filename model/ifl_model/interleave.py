"""Depth-8 byte interleaver and line words."""

from ifl_model.rs import N

DEPTH = 8
FRAME_BYTES = DEPTH * N


def interleave(codewords):
    """Turn eight codewords into the 2040 line-order bytes of a frame."""
    if len(codewords) != DEPTH or any(len(codeword) != N for codeword in codewords):
        raise ValueError("a frame holds eight codewords of 255 bytes")
    return [codewords[n % DEPTH][n // DEPTH] for n in range(FRAME_BYTES)]


def deinterleave(line_bytes):
    """Turn 2040 line-order bytes back into eight codewords."""
    if len(line_bytes) != FRAME_BYTES:
        raise ValueError(f"a frame has {FRAME_BYTES} bytes")
    return [[line_bytes[DEPTH * index + codeword] for index in range(N)] for codeword in range(DEPTH)]


def pack_words(line_bytes):
    """Pack bytes three to a 24-bit line word, the first byte in bits 7:0."""
    if len(line_bytes) % 3:
        raise ValueError("line bytes come in whole words")
    return [line_bytes[i] | line_bytes[i + 1] << 8 | line_bytes[i + 2] << 16 for i in range(0, len(line_bytes), 3)]


def unpack_words(words):
    line_bytes = []
    for word in words:
        line_bytes += [word & 0xFF, (word >> 8) & 0xFF, (word >> 16) & 0xFF]
    return line_bytes


def ddr_halves(word):
    """Return the rising-edge half (bits 11:0) and the falling-edge half (bits 23:12)."""
    return word & 0xFFF, (word >> 12) & 0xFFF
