mutants_3: interrupt events at a reset and the justification vote
=================================================================

Release 1.3's own mutant run, on the final RTL and the chip bench with the reset event bench as an extra bench,
caught 27 of 30 mutants over all modules and 16 of 20 in control logic. By the chip bench alone, which is what binds
at a release, it caught 26 of 30 (86.7%), since mutant 20 is caught only by the reset event bench. Two survivors
came from the release's new clock gate on the destuffer's justification registers, and this record answers them
with a second extra bench.

Interrupt events at a domain reset
----------------------------------

Argument 5 of ``mutants_2`` had left the line-in receiver's ``fifo_error`` without its reset as a survivor, because
the specification did not say what a reset in the same core cycle does to an event. The interface specification now
gives that outcome (Resets, Interrupt events at a reset). ``tb/ifl_reset_event_tb.sv`` loops the line back through
the cable model, stops ``li_clk`` for eight cycles to empty the line-in FIFO, and writes RESET.DOWNLINK and
RESET.LINE_IN so that they take effect near the edge at which LINE_FIFO_ERROR reaches IRQ_STATUS. ``make
reset-event`` runs it on the RTL, and ``make reset-event-fault`` on a copy of the receiver whose error flag has no
reset, which it refuses. In the release run it catches mutant 20 (``ifl_li_rx.sv:206``, ``fifo_error`` never reset).

Justification vote
------------------

The destuffer clocks ``copy0``, ``copy1`` and ``samples_current`` through a clock gate that opens only at byte 1 of
codewords 0 to 2. Every frame that the chip bench sends carries three equal copies, so two mutants survived:

* 11, ``ifl_destuffer.sv:169``, ``codeword == 3'd0`` stuck at 1, loads copy 0 in all three codewords, so the vote
  sees copy 1 twice.
* 93, ``ifl_destuffer.sv:175``, ``codeword == 3'd2`` inverted, takes the count at codewords 0 and 1, from copy 0,
  the previous frame's copy 1 and this frame's copy 1.

``tb/ifl_justification_tb.sv`` is a third bench of the chip. It puts its own frames on the line in place of the
chip's line-out data and returns them through the cable model. It builds each frame from the frame layout, with
parity from the code's generator, and checks every codeword's syndromes before sending it. After lock it sends one
frame whose copies all read 0x33, whose failed vote marks the timing of the later frames, and then 30 frames with
these copies:

* one copy wrong in 1 bit and one copy wrong in 2 bits, each in codewords 0, 1 and 2,
* one copy replaced by another code, after a frame that leaves that code in copy 1,
* the three codes in three orders, where the bitwise vote gives 0x00 (543 samples),
* ties (0x03, 0x30) and votes beyond two bits (0x3C, 0x33), which give 544 and JUSTIFICATION_ERROR,
* three copies each 1 bit wrong in different bits, which vote to the sent code.

For each frame it checks ``irq`` and IRQ_STATUS.JUSTIFICATION_ERROR, then clears the bit, reads JUSTIFICATION
bits 9:8 after the frame's end, and compares every sample at ``dac_data`` with the samples that the votes let
through. A frame counted one sample short or long shows there as a skipped index or an extra zero sample. The run
takes 6.5 s in the project's simulator and 8.7 s in the sign-off simulator.

``make justification`` runs it on the RTL (20,934 DAC samples checked, BENCH PASS). ``make justification-fault``
and ``make justification-fault-vote`` run it on copies of ``ifl_destuffer.sv`` with mutant 11 and mutant 93, and
both are refused::

    mutant 11
    277722.8 ns ERROR: frame 14: irq is 1, expected 0
    294346.4 ns ERROR: DAC sample 000000 (index 12625066), expected b19bb4 (index 8158)
    304918.7 ns ERROR: frame 14: received JUSTIFICATION 1, expected 0

    mutant 93
    294346.4 ns ERROR: DAC sample 000000 (index 12625066), expected b19bb4 (index 8158)
    304918.7 ns ERROR: frame 14: received JUSTIFICATION 1, expected 0
    428877.7 ns ERROR: frame 21: received JUSTIFICATION 0, expected 2

