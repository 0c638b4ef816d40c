"""Word aligner and frame sync."""

from collections import deque

from ifl_model.frame import SYNC_WORD, FRAME_BYTES

HUNT = "HUNT"
CHECK = "CHECK"
LOCKED = "LOCKED"
WORD_BITS = 24
SLIP_BYTES = 2 * FRAME_BYTES + len(SYNC_WORD)
LOCKED_TOLERANCE = 2
MISSES_TO_LOSE = 4


class WordAligner:
    """Take a 24-bit word from the previous and current received words at a bit offset.

    Offset 0 takes the current word whole rather than the previous one, so that every
    offset has the same latency.
    """

    def __init__(self, offset=0):
        self.offset = offset
        self.previous = 0

    def push(self, word):
        combined = word << WORD_BITS | self.previous
        self.previous = word
        shift = self.offset or WORD_BITS
        return (combined >> shift) & ((1 << WORD_BITS) - 1)

    def slip(self):
        self.offset = (self.offset + 1) % WORD_BITS


class FrameSync:
    """Hunt, check and lock on the sync word at line-word starts."""

    def __init__(self):
        self.state = HUNT
        self.index = 0
        self.window = deque(maxlen=len(SYNC_WORD))
        self.expected = None
        self.misses = 0
        self.since_match = 0
        self.frame_start = None
        self.buffer = []
        self.frames = []
        self.events = []
        self.sync_errors = 0

    @property
    def locked(self):
        return self.state == LOCKED

    def _wrong_bytes(self):
        return sum(1 for (byte, _), sync in zip(self.window, SYNC_WORD) if byte != sync)

    def _enter_hunt(self):
        self.state = HUNT
        self.since_match = 0
        self.buffer = []
        self.frame_start = None

    def push(self, byte, word_start):
        """Take one byte; return True when the aligner must slip by one bit."""
        index = self.index
        self.index += 1
        self.window.append((byte, word_start))

        # Pass bytes of expected frames while locked
        if self.state == LOCKED:
            if index == self.frame_start:
                self.buffer = []
            if self.frame_start is not None and index >= self.frame_start:
                self.buffer.append(byte)
                if len(self.buffer) == FRAME_BYTES:
                    self.frames.append(self.buffer)
                    self.buffer = []
                    self.frame_start = index + 1

        window_full = len(self.window) == len(SYNC_WORD)
        if self.state == HUNT:
            if window_full and self.window[0][1] and self._wrong_bytes() == 0:
                self.state = CHECK
                self.expected = index - len(SYNC_WORD) + 1 + FRAME_BYTES
                self.events.append((index, "match"))
                return False
            self.since_match += 1
            if self.since_match >= SLIP_BYTES:
                self.since_match = 0
                self.events.append((index, "slip"))
                return True
            return False

        if index != self.expected + len(SYNC_WORD) - 1:
            return False

        wrong = self._wrong_bytes()
        if self.state == CHECK:
            if wrong == 0:
                self.state = LOCKED
                self.misses = 0
                self.frame_start = self.expected + FRAME_BYTES
                self.expected += FRAME_BYTES
                self.events.append((index, "lock_gained"))
            else:
                self.events.append((index, "check_failed"))
                self._enter_hunt()
            return False

        # Locked: up to two wrong bytes is a hit
        self.expected += FRAME_BYTES
        if wrong <= LOCKED_TOLERANCE:
            self.misses = 0
            if wrong:
                self.sync_errors += 1
                self.events.append((index, "sync_error"))
            return False
        self.misses += 1
        self.events.append((index, "miss"))
        if self.misses == MISSES_TO_LOSE:
            self.events.append((index, "lock_lost"))
            self._enter_hunt()
        return False


class Receiver:
    """Aligner, byte unpack and frame sync fed with received line words."""

    def __init__(self, offset=0):
        self.aligner = WordAligner(offset)
        self.sync = FrameSync()

    def push_word(self, word):
        aligned = self.aligner.push(word)
        slip = False
        for byte_index in range(3):
            byte = (aligned >> (8 * byte_index)) & 0xFF
            slip |= self.sync.push(byte, byte_index == 0)
        if slip:
            self.aligner.slip()

    def push_words(self, words):
        for word in words:
            self.push_word(word)


def deserialize(words, bit_phase):
    """Regroup line words as a deserializer would that starts its words bit_phase bits late."""
    stream = 0
    for index, word in enumerate(words):
        stream |= word << (WORD_BITS * index)
    stream >>= bit_phase
    count = len(words) - (1 if bit_phase else 0)
    return [(stream >> (WORD_BITS * index)) & ((1 << WORD_BITS) - 1) for index in range(count)]
