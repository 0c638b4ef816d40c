mutants_3: interrupt events at a domain reset
=============================================

Argument 5 of ``mutants_2`` left the line-in receiver's ``fifo_error`` without its reset as a survivor, because the
specification did not say what a reset in the same core cycle does to an event. The interface specification now
gives that outcome (Resets, Interrupt events at a reset, and two rows of Simultaneous requests). An event that
IRQ_STATUS takes at the edge at which a RESET bit is set is kept. An event that the cleared units had raised but that
would reach IRQ_STATUS at a later edge is lost, except LINE_FIFO_ERROR at RESET.LINE_IN, which is kept for one edge
more. For events raised on ``adc_clk`` and ``vcxo_clk`` the order is free near the reset. The specification also
gives the latency of ``irq`` as exactly one core cycle, where it said within two, so that a bench can read at the
pin the edge at which an event reaches IRQ_STATUS. The design did not change.

New bench
---------

``tb/ifl_reset_event_tb.sv`` is a second bench of the chip, declared in the chip's sign-off configuration as an
extra bench, so the coverage and mutant checks run it. It loops the line back through the cable model, waits for
lock, and then stops ``li_clk`` for eight cycles, which empties the line-in FIFO. The first pass finds the edge at
which LINE_FIFO_ERROR reaches IRQ_STATUS (one edge before ``irq`` rises) and how many edges after its start a write
takes effect (from ``lock`` falling at a downlink reset). Each later pass starts the chip afresh and writes
RESET.DOWNLINK so that it takes effect from two edges after to two edges before the event, and RESET.LINE_IN one and
two edges before it. The bench checks IRQ_STATUS and ``irq`` after the reset and again after its release. The
bench's one run, seven passes, takes 4.2 s in the sign-off simulator.

``make reset-event`` runs it on the RTL, and ``make reset-event-fault`` on a copy of ``ifl_li_rx.sv`` whose error
flag is clocked without a reset, which it must refuse. The same mutant drawn by sign-off fails it in the same way::

    downlink reset at edge 1014, event due at edge 1014: IRQ_STATUS reads 0040, LINE_FIFO_ERROR expected set
    downlink reset at edge 1013, event due at edge 1014: IRQ_STATUS reads 0040, LINE_FIFO_ERROR expected clear
    277557.4 ns ERROR: downlink reset 1 edges before the event: LINE_FIFO_ERROR is set
    277557.4 ns ERROR: downlink reset: irq is high with LINE_FIFO_ERROR lost

Result
------

The function checks of the chip top were run on the working tree with the new bench (folder
``build/so_design``)::

    signoff run signoff/matariki_ifl.toml --only bench,coverage,mutants --out build/so_design -j 4
    PASS  coverage     3 of 3 items passed, 118 s
    PASS  bench        14 of 14 items passed, 129 s
    PASS  mutants      2 of 2 items passed, 871 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release

=========================  ==============  ===============================
Chip top, draw             Release 1.2     This run
=========================  ==============  ===============================
All modules                28 of 30 (93%)  29 of 30 (97%), 28 by the chip bench alone
Control logic              17 of 20 (85%)  17 of 20 (85%)
=========================  ==============  ===============================

Mutant 20 (``ifl_li_rx.sv:194``, ``fifo_error`` never reset) is caught by the new bench. The draw has moved since
``mutants_2`` with the interleaver's word-wide banks, so the numbers differ. Three mutants were replaced: two proved
equal (``ifl_spi_slave.sv:143`` and ``ifl_adc_rx.sv:83``) and one set aside by rule, since it changes only an SRAM's
idle pins (``ifl_sram_sp256x32.sv:20``). ``make mutant-proofs`` passes again on the current RTL.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Mutant (draw, number)
     - Verdict
   * - ``ifl_rs_syndrome.sv:32``, ``collecting`` never cleared (all, 24)
     - equal in specified use, argument 4 of ``mutants_2``
   * - ``ifl_rs_chien_forney.sv:114``, saturated root count 13 instead of 15 (control, 95)
     - equal, argument 1 of ``mutants_2``
   * - ``ifl_rs_chien_forney.sv:210``, ``output_active`` stuck at 1 in the evaluator terms (control, 99)
     - proved equal (``chien_omega_term``)
   * - ``ifl_rs_chien_forney.sv:197``, ``output_active`` stuck at 1 in the locator terms (control, 105)
     - proved equal (``chien_lambda_term``)

What was not run
----------------

An extra bench does not count at a release, where the chip bench alone binds, so the release figure stays 28 of 30
until the test can move into the chip bench, whose files are fixed. The partition was not rerun, since neither its
RTL nor its bench changed. Gate-level runs were not made, and sign-off's gate-level check does not run an extra bench.
The bench tests only LINE_FIFO_ERROR. The line-in case takes the write's latency from the downlink runs, since no pin
shows the edge of a line-in reset. The rules for the uplink, ADC and VCXO resets and for the other bits have no test
yet, and the free order of the ADC and DAC side events cannot be tested.
