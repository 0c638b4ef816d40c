"""Committed test vector checks."""

from pathlib import Path

from ifl_model import cases
from ifl_model.frame import deframe, vote_justification
from ifl_model.rs import K, N, decode

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases"
NAMES = ["sync_word.hex", "frame_543.hex", "frame_544.hex", "frame_545.hex", "rs_codewords.hex",
         "justification_vote.hex"]


def read_values(name):
    text = (CASES / name).read_text()
    assert text.startswith(cases.HEADER)
    return [int(line, 16) for line in text.splitlines() if line and not line.startswith("//")]


def test_committed_vectors_are_current(tmp_path):
    assert cases.main(["cases", str(tmp_path)]) == 0
    assert sorted(path.name for path in tmp_path.iterdir()) == sorted(NAMES)
    for name in NAMES:
        assert (CASES / name).read_text() == (tmp_path / name).read_text(), f"{name} is stale"


def test_frame_vectors_decode():
    for count in (543, 544, 545):
        values = read_values(f"frame_{count}.hex")
        samples, line = values[:count], values[count:]
        assert len(line) == 2040
        result = deframe(line)
        assert result.count == count
        assert result.samples == samples


def test_codeword_vectors_decode():
    values = read_values("rs_codewords.hex")
    record = N + K + 1
    assert len(values) == 26 * record
    for start in range(0, len(values), record):
        received = values[start:start + N]
        expected = values[start + N:start + N + K]
        status = values[start + N + K]
        result = decode(received)
        assert result.data == expected
        assert result.uncorrectable == bool(status & 0x100)
        assert result.errors == status & 0xF


def test_vote_vectors():
    for value in read_values("justification_vote.hex"):
        copies = [(value >> shift) & 0xFF for shift in (24, 16, 8)]
        count, error = vote_justification(copies)
        assert (value >> 1) & 3 == count - 543
        assert value & 1 == int(error)
