top_route_6: clock receivers and the slew measure
=================================================

``top_route_5`` signed off the chip top, but its own clock-slew check failed at the slow corner on the nets of the
clock pads' receivers, and the item was open in ``tb/pending``. This run finds the cause in the check and in the
layout, mends both, and brings every own check to a pass.

Slew measure
------------

The check read the receiver's output and its load as two different edges::

    FAIL clock slew func slow_1p08V_125C: u_pad_clk_core.u_pad/p2c (sg13g2_IOPadIn) clock clk_core fall 0.203 ns > 0.150 ns
    FAIL clock slew func slow_1p08V_125C: clock_pad_buffer4450/A (sg13g2_buf_8) clock clk_core fall 0.152 ns > 0.150 ns

The pad library measures slews between 10% and 90% of the swing, the standard cells between 20% and 80%. The timer
reports each pin's slew in the measure of its own library and converts it between a driver and a load from
different libraries, so 0.203 ns at the receiver is 0.152 ns at the buffer, one edge. The SRAMs' library uses 30%
to 70% with a derate of 0.5, so their clock pins read a third more than the same edge in the cells' measure. The
limit was set for the trees, which are built of standard cells, so the check now converts every pin's slew to the
measure of the library that holds most tree pins (the standard cells) before it compares, and logs both figures
for each converted pin over the limit. Read that way, ``top_route_5`` had two pins over, both at the slow corner:
the core clock's pad buffer (0.152 ns) and the ADC clock's multiplexer (0.166 ns).

Receiver loads
--------------

The receiver's edge grows with its load, about 1.7 ns/pF in the pad's measure at the slow corner, and both nets
carried a long wire:

* The core clock's pad buffer had been put under the pad, inside the north band's region, and the legalizer, which
  keeps cells without a group out of the regions, moved it 110 um east to the region's edge. The receiver's net
  carried 13 fF of wire. The buffer now joins the north band's group and stays under the pad.
* The ADC clock's multiplexer lies in the north band and the ingress FIFO's SRAM lies between it and the pad, so the
  receiver drove 270 um of wire (28 fF). A ``sg13g2_buf_4`` now stands on the nearest free row above the SRAM and
  drives that wire.

Both changes are in the clock tree stage, after the tree is built, and the later stages ran again from it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_route_5``
     - ``top_route_6``
   * - Worst clock-path slew, slow corner, cells' measure
     - 0.166 ns (ADC clock multiplexer)
     - 0.141 ns (receivers of ``adc_clk``, ``li_clk`` and ``vcxo_clk``)
   * - Core clock receiver, pad's measure / cells' measure
     - 0.203 / 0.152 ns
     - 0.187 / 0.140 ns
   * - ADC clock receiver, pad's measure / cells' measure
     - 0.221 / 0.166 ns
     - 0.188 / 0.141 ns
   * - Clock-slew check, sessions passed
     - 4 of 6
     - 6 of 6
   * - Setup slack, worst (func slow, ``lo_data[0]``)
     - +0.109 ns
     - +0.110 ns
   * - Hold slack, worst (fast, destuffer to the egress FIFO's SRAM)
     - +0.033 ns
     - +0.052 ns
   * - Power, workload
     - 90.06 mW
     - 90.07 mW

The whole sign-off of the new layout, with ``--record``::

    PASS  slack        60 of 60 items passed
    PASS  clocks       24 of 24 items passed
    PASS  electrical   28 of 28 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          24 of 24 items passed
    SIGNOFF PASS matariki_ifl: 31 passed; not applicable: frozen, faults, record

IR drop is 0.35% on VDD and 0.32% on VSS, coverage 98.6% of lines and 98.0% of branches, and the mutant check
caught 27 of 30 and 17 of 20 in control logic.

The own checks then passed, but for the bus plan check, whose committed plan still came from ``top_route_5``. The
plan was written again from this run. Its digest of the sign-off timing file now leaves out the checkout's folder,
because the file names the constraints by full path, and two checkouts of one commit had given two digests. Every
own check of the top then passed: 14 of 14, with the clock-slew check at 6 of 6 sessions.

The kit's antenna deck, run by hand in the stricter form that counts no diode (a diode that only a higher metal
joins otherwise passes the gate), gave no marker on the GDS of this layout nor on the partition's (``rsdec_route_4``).
That form is not part of ``make signoff``.

Release run
-----------

``make signoff`` ran on a clean checkout of commit b9515fb with an empty build folder, in 83 minutes at 4 threads.
Both routed DEFs were identical, byte for byte, to this run's::

    ifl_rsdec: SIGNOFF PASS ifl_rsdec: 29 passed; not applicable: lock, frozen, levels, goals, faults; own checks: 5 passed, 0 pending, 0 failed
    PASS  rebuilt      5 of 5 items passed
    PASS  record       18 of 18 items passed
    matariki_ifl: SIGNOFF PASS matariki_ifl: 31 passed; not applicable: lock, frozen, faults; own checks: 14 passed, 0 pending, 0 failed
    signoff: 0 of 3 steps failed

The lock check has no reference copy of the locked limits in a clean checkout, so it was not applicable there. It
passed in this run's working tree. CI (``bash .ci/run``) passed on a clean checkout of b9515fb with an empty HOME:
20 passed, 0 failed.
