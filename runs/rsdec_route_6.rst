rsdec_route_6: the partition of release 1.2
===========================================

This run builds the partition for release 1.2. Its RTL changes in one place: the codeword buffer's read enable now
follows its macro enable, as in every single-port SRAM wrapper, because an idle macro with the read enable high
draws energy on each clock edge. The clock tree stage clocks the codeword buffer ahead of the registers, and the
extracted layout and its views are timed through a parasitics file read back by the timer. The constraints and the
targets are as in ``rsdec_route_5``.

Codeword buffer clock
---------------------

After the tree is built, the buffer's clock pin moves up the tree until it leads the registers' mean by 0.2 ns at the
slow corner and 0.08 ns at the fast one, within the plan's 0.3 ns (``flow/common/clock_lead.tcl``). One buffer was
enough::

    clock lead: u_buffer.u_macro/A_CLK 1 buffers up, lead 0.201 slow, 0.081 fast ns

On the final layout the SRAM lead check reads 0.247 ns at the slow corner and 0.104 ns at the fast one, with
parasitics extracted in its session (``runs/hold_and_lead_1.rst``). ``rsdec_route_5`` had 0.094 and 0.045 ns from
the tree as built.

Hold cells
----------

``make hold-cells-partition`` classes the partition's 70 hold cells (88 in ``rsdec_route_5``) in its two modes at both
corners. 62 stand on the codeword buffer's inputs, whose own hold times exceed the paths from the registers beside
it. The other 8 serve only the repair's margin::

    SRAM             short path               func fast           62
    flip-flop D      margin only              func fast            6
    port             margin only              func fast            2

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran in the working tree and gave SIGNOFF PASS with 29 checks passed, the lock
among them, and every own check passing (8 of 8). The run's figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rsdec_route_5``
     - ``rsdec_route_6``
   * - Setup, slow corner (ns)
     - +2.536
     - +2.628
   * - Hold, every mode and corner (ns)
     - +0.066
     - +0.077
   * - Cells at synthesis / placed
     - 13,617 / 15,106
     - 13,617 / 15,131
   * - Power on the chip's workload (mW)
     - 6.70
     - 6.18
   * - Codeword buffer power (mW)
     - 1.44
     - 0.84
   * - Static IR drop
     - 0.031%
     - 0.027%
   * - Hold cells
     - 88
     - 70

Most of the 0.52 mW is the codeword buffer's, and most of that is not a real saving. The buffer still reads and
writes one word every four cycles, as in ``rsdec_route_5``. Sign-off's power takes the probability of each of the
macro's access states as the product of its enable pins' own probabilities. With the read enable high whenever no
write was made, that product put the buffer in its read state in 28% of the cycles (the true share is 25%), and with
the read enable following the macro enable it puts it there in 9%. ``make power-report`` counts the accesses from the
same activity and prices them at the Liberty's energies (26.0 pJ a read and 33.4 pJ a write at the typical corner),
which gives about 1.7 mW for the buffer in both runs. The idle macro's own saving is about 0.03 mW. The views of this
layout are committed in ``views/ifl_rsdec/``.
