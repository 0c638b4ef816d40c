Power of release 1.1
====================

This record breaks down the workload power of release 1.1, as its sign-off runs measured it. The runs are those of
``make signoff`` on the clean checkout of commit 4e52951, whose routed layouts are the ones of ``top_route_7`` and
``rsdec_route_5``. Sign-off computed the power on the final layouts with their extracted parasitics, at the typical
corner (``typ_1p20V_25C``, with the standard cells', pads' and SRAMs' Liberty of that corner), in the functional
mode, with the activity of the testbench's locked workload run (``test=workload``, 365.2 us of simulated time).

``make power-report`` reads those runs' files and runs nothing again. It writes the report to
``build/power/power_report.txt`` and fails on a missing file, figure or column, on a line that it cannot read, and
on a class sum that differs from the run's ``report.json`` by more than 0.01 mW. ``make power-report-fault`` shows it
refusing a copy of the top's run with the last 200 rows of its instance table cut off, and one whose report has no
``power_mw``.

The chip draws 90.00 mW, of which the pad cells take 56.42 mW. The core side (every cell but the pad cells) draws
33.58 mW, so it is 3.58 mW over the release target of 30.0 mW. The partition counts with the 6.70 mW of its own run,
as sign-off counts it.

Cell classes
------------

Sign-off sorts the instances into five groups. Every register is sequential, and every cell with an output that
carries a clock is clock, which takes the tree's buffers and the RTL's clock gates and multiplexers. Macros (LEF
class BLOCK, the partition among them) and pad cells (class PAD) come before either, and every other cell is
combinational. The report keeps those groups and divides each of them. Hold cells are the instances that the repair
names ``hold<N>``, the rule of ``make hold-cells`` (941 at the top, 88 in the partition). Repeaters and port buffers
are the flow's ``rebuffer``, ``load_slew``, ``fanout``, ``wire``, ``max_cap``, ``input``, ``output`` and
``pad_drive`` cells, and spare cells are the ``spare_*`` instances. Every group agrees with ``report.json`` to
0.0001 mW at both levels. The top's internal, switching and leakage figures leave out the partition, as sign-off's
do. The top's classes::

    Class                             Sign-off group   Cells   Internal  Switching    Leakage   Total mW
    pad cells                         pad                179      6.775     49.646      0.000     56.421
    SRAM macros                       macro                6     10.674      0.040      0.001     10.715
    partition ifl_rsdec               macro                1      5.430      1.265      0.003      6.698
    registers                         sequential        2143      8.825      0.569      0.002      9.396
    clock-tree buffers and inverters  clock              647      2.051      2.606      0.000      4.658
    clock gates and muxes             clock               48      0.040      0.016      0.000      0.056
    other combinational               combinational     7837      0.401      0.788      0.001      1.190
    repeaters and port buffers        combinational     2244      0.069      0.429      0.000      0.498
    hold cells                        combinational      941      0.242      0.068      0.000      0.310
    fill, decap and antenna           combinational    77803      0.000      0.000      0.055      0.055

The spare cells draw 0.15 uW at the top and 0.04 uW in the partition, their leakage alone, since their inputs and
clocks are tied. Inside the partition the
registers take 3.45 mW, its SRAM 1.44 mW, its clock tree 1.23 mW and its combinational logic 0.59 mW.

Units
-----

The largest units of the core side, with the partition as one row (percent of the core side)::

    Unit                                 Cells  Sequential     Clock      Comb     Macro   Total mW      %
    u_core.u_rsdec (own run)                 1       0.000     0.000     0.000     6.698      6.698   19.9
    u_core.u_interleaver                   391       0.944     0.000     0.000     4.739      5.683   16.9
    u_core.u_deinterleaver                 395       0.894     0.000     0.000     4.053      4.947   14.7
    clock tree                             647       0.000     4.658     0.000     0.000      4.658   13.9
    u_core.u_destuffer                     352       1.628     0.000     0.000     0.000      1.628    4.8
    u_core.u_ingress_fifo                  385       0.432     0.000     0.000     1.183      1.615    4.8
    u_core.u_encoder                       133       1.134     0.000     0.000     0.000      1.134    3.4
    logic without a hierarchical name     6674       0.000     0.000     1.108     0.000      1.108    3.3

The SRAMs, the top's clock network and the registers together take 24.8 of the 26.9 mW that the top's own cells
draw, so a saving of 3.6 mW must come mainly from the memories, the clock or the registers' clock pins. Synthesis
flattens the design, so only the registers, the macros and the cells of the RTL's wrappers keep their unit's name.
The combinational logic that synthesis wrote (1.11 mW at the top, 0.43 mW in the partition), the repeaters and the
hold cells stand in rows of their own and are not shared out among the units.

SRAM accesses
-------------

The workload's activity gives each pin's toggle rate and duty over the whole run. The report takes each port's
enabled cycles in a frame of 2040 core cycles as its MEN duty times the port's clock cycles in a frame, and its writes
as its WEN duty likewise. The wrappers raise WEN only together with MEN (the interleaver's bank write is part of the
bank enable, and the FIFOs drive both from one net), so the reads are the rest. The energies are those of the clock
pin in the macros' Liberty at the typical corner::

    Instance                                   Enabled    Writes     Reads   pJ/read  pJ/write   Access mW  Internal mW
    u_core.u_deinterleaver.u_bank0.u_macro        1064       223       841      36.0      42.3       2.242        2.077
    u_core.u_deinterleaver.u_bank1.u_macro        1002       210       791      36.0      42.3       2.112        1.966
    u_core.u_egress_fifo.u_ram.u_macro             851       428       422      26.0      33.4       1.429        0.738
    u_core.u_ingress_fifo.u_ram.u_macro           1036       521       514      26.0      33.4       1.740        1.176
    u_core.u_interleaver.u_bank0.u_macro          1249       260       989      36.0      42.3       2.633        2.412
    u_core.u_interleaver.u_bank1.u_macro          1189       247       941      36.0      42.3       2.505        2.306
    u_core.u_rsdec.u_buffer.u_macro               1025       518       507      26.0      33.4       1.723        1.435

The interleaver reads one 32-bit word for every byte that it sends, because successive bytes of its read order lie in
different words, and it writes one word per four bytes. A frame therefore costs 2040 reads and 510 writes, and since
the two banks take turns by frame, each bank averages 1020 reads and 255 writes a frame. Over the run the banks
average 965 reads and 254 writes, because a bank is read only in the frame after it is written, so the run holds
about one frame more of writes than of reads. Reads are four fifths of the interleaver's accesses, and at the Liberty
energies they take 3.9 of its 5.1 mW. The deinterleaver behaves alike and starts later, once the frame sync has
locked (816 reads and 216 writes per bank and frame over the run).

Access mW counts these accesses at these energies. It is an estimate, since it leaves out the other pins and rests on
the typical corner alone, but it comes out 2.0 mW above sign-off's internal power of the six SRAMs of the top (12.66
against 10.67 mW), and 0.29 mW above it for the partition's buffer. Sign-off's power session weighs each Liberty
state of the clock pin by the duties of MEN, WEN and REN taken as independent. The FIFOs' read ports drive MEN and
REN from one net, so a read port enabled a quarter of the time counts as enabled a sixteenth of it, and the
single-port banks' WEN and REN are complements yet count as high together. Worked by hand in the same way from the
same duties, the clock pins give 2.37 mW for the first interleaver bank and 1.14 and 0.66 mW for the ingress and
egress FIFOs, against sign-off's 2.41, 1.18 and 0.74 mW for the whole macros. If the count is right, the core side is
about 2.3 mW above sign-off's 33.58 mW.

Not covered
-----------

Nothing was run again. The figures are the typical corner's, as sign-off measures power. Glitch power is left out,
because the workload's activity comes from a simulation without cell delays. The combinational logic without a
hierarchical name is not divided among the units.
