rsdec_route_7: the partition with the complete uncorrectable test
==================================================================

This run builds the partition for release 1.5. The decoder flagged a codeword as uncorrectable only where the
locator was zero or its root count differed from its degree. A word whose locator degree lies below the
key-equation solver's register length L passed that test: the all-zero codeword with every byte inverted, whose
syndromes are S_0 = 0xFF and S_1 to S_15 = 0, came out with ``cw_uncorrectable`` 0 and ``cw_error_count`` 0, and so
did a frame inverted on the line at the chip's pins. The solver now passes L, which follows from its order register
(order = 16 - 2L after the 16 iterations), and the Chien unit flags a codeword whose locator degree differs from L.
The reference model (``model/ifl_model/rs.py``) already made that test. The change adds one register and a 5-bit
comparison. The constraints and the floorplan are those of ``rsdec_route_6``.

Tests
-----

The partition's unit bench now runs 640 words from the model at PE_COUNT 25 and 9, each checked byte by byte and by
status and count against the model's decoder (``make rsdec-unit``, 16 s, in CI): the all-0xFF word, each lone
syndrome S_0 to S_15 with three constants, 300 random syndrome vectors of 2 to 16 entries, every ``li_data`` lane
inverted in whole frames, words with 9 to 16 byte errors, and 130 correctable words between them. A copy of the Chien
unit without the length test fails (``make rsdec-unit-fault``)::

    ifl_rsdec_tb: inverted: 4 words, 4 failed, at variant 0 x2 variant 1 x2
    ifl_rsdec_tb: lone syndrome: 96 words, 82 failed, at S_0 x6 ... S_12 x6 S_13 x2 S_14 x2
    ifl_rsdec_tb: syndrome vector: 600 words, 24 failed, at 2 syndromes x12 3 syndromes x10 4 syndromes x2
    ifl_rsdec_tb: lane inverted: 192 words, 192 failed, at li_data[0] x16 ... li_data[11] x16
    ifl_rsdec_tb: errors and lone syndrome: 96 words, 24 failed, at errors 1 x4 ... errors 7 x2
    BENCH FAIL

The chip bench's errors test inverts every line bit of one locked frame of 544 samples and one of 543. UNCORRECTABLE
must read 8, IRQ_STATUS.UNCORRECTABLE and ``irq`` must rise, CORRECTED and SYNC_ERRORS stay 0 and lock holds. The DAC
must play the frame's samples as received, in the count that the justification vote gives (545, and 544 with
JUSTIFICATION_ERROR). On a copy of the decoder without the length test the errors test fails::

    1632778.1 ns ERROR: register 0a reads 0000, expected 0008 (mask ffff)
    1637803.1 ns ERROR: register 05 reads 0000, expected 0004 (mask 00d5)
    1639478.1 ns ERROR: irq not set by the inverted frame

The old decoder changed no byte of these words, so the DAC samples alone do not tell the two apart. No word in
these sets is miscorrected by the model, so a miscorrection counted as corrected is checked only as the model
answers it.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` in the working tree gave SIGNOFF PASS with 29 checks passed, the lock among
them, and every own check passing (8 of 8)::

    ifl_rsdec: SIGNOFF PASS ifl_rsdec: 29 passed; not applicable: frozen, levels, goals, faults, record; own checks: 8 passed, 0 pending, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rsdec_route_6``
     - ``rsdec_route_7``
   * - Setup, slow corner (ns)
     - +2.628
     - +2.643
   * - Hold, every mode and corner (ns)
     - +0.077
     - +0.076
   * - Cells at synthesis / placed
     - 13,617 / 15,131
     - 13,828 / 15,148
   * - Power on the chip's workload (mW)
     - 7.07
     - 6.95
   * - Static IR drop
     - 0.027%
     - 0.031%
   * - Hold cells (``make hold-cells-partition``)
     - 70
     - 56
   * - Coverage, lines / branches
     - 99.4% / 98.1%
     - 99.4% / 98.1%
   * - Mutants, all / control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The two survivors are those of ``mutants_2``: bit 6 of syndrome 6 inverted (proved equal, ``syndrome_q``) and
``out_cw_start`` never reset (equal at the chip's pins, argument 2). The uncovered lines and branches are the
solver's folded-array paths, which PE_COUNT 25 leaves unused. The views of this layout are committed in
``views/ifl_rsdec/``.
