Clock gates on the chip top's registers
=======================================

Release 1.2 clocked every register of the register block, the destuffer and the encoder in every cycle, and its
registers took 9.48 mW and its clock trees 4.81 mW of the workload's power at the typical corner. This run gates the
clocks of the register groups that hold their value over long runs of cycles. Each gate is the project's clock gate
wrapper, opened by exactly the group's load condition, or by the union of the conditions where one gate serves
several registers that keep their own. Its test enable is ``scan_en``, so every gated register shifts in shift mode
and the chains stay whole. A register that loads in most cycles keeps its clock.

Each new gate also opens while its reset is asserted. The chip bench starts in reset, and its simulator sees no
reset edge there, so a register on a closed clock never took a reset value other than zero. The first bench run
without that term failed every test (register 02 read 0000 for 0007, and the destuffer's sample count started at
zero). The asynchronous reset holds the registers in any case, so the term changes nothing at the ports.

Load duty
---------

The duty is the share of its clock's cycles in which a group loads, counted over the whole of the chip bench's
workload run (``+test=workload``, 365.2 us, 42,069 core cycles and 13,952 line-in cycles) on the RTL in the
simulator, with a counting module bound to each gate's enable and to each kept group's load condition. The counting
module is not part of the repository. Duties while traffic flows are higher than the run's average for the downlink,
which waits about 40 us for lock.

``make load-duty`` regenerates these duties into ``build/power/load_duty.txt``, where a gated group's figure is the
``rst_n high`` column, since each gate's enable is also high during reset.

===============  ==============================================  ====  ==========  =====  ===================================
Unit             Register group                                  Bits  Duty        Clock  Reason
===============  ==============================================  ====  ==========  =====  ===================================
ifl_regs         control, domain reset, interrupt enable, gains  24    0.00%       gated  written over SPI only
ifl_regs         telemetry to send                               128   0.02%       gated  written over SPI only
ifl_regs         interrupt status                                8     0.005%      gated  loads on events and clears
ifl_regs         five counters                                   80    0.40%       gated  loads on codewords, frames, errors
ifl_regs         interrupt pin register                          1     100%        kept   loads every cycle
ifl_destuffer    justification copies and vote                   26    0.12%       gated  three bytes a frame
ifl_destuffer    telemetry collection                            128   0.62%       gated  16 bytes a frame
ifl_destuffer    published telemetry and sample count            138   0.04%       gated  once a frame
ifl_destuffer    byte register and position                      31    73.8%       kept   every decoded byte
ifl_destuffer    sample assembly                                 24    63.1%       kept   every sample byte (80% in traffic)
ifl_rs_encoder   parity register                                 128   99.5%       kept   data and parity bytes
ifl_rs_encoder   parity count                                    5     6.6%        kept   saves less than a gate costs
ifl_sample_fifo  ingress read capture                            24    25.2%       gated  one read per sample
ifl_sample_fifo  egress read capture                             24    77.6%       kept   the DAC reads in nearly every cycle
ifl_interleaver  bank read captures (uplink, two banks)          64    11.6-12.2%  gated  one read per word
ifl_interleaver  write and read positions, word register         57    94.6-99.5%  kept   every byte
ifl_interleaver  bank read captures (downlink, two banks)        64    9.7-10.4%   gated  one read per word
ifl_interleaver  word register (downlink)                        32    21.3%       gated  once per word
ifl_interleaver  write address (either order)                    9     21.3-25.0%  kept   small
ifl_li_rx        eight FIFO entries                              192   12.5%       gated  one entry per line word
ifl_framer       held sample bytes                               16    26.6%       gated  once per sample
ifl_framer       frame fields                                    11    0.58%       kept   small, left for a later change
ifl_framer       byte position                                   13    99.5%       kept   every byte
ifl_frame_sync   recent bytes                                    56    99.4%       kept   every byte
===============  ==============================================  ====  ==========  =====  ===================================

The gates add 22 clock gate cells to the 18 of release 1.2. The write and read side pointers, synchronizers and
pipeline stages of every unit load in every cycle and keep their clocks.

Power
-----

