rsdec_synth_1: first synthesis of the decoder partition
=======================================================

The partition was synthesized alone at the slow corner (1.08 V, 125 C) with its own
constraints, every register kept under its RTL name and polarity. At the default
``PE_COUNT`` of 25 it has 13,618 cells, of which 1,147 are flip-flops, 724 are buffers
and 2 are tie cells. Cell area with the codeword buffer is 232,470 um2, which fills the
446,342 um2 of rows to 52.1% before placement. The estimate of the layout meets 8.68 ns
with 1.52 ns to spare.

The netlist was proved equal to the RTL with ``scan_en`` held at 0 (``make equiv-ifl_rsdec``).

Cells against the solver's processing elements
----------------------------------------------

The same RTL was synthesized at other values of ``PE_COUNT`` to choose the one that brings
both levels nearest 32,000 cells. Below 25 the solver folds 25 virtual elements onto the
physical ones in two or three passes, and the folding multiplexers make 24 elements larger
than 25.

=========  ======  =========  ===========  ===============
PE_COUNT   Cells   Registers  Logic cells  Area (um2)
=========  ======  =========  ===========  ===============
9          8,805   1,148      8,317        184,596
13         9,977   1,131      9,373        195,877
17         11,790  1,275      11,072       218,902
21         13,397  1,403      12,612       239,424
22         13,881  1,451      13,094       246,465
23         14,278  1,483      13,462       251,413
24         14,678  1,515      13,879       256,434
25         13,618  1,147      12,892       232,470
=========  ======  =========  ===========  ===============

Logic cells leave out buffers and tie cells. Areas include the 49,488 um2 codeword buffer.

The top level
-------------

The chip top's RTL was not complete at this run, so the top could not be counted whole.
Its units that existed were synthesized one at a time with a plain 8.68 ns clock:

========================  ======  =====================
Unit                      Cells   Instances in the top
========================  ======  =====================
ifl_adc_rx                137     1
ifl_sample_fifo           402     2
ifl_framer                343     1
ifl_rs_encoder            876     1
ifl_interleaver           691     2
ifl_lo_tx                 136     1
ifl_li_rx                 1,288   1
ifl_frame_sync            432     1
ifl_destuffer             1,317   1
ifl_dac_tx                98      1
ifl_vcxo_loop             567     1
========================  ======  =====================

These add up to 7,380 cells. SPI, registers, clocks and resets, the core and the pad ring
were not written yet. The plan counts 18,000 cells for the top.

Choice
------

The value is the one whose total with the top lies nearest 32,000 cells. With the top at
the plan's 18,000 that is 22 (31,881 cells). If the top stays near the units counted here
plus a few thousand cells, every value falls short, and 24 (14,678 cells) comes nearest.
The choice waits for the first synthesis of the whole top, and is then written as the
default of ``PE_COUNT`` in ``rtl/ifl_rsdec.sv``, since the top instantiates the partition
with no parameter override.

Not checked: the counts of the top's units are from runs without their own constraints.
