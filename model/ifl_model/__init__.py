"""Matariki-IFL reference model."""

from ifl_model.gf import add, mul, div, inverse, power, ALPHA_EXP, ALPHA_LOG
from ifl_model.rs import encode, syndromes, decode, DecodeResult, GENERATOR, N, K, PARITY, T
from ifl_model.interleave import interleave, deinterleave, pack_words, unpack_words
from ifl_model.frame import (
    SYNC_WORD, JUSTIFICATION_CODES, FRAME_BYTES, WORDS_PER_FRAME, CODEWORDS, SLOTS,
    slot_position, fill_byte, justification_for_fill, vote_justification,
    frame_data, frame_codewords, frame_line_bytes, Deframed, deframe,
)
from ifl_model.sync import FrameSync, WordAligner, Receiver
from ifl_model.loop import VcxoLoop