``signoff run signoff/matariki_ifl.toml --only macros,power`` on the new layout, read by ``make power-report``
(typical corner, the chip bench's workload), against release 1.2 (``top_route_8``)::

    Core side (all but the pad cells): 21.50 mW of 77.92 mW; target at most 30.0 mW, met
    Core side with each SRAM at its counted accesses: 26.66 mW; target at most 30.0 mW, met

====================================  =====================  =====================
Figure (mW)                           ``top_route_8``        this run
====================================  =====================  =====================
Whole chip                            82.00                  77.92
Core side                             25.58                  21.50
Core side, SRAMs at counted accesses  30.74                  26.66
Registers                             9.48                   6.45
Clock-tree buffers and inverters      4.72                   3.74
Clock gates and multiplexers          0.09                   0.14
====================================  =====================  =====================

By unit, as registers, clock cells of the unit and the unit's total with its SRAMs. The tree's buffers are not shared
out among the units:

==================  =====================  =====================
Unit                ``top_route_8``        this run
==================  =====================  =====================
u_regs              1.099, 0.000, 1.099    0.014, 0.007, 0.021
u_destuffer         1.623, 0.000, 1.623    0.417, 0.005, 0.422
u_encoder           1.136, 0.000, 1.136    1.121, 0.000, 1.121
u_ingress_fifo      0.433, 0.000, 1.614    0.369, 0.004, 1.556
u_interleaver       0.910, 0.016, 1.537    0.701, 0.020, 1.333
u_deinterleaver     0.994, 0.020, 1.462    0.700, 0.028, 1.177
u_li_rx             0.879, 0.000, 0.879    0.763, 0.008, 0.771
u_framer            0.335, 0.000, 0.335    0.289, 0.005, 0.293
u_egress_fifo       0.342, 0.000, 1.083    0.342, 0.000, 1.083
==================  =====================  =====================

The line-in entries fell less than their duty suggests (0.279 to 0.169 mW), because each entry's data pins still
switch on every write.

Timing
------

The layout was built from the new RTL with ``make top-final`` and timed with ``make top-signoff-quick`` (slack and
electrical, every mode and corner), both passing::

    PASS  slack        60 of 60 items passed, 60 s
    PASS  electrical   28 of 28 items passed, 60 s
    figures: period_ns=8.6806 setup_slack_ns=0.15964 hold_slack_ns=0.026114

Worst setup is +0.160 ns at the slow corner (+0.115 ns in ``top_route_8``), on the line-out port. Worst hold is
+0.026 ns at the fast corner in the shift and capture modes, on the ingress FIFO's pointer synchronizer, and
+0.041 ns in the functional mode (+0.052 ns in ``top_route_8``). The layout carries 497 hold cells, against 445.
Every gate's enable pin is timed in every mode. Over the 40 gates at the slow corner the least setup slack is
+1.930 ns in the functional mode (the downlink reset synchronizer to the destuffer's publish gate) and +33.85 ns in
the shift and capture modes, and the least hold slack at the fast corner is +0.425 ns.

Function
--------

* ``signoff run signoff/matariki_ifl.toml --only design,bench``: design 14 of 14, bench 14 of 14, coded
  921.6 Mb/s and samples 737.28 Mb/s.
* ``make latency-word-rtl``: uplink 9.50 and downlink 12.00 cycles, constant at all 1635 byte positions.
* ``make own-sims``: passed, with every fault case refused.
* ``make scan-matariki_ifl`` on the final netlists: eight chains of 455 to 458 flip-flops, 25,674 bits compared,
  0 mismatches.
* Unit benches in the simulator with new file lists that add the clock gate (the locked lists name no gate):
  ``ifl_destuffer_gated.f``, ``ifl_li_rx_gated.f``, ``ifl_sample_fifo_gated.f``, ``ifl_framer_gated.f`` and the
  existing ``ifl_interleaver_gated.f`` all pass, as does the unchanged encoder's own list.

Failed and not checked
----------------------

``make phys-sram-lead`` with this run's slow and fast parasitics fails at the slow corner. Two SRAM clock pins lead
the mean of the core clock's registers (2.725 ns) by more than the plan's 0.30 ns::

    FAIL sram lead: matariki_ifl slow u_core.u_egress_fifo.u_ram.u_macro/A_CLK     clk_core  pin 2.334 ns, registers 2.725 ns (1966), lead 0.391 ns, outside 0.02 to 0.30 ns
    FAIL sram lead: matariki_ifl slow u_core.u_interleaver.u_bank1.u_macro/A_CLK   clk_core  pin 2.308 ns, registers 2.725 ns (1966), lead 0.417 ns, outside 0.02 to 0.30 ns

The clock tree stage sets each lead on its placement estimate, and the registers' mean arrival moved with the new
gates. That stage's lead targets must be set again for this layout. The whole sign-off run was not made, so gate
simulation, equivalence, the RTL match, crossings, mutants, coverage, DRC, LVS and IR drop are unchecked on this
layout, as are ``latency-word-netlist``, the clock slew and spread checks and the other own checks of the final
layout.
