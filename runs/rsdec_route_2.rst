rsdec_route_2: routed partition with port buffers, signed off as open
=====================================================================

The flow of ``rsdec_route_1`` was run again with two changes that its sign-off asked for:
a buffer on every data port after global placement, and ``test_mode`` listed as an
unread input. The whole sign-off then ran through ``make signoff-ifl_rsdec``, once with
``--record`` to write ``runs/signoff.csv`` and once more against that record.

Layout
------

The flow takes about half a minute from synthesis to GDS on 4 threads.

=============================  ======================================================
Stage                          Result
=============================  ======================================================
Clock tree                     345 buffers, 7 levels, 1.23 to 1.33 ns, 97 ps skew
Behind the tree                setup met, hold -0.426 ns at the buffer's inputs
Repair, slow and fast          94 hold buffers, setup and hold met with 0.1 ns margin
Global route                   overflow 0, Metal2 36% used, 20 diodes at the inputs
Detailed route                 0 markers, 623 mm of wire, 110,309 vias
Fill                           17,611 plain fillers, no decap
=============================  ======================================================

The codeword buffer's clock pin leads the registers' mean arrival by 0.078 ns at the slow
corner and 0.050 ns at the fast one, inside the 0.3 ns that the clock tree stage allows.

Sign-off
--------

The second run (without ``--record``) ended::

    SIGNOFF OPEN ifl_rsdec (not signed off): 28 passed; open: gatesim; not applicable: frozen, rebuilt, levels, goals, faults
    ifl_rsdec: ...; own checks: 5 passed, 0 pending, 0 failed

Every layout, timing, equivalence, crossing, DRC and LVS check passed. Coverage and
mutants passed on the bench of the same day (100% of lines, 99.1% of branches, 28 of 30
and 19 of 20 mutants), so their rows were taken off the pending list. Gatesim failed from
two of its random starts on both netlists, in logic outside the partition: ``spi_miso``
from the SPI slave in six runs from seed 2, and ``dac_frame`` at 43.8 ns, before reset
has acted, in the SPI run from seed 1.

The bench changed after that, and the same layout was signed off twice more. The SPI run
now passes, so its row was left with nothing under it and the first of the two runs ended
in ``SIGNOFF FAIL`` on that row alone. With the row taken off, the last run ended::

    OPEN  gatesim      2 of 14 items passed
    SIGNOFF OPEN ifl_rsdec (not signed off): 28 passed; open: gatesim; not applicable: frozen, rebuilt, levels, goals, faults

Six runs still fail from seed 2 on ``spi_miso`` and from seed 3 on the deinterleaver's
assertion that no word is written into the bank being read, which fires at 4 ns, before
reset has acted. Both rows stand in the pending list with their cause.

The tightest checks are the reset's recovery and removal. At the fast corner the worst
removal check is at a solver register fed from ``rst_n``::

    0.5697 ^ u_kes.delta_bank[1][15][6]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
    0.6517   data arrival time
    0.0979   slack (MET)

=============================  ===============  ===============
Figure (sign-off)              rsdec_route_1    rsdec_route_2
=============================  ===============  ===============
Setup slack, func slow         +2.53 ns         +2.51 ns
Setup slack, shift slow        not read         +26.87 ns
Hold slack, worst (fast)       +0.043 ns        +0.065 ns
Clock skew                     not read         58 ps
Port skew                      not read         39 ps
Clock slew at registers        not read         52 ps
Placed cells                   not read         16,190
Cell area                      241,980 um2      241,825 um2
Utilization (with buffer)      65.4%            65.3%
Router markers, DRC            0, 0             0, 0
Power                          7.24 mW          7.24 mW
Static IR drop                 not read         0.031% (0.38 mV)
Ports without a buffer         13               0
=============================  ===============  ===============

The own checks on the final layout and netlist passed: no clock-path slew limit is set in
the partition's constraints, so none is measured; the highest supply current density is
11.8% of the technology's limit (Metal1 rail); the 1 ps clock-path limit was refused
as it must be; the four scan chains (378 and 379 flip-flops) shifted every pattern
through the final netlist; and no output was unknown after reset.

Not checked here: the density rules (not asked for by the partition's configuration),
the stricter antenna deck of the closing notes, which runs on the top's GDS, and the
partition's views against flat timing at the top.