SPI write data
--------------

Mutant 22 (``ifl_spi_slave.sv:143``, the hold path of ``reg_write_data[2]`` stuck at 1) sets bit 2 in every core
cycle without a new request. Every use of ``reg_write_data`` in the registers is qualified by ``reg_write``, which
is high only in the cycle after ``request_new``, when ``reg_write_data`` has just been loaded from the request. The
mutant would show only if ``request_new`` were high in two cycles in a row, which needs two changes of the request
toggle within two core cycles. The toggle changes at most once a transfer, at the 8th or 24th rising edge of
``spi_sclk``, so two changes are at least 8 periods of 50 ns apart. It is equal at the pins in specified use
(argument 6). Sign-off's proof, which starts from zeros with free inputs, did not show it equal.

Result
------

The mutant check was run on the working tree with both extra benches (folder ``build/so_mut``)::

    signoff run signoff/matariki_ifl.toml --only mutants --out build/so_mut -j 4
    PASS  mutants      2 of 2 items passed, 1025 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: control: 80.0% by the design's own bench alone, which is what binds at a release

==============  ==================================  ==================================
Chip top, draw  Release 1.3                         ``so_mut``
==============  ==================================  ==================================
All modules     27 of 30 (90%), 26 by chip bench    28 of 30 (93%), 26 by chip bench
Control logic   16 of 20 (80%), 16 by chip bench    17 of 20 (85%), 16 by chip bench
==============  ==================================  ==================================

Mutants 11 and 93 are caught by the justification bench and mutant 20 by the reset event bench. The draw and the
replaced mutants are those of the release run: one set aside by rule (``ifl_sram_sp256x32.sv:20``, an SRAM's idle
pins) and one proved equal (106, ``ifl_adc_rx.sv:83``). The chip bench runs took 87 s together in sign-off's bench
check, and the new bench adds 12 s to every mutant it runs.

``make mutant-proofs`` passes on the final RTL.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Mutant (draw, number)
     - Verdict
   * - ``ifl_destuffer.sv:169``, copy 0 loaded in every codeword (all, 11)
     - caught by the justification bench
   * - ``ifl_destuffer.sv:175``, count taken before the third copy (control, 93)
     - caught by the justification bench
   * - ``ifl_spi_slave.sv:143``, ``reg_write_data[2]`` set between requests (all, 22)
     - equal in specified use, argument 6 above
   * - ``ifl_rs_syndrome.sv:32``, ``collecting`` never cleared (all, 24)
     - equal in specified use, argument 4 of ``mutants_2``
   * - ``ifl_rs_chien_forney.sv:114``, saturated root count 13 instead of 15 (control, 96)
     - equal, argument 1 of ``mutants_2``
   * - ``ifl_rs_chien_forney.sv:210``, ``output_active`` stuck at 1 in the evaluator terms (control, 100)
     - proved equal (``chien_omega_term``)
   * - ``ifl_rs_chien_forney.sv:197``, ``output_active`` stuck at 1 in the locator terms (control, 107)
     - proved equal (``chien_lambda_term``)

What was not run
----------------

An extra bench does not count at a release, so the release figure stays 26 of 30 by the chip bench alone until the
two tests can move into the chip bench, whose files are fixed. The partition was not rerun, since neither its RTL
nor its bench changed. Gate-level runs were not made, and sign-off's gate-level check does not run an extra bench.
Argument 6 has no formal proof, since the project's proofs cover single modules from a start of zeros and this one
needs the SPI timing as an assumption. The justification bench uses a fixed ``vcxo_clk`` and a line without errors,
and does not combine a failed vote with decoder corrections in the same codeword. The reset event bench tests only
LINE_FIFO_ERROR, and the free order of the ADC and DAC side events cannot be tested.
