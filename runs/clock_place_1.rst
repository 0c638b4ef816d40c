clock_place_1: interleaver slots placed beside their banks
==========================================================

The line-order side of the interleaver and of the deinterleaver keeps one 24-bit slot for each codeword, and each
slot is clocked through a clock gate of its own (``g_hold`` and ``g_gather`` in ``ifl_interleaver``). In
``top_route_8`` the core clock's rising-edge registers spread over 0.472 ns at the slow corner, against the plan's
0.35 ns, and the late end was all slot registers::

    clock spread: top, north half, rising edge        1216 sinks, 2.668 to 3.057 ns, mean 2.810, spread 0.389 ns
    clock spread: top, south half, rising edge         738 sinks, 2.585 to 2.978 ns, mean 2.774, spread 0.393 ns

Cause
-----

The placer spread each slot along the bit lines, because the eight slots of a unit share their data nets and only
the gated clock ties one slot together. The 24 registers of a slot lay over about 90 x 250 um beside the east strip,
and the tree builder hung four levels of ``sg13g2_buf_2`` and ``sg13g2_buf_4`` behind each gate. Those buffers have
no group, so they stood outside the regions in the strip's channel, and the routed leaf nets ran back into the
region. Behind the gate of interleaver slot 6, the routed tree took 0.81 ns from the gate to the register
(``u_core.u_interleaver.g_hold.hold[6][11]``), and the slot registers arrived at 2.905 to 3.057 ns (interleaver) and
2.812 to 2.978 ns (deinterleaver), where every other register lay between 2.585 and 2.900 ns.

Fix
---

