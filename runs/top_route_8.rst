top_route_8: the chip top of release 1.2
========================================

This run builds the chip top for release 1.2 on the partition of ``rsdec_route_6``. It answers the power and
hold-cell reports of release 1.1 (``runs/power_baseline.rst`` and the hold-cell review in ``runs/top_route_7.rst``):
the interleavers' banks are word-wide (one read and one write of each word a frame), the ADC input delay lines have
13 stages, every SRAM clock leads its registers, the line-out divider starts early, and hold repair uses the delay
lines' longest gate. The routed repair stage times the router's extraction as sign-off reads it
(``runs/correlation_1.rst``). The ports, the constraints' budgets and the targets are as in ``top_route_7``.

Hold cells
----------

``top_route_7`` held 941 hold cells, and release 1.2 allows 470. Each row below is a layout of this run's series,
timed by ``signoff run --only slack,electrical`` (runs named ``quick*``), with the cells counted in the final DEF:

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Hold cells
     - Setup (ns)
     - Hold (ns)
   * - ``top_route_7``
     - release 1.1
     - 941
     - +0.129
     - +0.067
   * - flow run 1
     - word-wide banks, 13-stage delay lines
     - 910
     -
     -
   * - flow run 3
     - SRAM clocks one buffer up the tree, slot gates balanced on the estimate
     - 821
     -
     -
   * - ``quick4``
     - tree's hold margin 0.15 to 0.06 ns
     - 725
     - +0.084
     - +0.051
   * - flow run 6
     - routed repair on the routed extraction, margin 0.10 ns
     - 1,025
     -
     -
   * - ``quick7``
     - routed margin 0.06 ns
     - 881
     - +0.089
     - +0.046
   * - ``quick9``
     - smaller line-out clock delay buffer, capture mode's margin 0.15 ns
     - 957
     - +0.105
     - +0.029
   * - flow run 11
     - chain heads on the ADC pads held 0.1 ns harder, SRAM lead at least 0.08 ns fast
     - 983
     -
     -
   * - ``quick_x1c``
     - hold repair may use ``sg13g2_dlygate4sd3_1``
     - 559
     - +0.126
     - +0.056
   * - ``quick_x1d``
     - capture mode's margin 0.06 ns
     - 513
     - +0.119
     - +0.060
   * - ``quick_x1e``
     - no margin before routing
     - 552
     - +0.113
     - +0.053
   * - flow run x1f
     - word registers' clock delayed to the DDR registers' (not kept)
     - 547
     -
     -
   * - ``quick_x1g``
     - margins 0.05 ns at the tree and on the routed layout
     - 488
     - +0.124
     - +0.055
   * - ``quick_x1k``
     - slot gates moved up on the routed arrivals (not kept)
     - 497
     - +0.125
     - +0.034
   * - ``quick_x1l``
     - no balancing of the slot gates
     - 478
     - +0.123
     - +0.054
   * - ``quick_x1m``, this run
     - line-out divider's rising-edge registers led by 0.5 ns
     - 453
     - +0.122
     - +0.051

Three causes set the count. The SRAMs' own hold times (0.28 to 0.36 ns at the fast corner and 0.70 to 0.91 ns at the
slow one) exceed the short paths from the registers beside them. The plan lets the SRAM clocks lead by 0.3 ns at
most, and one buffer up the tree gives 0.10 to 0.26 ns at the slow corner and 0.05 to 0.12 ns at the fast one, so
about 330 cells remain on SRAM inputs. ``clk_lo`` reaches the line-out DDR registers after ``clk_core`` reaches
the word registers that feed them, and a later clock for the word registers only moved the cells onto the paths into
them. The repair on the placement's estimate added cells that the routed extraction did not need, and the routed
repair alone (no margin before routing) placed them less well and needed more.

Power
-----

``make power-report`` on this run's sign-off (typical corner, the chip bench's workload) against release 1.1's
(``runs/power_baseline.rst``)::

    Core side (all but the pad cells): 25.58 mW of 82.00 mW; target at most 30.0 mW, met
    Core side with each SRAM at its counted accesses: 30.74 mW; target at most 30.0 mW, 0.74 mW over

    Instance                                   Enabled    Writes     Reads   pJ/read  pJ/write   Access mW  Internal mW
    u_core.u_deinterleaver.u_bank0.u_macro         435       223       211      36.0      42.3       0.963        0.233
    u_core.u_deinterleaver.u_bank1.u_macro         410       211       199      36.0      42.3       0.908        0.212
    u_core.u_egress_fifo.u_ram.u_macro             851       428       422      26.0      33.4       1.429        0.738
    u_core.u_ingress_fifo.u_ram.u_macro           1036       521       514      26.0      33.4       1.740        1.176
    u_core.u_interleaver.u_bank0.u_macro           509       261       248      36.0      42.3       1.129        0.316
    u_core.u_interleaver.u_bank1.u_macro           485       248       236      36.0      42.3       1.074        0.291
    u_core.u_rsdec.u_buffer.u_macro               1025       518       507      26.0      33.4       1.723        0.834

