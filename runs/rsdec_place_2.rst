rsdec_place_2: the partition with 24 processing elements
========================================================

The flow of ``rsdec_place_1`` was run unchanged with ``PE_COUNT`` = 24 given to synthesis
(``make all RSDEC_PARAMETERS=PE_COUNT=24``), to see the value that ``rsdec_synth_1``
chooses placed before it goes into the RTL.

Synthesis gave 14,678 cells and 1,515 flip-flops, and the estimate met 8.68 ns with 1.11 ns
to spare. The netlists after synthesis and after global placement were proved equal to the
RTL elaborated with the same value. The four scan chains hold 378 and 379 flip-flops.

=========================  ===============  ===============
Figure                     PE_COUNT 25      PE_COUNT 24
=========================  ===============  ===============
Cells placed               14,647           15,955
Standard cell area         206,090 um2      236,480 um2
Utilization (with buffer)  57.3%            64.1%
Setup WNS                  0.000 ns         0.000 ns
Worst setup slack          +2.46 ns         +2.12 ns
Hold WNS (ideal clock)     -0.477 ns        -0.487 ns
Placement overflow         0.0996           0.0988
=========================  ===============  ===============

The hold misses are again at the codeword buffer's pins, as in ``rsdec_place_1``. The
clock tree and repair are expected to add 15 to 20% of cell area, which would take the
partition to about 70%. That is the floorplan check's limit for the partition, so the
utilization has to be watched once those stages are in the flow.

Not run: clock tree, routing, extraction, the fast corner and the shift mode.