The macro stage now gives each slot a region and group of its own. The gates are found by their instance names
(``u_core.u_interleaver.g_hold.g_slot*.u_gate.u_gate`` and the deinterleaver's ``g_gather`` gates) and the
registers by following each gate's clock output, so gated registers added elsewhere do not enter. The boxes are
40.32 um wide, sized to fill 60% with the slot's own cells, and stacked at the east edge of the unit's region,
centred on the unit's two banks. The unit's region is cut around the column. The slots are not split between the
banks, because each slot takes the read word of whichever bank is being read in the interleaver, and feeds the write
word of either bank in the deinterleaver. The scan swap puts the replaced registers back into their slot's group,
and the tree stage puts each slot's tree buffers into it, so they are legalized inside the box. The tree is built
by the existing tree stage.

Three more changes were made on the way. In the first layout a scan lockup latch's link into
``u_core.u_spi.spi_miso`` kept 0.027 ns of hold at the fast corner in the shift and capture modes, where the
capture-mode repair on the placement's estimate had left 0.06 ns. That repair now keeps 0.08 ns in hand. The tree
stage also puts the buffers that it places beside slow clock gates and multiplexers into the region that they stand
in. The legalizer had moved the VCXO clock multiplexer's buffer 125 um away, to the north band's edge. Last, the
routed repair stage measures each SRAM clock pin's lead on the routed wires and puts a ``sg13g2_buf_2`` beside a pin
that leads by more than 0.3 ns. In ``quick_p3`` the tree stage had led interleaver bank 1 by 0.297 ns on its
estimate, and the routed wires made it 0.338 ns::

    FAIL sram lead: matariki_ifl slow u_core.u_interleaver.u_bank1.u_macro/A_CLK   clk_core  pin 2.073 ns, registers 2.411 ns (1966), lead 0.338 ns, outside 0.02 to 0.30 ns
    clock lead: u_core.u_interleaver.u_bank1.u_macro/A_CLK led by 0.345 ns slow and 0.147 ns fast when routed, a buffer beside it

A tighter bound of 0.26 ns at the tree stage was tried first (``quick_p5``). It brought that pin to 0.180 ns, but
the rebuilt tree led the egress FIFO's A_CLK by 0.311 ns where its estimate gave 0.192 ns, and the halves and the
hold cells went over their targets, so it was not kept.

Results
-------

Each layout was built by the whole top flow and timed by ``make top-signoff-quick``. The spread and the halves come
from ``make clock-spread`` on that run's parasitics at the slow corner, and the hold cells are counted in the final
database.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Spread (ns)
     - Halves (ps)
     - Hold cells
     - Setup (ns)
     - Hold (ns)
   * - ``top_route_8``
     - release 1.2
     - 0.472
     - 36
     - 445
     - +0.115
     - +0.052
   * - ``quick_p1``
     - slot boxes
     - 0.343
     - 47
     - 454
     - +0.132
     - +0.027
   * - ``quick_p2``
     - capture-mode margin 0.08 ns
     - 0.355
     - 59
     - 465
     - +0.125
     - +0.058
   * - ``quick_p3``
     - gate buffers in their regions
     - 0.335
     - 42
     - 452
     - +0.101
     - +0.063
   * - ``quick_p5``, not kept
     - SRAM lead bound 0.26 ns on the estimate
     - 0.337
     - 57
     - 474
     - +0.146
     - +0.064
   * - ``quick_p7``, kept
     - ``quick_p3`` with the routed lead trimmed
     - 0.335
     - 41
     - 462
     - +0.101
     - +0.063

The kept layout, ``quick_p7``, meets the plan's spread and halves and the release's hold-cell, setup and hold
targets, and every SRAM clock pin leads by 0.02 to 0.30 ns at both corners (``make phys-sram-lead`` on its
parasitics, 0.091 to 0.286 ns at the slow corner)::

    clock spread: top, north half, rising edge        1205 sinks, 2.450 to 2.722 ns, mean 2.564, spread 0.272 ns
    clock spread: top, south half, rising edge         749 sinks, 2.387 to 2.647 ns, mean 2.523, spread 0.261 ns

The slot registers now arrive at 2.495 to 2.560 ns (interleaver) and 2.425 to 2.647 ns (deinterleaver), within a
few picoseconds inside each slot. The late end is the uplink gate's leaves ``clkbuf_leaf_40`` to ``44`` of net
``_00297_``, which the tree builder put at the uplink region's south edge under the interleaver's ``pack`` and the
encoder's ``parity`` registers (2.72 ns). The early end is the destuffer's registers on the downlink gate's tree
(2.387 ns). ``quick_p3``'s layout came out the same when the flow was run again, and ``quick_p7`` reran only the
routed repair and the final stage on it.

The clock trees take 4.95 mW of the workload's power at the top (``signoff run --only power`` on ``quick_p7``'s
layout, ``make power-report``), against 4.81 mW in ``top_route_8``. The tree has 746 buffers and inverters where it
had 826, with about 105 fewer ``sg13g2_buf_2`` and 25 more ``sg13g2_buf_4``, and the rise was not traced further.
The partition's trees take 1.34 mW, from its own run, unchanged. The core side reads 25.74 mW by sign-off and
30.90 mW with the SRAMs at their counted accesses, from 25.58 and 30.74 mW.

Each change before the tree moves the figures by 10 to 20 ps, since it reshuffles the tree and the routes. The
kept layout has 15 ps of margin on the spread, 9 ps on the halves, 8 hold cells and 1 ps of setup.

Open
----

- Setup holds only 1 ps above the release's +0.10 ns, and the halves 9 ps inside their 50 ps.
- The clock trees take 0.13 mW more than in ``top_route_8``.
- The plan's hold repair section still gives the capture mode's margin as 0.06 ns, and its floorplan does not show
  the slot boxes.

Not checked
-----------

No whole sign-off run was made on these layouts, so sign-off's clocks check (port registers near the mean), the
gate-level simulation and the rest of the project's own checks were not run on them. On ``quick_p7`` the project's
clock-slew check passed in all six sessions (worst 0.141 ns at the slow corner) and the floorplan check passed on the
placed layout. The power report read the macro views of ``top_route_8``'s sign-off run, since the power-only run
writes none. The figures rest on the partition of ``rsdec_route_6``.