Each interleaver and deinterleaver bank now makes about 250 reads and 250 writes a frame on average over the run,
where release 1.1 made 800 to 990 reads. Priced at their counted accesses the four banks take 4.07 mW, from 9.49 mW.
Sign-off's own SRAM figures fall further, to 1.06 mW from 8.76 mW, because it weighs each SRAM's access states by
its pins' duties taken as independent, and once the read enable follows the macro enable that product counts far
fewer reads than are made. The core side by sign-off is 25.58 mW, and by counted accesses 30.74 mW, 0.74 mW over
the release's 30.0 mW. The largest shares left are the partition (6.18 mW), the top's clock trees (4.72 mW) and the
registers, whose largest units are the destuffer (1.62 mW), the encoder (1.14 mW) and the register block (1.10 mW).

Core clock
----------

The means of the north and south halves of the rising-edge registers lie 36 ps apart at the slow corner (plan: 50 ps),
from 75 ps in ``top_route_7``. Their whole spread is 0.472 ns, against the plan's 0.35 ns (0.273 ns in
``top_route_7``), from ``make clock-spread`` with sign-off's parasitics::

    clock spread: top, north half, rising edge        1216 sinks, 2.668 to 3.057 ns, mean 2.810, spread 0.389 ns
    clock spread: top, south half, rising edge         738 sinks, 2.585 to 2.978 ns, mean 2.774, spread 0.393 ns
    clock spread: memory clock pins                      6 sinks, 2.522 to 2.628 ns, mean 2.558, spread 0.106 ns

The late end is the interleaver's hold slots, whose clock gates stand at the east strip and whose leaves the routed
wires made up to 0.28 ns later than the rest, where the placement's estimate had them within 0.04 ns. Three attempts
to bring them in were not kept: moving the slot gates up the tree on the estimate put the north half 96 ps behind the
south (``quick_x1i``), and moving them on the routed arrivals, with or without the uplink gate, loaded the uplink
branch's upper nets and left the north half at 2.96 ns (``quick_x1j``, ``quick_x1k``, hold +0.010 and +0.034 ns).
The line-out divider's three rising-edge registers lead by 0.55 ns and are counted as clocked apart.

Every SRAM clock pin leads the mean of its clock's registers by 0.15 to 0.26 ns at the slow corner and by 0.05 to
0.11 ns at the fast one (``make phys-sram-lead`` with sign-off's parasitics). The ingress FIFO's read clock, one buffer below the uplink clock
gate, has the least. The clock trees take 4.81 mW of the workload's power (4.71 mW in ``top_route_7``).

On the routed layout the flow's timer reads the core clock 0.057 to 0.067 ns later than sign-off at the slow corner
and 0.02 ns later at the fast one, and its worst setup and hold agree with sign-off's within 2 ps at both corners
(``make timing-correlation``, run ``top_route_8``). The cause of the latency gap is the flow's 8% more capacitance on
clock nets, as ``runs/correlation_1.rst`` found on release 1.1.

Sign-off
--------

The layout of this run is ``quick_x2b``'s. ``make signoff-matariki_ifl SIGNOFF_FLAGS=--record`` in the working tree,
on the partition of ``rsdec_route_6``, gave SIGNOFF PASS with 31 checks passed, the lock among them::

    SIGNOFF PASS matariki_ifl: 31 passed; not applicable: frozen, faults, record

Its main figures against ``top_route_7``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_route_7``
     - ``top_route_8``
   * - Setup, slow corner (ns)
     - +0.129
     - +0.115
   * - Hold, every mode and corner (ns)
     - +0.067
     - +0.052
   * - Hold cells
     - 941
     - 445
   * - Power, whole chip, typical corner (mW)
     - 90.00
     - 82.00
   * - Core-side power, sign-off's (mW)
     - 33.58
     - 25.58
   * - Clock tree power (mW)
     - 4.71
     - 4.81
   * - Cells at synthesis, top
     - 9,640
     - 10,377
   * - Cell area (um2)
     - 260,397
     - 286,546
   * - Static IR drop
     - 0.33%
     - 0.26%
   * - Supply current, highest use of the limit
     - 84.1%
     - 64.6%
   * - Clock-path slew, worst pin (ns)
     - 0.143
     - 0.147

The cell area grows with the 384 slot flip-flops and 16 clock gates of the word-wide banks, the longer delay lines
and the longer hold cells. The hold cells on the final layout, by ``make hold-cells`` with sign-off's parasitics:
311 at SRAM inputs, 71 at flip-flop data pins (43 of them on the line-out word-to-DDR paths), 59 at scan inputs and 4
others. The partition holds 70 more (``rsdec_route_6``).

Two checks failed on a first layout of this series and were fixed before this one. Sign-off's exceptions check found
that the line-out bus's multicycle exceptions, written from the clock ``clk_lo``, matched no path once the divider's
registers led the tree. They now start at the divider's gate, where ``clk_lo`` is defined and where the paths
start. Its netlist simulation failed seven of fourteen runs with ``lo_data changed at 0.660 ns, with no lo_clk edge
then``: hold repair had put two of the delay lines' gates on the line-out registers' reset, whose simulation model
carries the delay line's 0.33 ns. The repair now keeps that gate off reset paths and off the capture mode's output
ports. One tree driver behind a slot gate also read 0.152 ns on the routed wires, over the 150 ps limit, and the
routed repair stage now sizes up every tree driver whose routed edge passes 140 ps.
