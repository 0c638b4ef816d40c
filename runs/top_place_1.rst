top_place_1: scan chains stitched through the partition, checked in every mode
===========================================================================

The chip top was synthesized again on the RTL with the scan tail buffers and test
multiplexers on every line-out pin, swapped to scan flip-flops and placed
(``make top-place``), and the early sign-off was run on the synthesized netlist and on the
placed DEF.

Constraints
-----------

The early run on the netlist failed on four multicycle paths of the DAC outputs::

    fail paths: 4 of 27 exceptions match no path in any mode: set_multicycle_path at
    constraints/matariki_ifl_func.sdc:79, ... :82

The DAC's output multiplexers switch on ``vcxo_clk`` itself, and the timer starts a clock
that is used as data at its source, the ``vcxo_clk`` port, which a ``-from`` of the clock
does not name. The four exceptions now start at the port and match 26 paths each. The
line-out ones, which start at the divider's gate, match as before.

Scan links across domains
-------------------------

The first stitching ordered every flip-flop along one path across the core. The kit's scan
flip-flops put no condition on the scan enable in their timing checks, so every link was
timed in the functional mode too, and a link between two asynchronous clocks other than
``clk_core`` had no bound::

    placed WNS -4.46 ns: adc_data[7] (adc_clk) to u_core.u_li_rx.fall_half[6]/SCD (li_clk)
    early on the DEF: fail crossings/func: clk_core to li_clk: no bound on the paths to ...SCD

A false path to every scan input removed the bounds of the crossings that it overlapped and
left ``clk_lo`` with no timed path of its own, which the early run refused as a blanket. The
chains are now stitched by clock: the ``clk_core`` flip-flops form their body, and each other
clock's flip-flops go in as one group, falling-edge ones first, behind a lockup latch where a
rising-edge flip-flop comes before them. Every link then joins one clock, or another clock
and ``clk_core``, whose crossing is bounded.

==================================  =================  ==================
Figure                              one path           by clock
==================================  =================  ==================
Placed setup WNS (ideal clocks)     -4.46 ns           +1.02 ns
Early run on the placed DEF         FAIL               PARTIAL (pass)
Lockup latches                      0                  3
Chain lengths                       456 to 459         456 to 459
==================================  =================  ==================

The placer had also removed the ADC inputs' delay lines and the scan tail buffers as idle
buffers, which left the ADC capture 1.49 ns short of hold. Both are now kept.

Not checked here: the scan shift simulation, whose chain tracer refuses a falling-edge
flip-flop behind a rising-edge one even with a lockup latch between them.
