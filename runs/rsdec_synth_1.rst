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

The whole top was then synthesized with the partition as a black box (its slow view from
``rsdec_place_1``) and the top's functional constraints (``make synth-matariki_ifl``). It
has 9,619 cells: 84 pads, six SRAMs, the partition and 9,528 standard cells, of which 2,120
are flip-flops and 580 are buffers or tie cells. The plan had counted 18,000.

A first attempt stopped at the SPI slave's abort flag, which has both an asynchronous set
and an asynchronous clear. The kit's only flip-flop with both (``sg13g2_sdfbbp_1``) is a
scan cell that synthesis does not infer::

    ERROR: [MAP-004] rtl/ifl_spi_slave.sv:19: register u_core.u_spi.abort: the libraries
    have no flip-flop with set with clear that may be used

The flag now sits in a wrapper that places that cell, and the count above is from the
repository as it stands.

Choice
------

The value is the one whose total with the top lies nearest 32,000 cells. No value reaches
it. The largest partition is the one with 24 elements, because 25 elements need no folding:

==========  =================  ===============  =====================
PE_COUNT    Partition cells    Total cells      Distance from 32,000
==========  =================  ===============  =====================
22          13,881             23,499           8,501
23          14,278             23,896           8,104
24          14,678             24,296           7,704
25          13,618             23,236           8,764
==========  =================  ===============  =====================

The totals count the top without its black box (9,618 cells) and the partition with its
codeword buffer, so the seven SRAMs and the pads are all in.

``PE_COUNT`` = 24 is chosen. The partition then places at 64.1% utilization with 2.12 ns of
setup slack (``rsdec_place_2``), under the floorplan check's 70% limit for the partition.
The folded solver takes 2 x 16 cycles a codeword, well inside the 255 cycles of a
codeword, so throughput is unchanged, and the decoder's fixed latency grows from 533 to 549
cycles inside its buffer residency, which the latency budget leaves out.

The value is to be written as the default of ``PE_COUNT`` in ``rtl/ifl_rsdec.sv``, since
the top instantiates the partition with no parameter override. Until then the repository
builds at 25.

Not checked: the counts of the top's units are from runs without their own constraints.
