top_route_3: chip top with output pad drivers and reset trees, through make signoff-matariki_ifl
===============================================================================================

The layout of ``top_route_2`` missed output setup on the core outputs and the forwarded buses, recovery behind the
downlink reset synchronizer and line-in hold in both scan modes. Each was read on its paths before it was changed,
and each change was judged with ``signoff run --only slack,electrical`` on a routed layout before the whole sign-off.

Core outputs
------------

The worst path in ``top_route_2`` runs from ``u_core.u_frame_sync.state[1]`` to ``lock``::

     2.5360 ^ u_core.u_frame_sync.state[1]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)
     2.9452 ^ u_core.u_frame_sync.state[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
     3.5426 ^ rebuffer2429/Y (sg13g2_inv_8)
     8.0373 ^ u_pad_lock.u_pad/pad (sg13g2_IOPadOut16mA)
     6.6945   data required time
    -1.3429   slack (VIOLATED)

A core output keeps 20% of the period outside the chip, which leaves 6.69 ns after the clock edge. The pad takes
4.4 to 4.7 ns of that into 10 pF, the register and its wire 0.4 to 1.0 ns, and the tree 2.5 ns. Three attempts were
made on the core outputs.

1. Earlier clock. With the clock nets between the tree's buffers routed and priced on Metal5 and TopMetal1
   (``set_routing_layers -clock``), the mean arrival at the ``clk_core`` registers after the tree and repair rose
   from 2.78 ns to 3.08 ns, and ``lock`` went from -1.38 to -1.60 ns in the placed estimate. A non-default rule on
   every level gave the same figures. Larger tree buffers only (``sg13g2_buf_8`` and ``sg13g2_buf_16``, 400 um
   apart) spread the arrivals from 1.21-2.95 ns to 1.86-3.70 ns, and ``lock`` fell to -1.98 ns. Skew on purpose
   (``-useful_skew`` or ``-may_skew`` of 0.25 ns) changed no arrival at the port registers. The tree stays as it was.
2. Stronger pads. The kit's tables at the slow corner give, into 10 pF from a 0.1 ns edge, 4.27 ns rise and
   4.05 ns fall for the 16 mA pad and 5.10 ns and 4.77 ns for the 30 mA pad, so the 30 mA pad would lose 0.7 to
   0.8 ns. The RTL keeps the 16 mA pad.
3. Registers beside their pads, and a sharp edge at every pad. The ``irq`` and ``vcxo_ctl`` registers are moved
   next to their pads before repair, and each output pad is driven by a ``sg13g2_buf_8`` beside it. The pad's rise
   grows by about 0.3 ns between a 0.1 ns and a 0.75 ns input edge.

Forwarded outputs
-----------------

``lo_data`` and ``dac_data`` missed by up to 0.56 ns. Their data leaves through a ``sg13g2_mux2_1`` and a test
multiplexer that drove 50 to 140 fF, so the pad saw a 0.5 to 0.8 ns rising edge and rose 0.9 ns later than the
forwarded clock's pad fell. The timer counts these multiplexers as clock network, so repair left them alone. They are
now ``sg13g2_mux2_2``, and the pad buffers above sharpen both the data's and the forwarded clocks' edges.

Recovery and the scan modes
---------------------------

The downlink reset reached ``u_core.u_vcxo_loop.error[5]/RESET_B`` through a chain of 40 buffers (7.6 ns), each
driving a few registers and the next buffer, which setup repair had left. After setup repair the flow now takes the
buffers off every domain reset net (11 to 211 a net) and buffers the loads again as a fanout tree.

In shift mode the path from ``li_data`` to the line-in capture registers' D pins is cut, since every flip-flop takes
its scan input. A hold-only cut from these ports was refused by the early constraint check (a clocked port keeps its
hold check). In capture mode the tester applies the line-in bus at 20% of the period and holds it around the capture
pulse, which the capture SDC and the configuration state as its input time for hold.

Fill
----

TopMetal fill now keeps 3.5 um from drawn shapes. A separation check of the new GDS finds no TopMetal1 or TopMetal2
tile within 3 um of a drawn shape and no fill shape off the 5 nm grid. The Activ and GatPoly tiles have no room
left, since the rows hold decap cells.

Quick runs
----------

Each figure is the slow corner of ``signoff run --only slack,electrical`` on a routed layout, electrical passing in
every run.

=============================================  =========  =========  =========  =========  ==========
Layout                                         ``lock``   ``irq``    vcxo_ctl   forwarded  recovery
=============================================  =========  =========  =========  =========  ==========
``top_route_2``                                -1.343     -1.270     -0.987     -0.528     -0.130
registers at pads, reset trees, ``mux2_2``     -1.246     -0.583     -0.682     -0.069,    +1.037
                                                                                 hold -0.097
pad buffers on the forwarded data              -1.231     -0.591     -0.671     -0.011,
                                                                                 hold -0.017
and on the forwarded clocks                    -1.215     -0.591     -0.667     +0.126,
                                                                                 hold +0.045
and on ``lock``, ``irq`` and ``vcxo_ctl``      -1.148     -0.579     -0.655     +0.109,
                                                                                 hold +0.039
=============================================  =========  =========  =========  =========  ==========

The scan-mode hold went from -2.13 ns to +0.085 ns at the slow corner and +0.038 ns at the fast corner, and the
typical corner's output setup from -0.012 ns to +0.35 ns.

Whole sign-off
--------------

The layout with all of the above (the last row of the table) was started through ``make signoff-matariki_ifl`` with
``--record``. Its timing is that of the quick run: output setup -1.148 ns at ``lock``, 3 of 29 outputs, -2.38 ns in
all; hold +0.039 ns at ``lo_data[8]``; recovery met; every scan-mode and fast-corner check met. LVS inputs, routing,
placement, antenna, equivalence, structure and the power grid passed.

It failed one new item, in the crossing check::

    fail reset/rst_n: rst_n to u_core.u_clocks.u_downlink_reset.stage1: stage 1 of 2
    (u_core.u_clocks.u_downlink_reset.stage1) must feed one flip-flop of its own clock and nothing else, and feeds
    u_core.u_clocks.u_downlink_reset.stage2, u_core.u_rsdec.scan_in[1]

The stitcher had put the partition's segment of chain 1 right behind the synchronizer's first stage. It now steps the
segment back past any synchronizer stage. A layout from the fixed flow passed the crossing check in a quick run
(13 of 13), and missed hold into the ingress FIFO's data pins by 12 ps at the fast corner, which a hold repair margin
of 0.15 ns in place of 0.1 ns mended: that layout's quick run met hold in every mode (+0.056 ns) and electrical, with
``lock`` at -1.029 ns, ``irq`` at -0.637 ns and ``vcxo_ctl`` at -0.587 ns.

Two checks ended in ERROR for causes outside the top's layout. The coverage check's RTL run of the SPI test stopped
on the bench's own assertion (``dac_data or dac_frame changed at 87357.218 ns, last dac_clk edge at 87356.392 ns``),
on RTL and bench sources that changed while the run was being prepared. LVS found no passing report of the partition
to take its inside from (``nothing shows that this macro is clean``), since the partition's own sign-off was running
again at the time and empties its report first. The mutant check is open on its listed tool fault.

Not seen by the deadline: the DRC, macros, gate-level simulation, IR drop, bench and record checks, the verdict, the
project's own checks after the run, and so no ``runs/signoff.csv`` row. Whether the fill changes clear Offgrid, NW.b1
and TM2Fil.c is therefore shown only by the separation and grid checks of the GDS above, and the density rows stay
open.
