rsdec_route_4: the partition with 25 processing elements, tie cells and clock slew
===================================================================================

``rsdec_route_3`` was signed off with ``PE_COUNT`` = 24. At that value the solver folds the 25 elements of its
array onto 24 in two passes and keeps register banks for 2 x 24 = 48 elements, of which 23 serve no function.
Synthesis gave 1,515 solver flip-flops against 1,147 at 25 (``rsdec_synth_1``), and the fold added 16 cycles to
the decoder. That is cells without a function, so ``PE_COUNT`` is now 25, the value that the requirements plan for
(an RTL change after the freeze, listed in the implementation plan). The solver's function is unchanged, and the
decoder passes every byte in 533 core cycles in place of 549, inside the decoder-buffer residency.

Three changes of the flow came with it:

- Every constant load gets a tie cell of its own after global placement (``repair_tie_fanout``), and cells whose
  outputs drive nothing are taken out after the placement's repair. The first layout of this run had a chain of
  eight buffers behind a tie cell that drove no load, left when its load went to a scan chain. No tie net now
  drives a buffer, and the longest is 30 um.
- The constraints limit the clock-path slew to 150 ps in both modes, and the tree is built to it. The own slew
  check reads every tree pin at every corner and mode: 6 of 6 sessions pass.
- The discrepancy broadcast is measured on the routed partition (``make broadcast-report``), and the implementation
  plan derives it in its section on the broadcast.

Discrepancy broadcast
---------------------

The solver keeps four copies of its discrepancy register, one for each group of at most seven elements. On the
routed partition they reach 534 gate inputs through 91 buffers and inverters, the farthest 502 um from its copy.
The worst path from a copy runs from ``u_kes.discrepancy_copy[1][6]`` through the buffered broadcast, element 7's
two multiplies, their XOR and the load multiplexer into ``u_kes.delta_bank[0][7][5]``, with +3.35 ns at the slow
corner. The loop through element 0 back into the copies has +3.56 ns::

    Startpoint: u_kes.discrepancy_copy[0][7]$_DFFE_PN0P_
    Endpoint: u_kes.discrepancy_copy[2][4]$_DFFE_PN0P_
         7    0.031    0.209    0.464    1.592 ^ u_kes.discrepancy_copy[0][7]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
         8    0.037    0.130    0.169    2.271 v _17218_/Y (sg13g2_inv_2)
         7    0.034    0.106    0.230    2.502 v rebuffer1191/X (sg13g2_buf_2)
         4    0.020    0.297    0.337    3.052 ^ _17440_/Y (sg13g2_xnor2_1)
         5    0.037    0.135    0.311    4.003 ^ rebuffer2102/X (sg13g2_buf_2)
         1    0.004    0.107    0.175    4.854 ^ _19363_/Y (sg13g2_xnor2_1)
                                         3.558   slack (MET)

Both stay above the partition's worst path, the codeword buffer's read at +2.52 ns. These slacks come from the
layout's own extraction, which gives the partition's worst path within 1 ps of sign-off's.

Sign-off
--------

``make signoff-ifl_rsdec SIGNOFF_FLAGS=--record`` ran on the final layout::

    PASS  rebuilt      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS ifl_rsdec: 29 passed; not applicable: frozen, levels, goals, faults, record
    ifl_rsdec: ...; own checks: 5 passed, 0 pending, 0 failed

A first run on this layout failed only ``record``, since the figures moved with the element count, and a second
failed ``rebuilt`` until the committed hand-off views were written from the new layout.

=================================  ===============  ===============
Figure (sign-off)                  rsdec_route_3    rsdec_route_4
=================================  ===============  ===============
``PE_COUNT``                       24               25
Cells at synthesis                 14,677           13,617
Cell area (um2)                    241,820          210,470
Timed endpoints                    9,222            7,014
Setup slack, func slow             +2.51 ns         +2.519 ns
Hold slack, worst (fast)           +0.065 ns        +0.060 ns
Power (workload)                   7.22 mW          6.89 mW
Decoder latency                    549 cycles       533 cycles
Tie nets into a buffer             0                0 (one, before dead cells were taken out)
Clock-path slew check              no limit in SDC  6 of 6 sessions, 150 ps
=================================  ===============  ===============

The mutant runs of this RTL and the tests that were added for the survivors are recorded in ``mutants_2``.
