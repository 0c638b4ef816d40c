top_route_5: clock slew, balanced tree, tie cells and the routed repair stage
=============================================================================

``top_route_4`` signed off the chip top, but a read of the layout found five causes to mend at their source: the
solver's unused elements (``rsdec_route_4``), tie cells driving loads across the die, no clock-path slew limit in
any SDC, a clock tree that spread the core registers over 0.38 ns with a falling-edge register at 3.16 ns, and a
hold margin of 9 ps at the fast corner. Each change below was judged with ``signoff run --only
slack,electrical,clocks`` and the project's slew and spread reports on a routed layout before the whole sign-off.

Tie cells
---------

The routed top had one tie-high cell behind 28 repeaters driving 17 synchronizer D pins over 5,276 um, and a
tie-low behind 26 repeaters. Every constant load now gets its own tie cell after global placement, beside the
load, so that no repair sees a long net. Repair still put buffers and inverters on three tie nets after that, so the
stage ahead of routing replaces each such chain by a tie cell at every load, in the load's region. The routed top
has 992 tie cells, none driving more than one load or a buffer, the longest tie net is 24 um, and the bus plan
lists no tie net.

Clock-path slew
---------------

Every mode's SDC now limits the clock-path slew to 150 ps, and the own slew check reads every tree pin at every
corner and mode. On the first layout with the limit, 122 pins were over it at the slow corner: the clock
multiplexers and the divider's gate at their smallest size driving roots of the largest size, leaf drivers across
the north band, and the clock gates, which the kit has in one size only. The tree builder now picks its own roots,
those cells are sized up before the tree, every tree driver whose placed edge passes 110 ps is sized up after it,
and a slow clock gate gets a small buffer beside it. The clock pad's receiver drives one buffer beside the pad.

What remains over the limit is the net of each clock pad's receiver at the slow corner::

    FAIL clock slew func slow_1p08V_125C: u_pad_adc_clk.u_pad/p2c (sg13g2_IOPadIn) clock adc_clk fall 0.222 ns > 0.150 ns
    FAIL clock slew func slow_1p08V_125C: u_pad_clk_core.u_pad/p2c (sg13g2_IOPadIn) clock clk_core fall 0.202 ns > 0.150 ns
    FAIL clock slew func slow_1p08V_125C: u_core.u_clocks.u_adc_clk_mux.u_mux/A0 (sg13g2_mux2_2) clock adc_clk fall 0.167 ns > 0.150 ns
    FAIL clock slew func slow_1p08V_125C: clock_pad_buffer4450/A (sg13g2_buf_8) clock clk_core fall 0.152 ns > 0.150 ns
    clock slew: func typ_1p20V_25C: 0 over the limit
    clock slew: func fast_1p32V_m40C: 0 over the limit

The kit's input receiver, the same in every pad cell that has one, falls in 0.208 ns into its smallest tabulated
load (0.024 pF) at the slow corner, so no tree behind it can meet 150 ps on that net. The item is listed in
``tb/pending``. The scan enable had a chain of small buffers whose far end switched in 3 ns, which sign-off's
electrical check found once the constraints changed, because every mode holds ``scan_en`` constant and no repair
saw its slew. It is now buffered as a tree with its constant lifted.

Clock skew
----------

The flat report's 0.82 ns for ``clk_core`` in ``top_route_4`` was the distance from the earliest rising-edge register
to the divider's falling-edge register, which starts ``clk_lo``. The rising-edge registers of both levels spread
over 0.384 ns, and the north half's mean came 73 ps after the south half's. The cause was the tree builder's skew
limit of 0.15 ns, which it spent on registers clocked early or late for slack (its report: "193 ps are kept back
for ... a tree with skew on purpose"). Built without skew on purpose, and with the slow drivers sized up, the
spread is 0.23 ns and the halves' means are equal to 1 ps. The implementation plan states the target of 0.35 ns and
gives the breakdown by group.

Routed repair stage and forwarded outputs
-----------------------------------------

A new stage (``12_eco``) repairs limits, setup and hold on the extracted routed layout at both corners and routes
the changed nets. It takes out no buffer and makes no cell smaller, since the hold cells of the test modes serve
paths that the functional mode holds constant: a first version that allowed both removed 252 buffers and left
scan-input hold at -2.36 ns. It keeps 0.1 ns of hold in hand, because sign-off's fast-corner extraction read the
ADC inputs' hold 60 ps thinner than the stage's own. The forwarded outputs' multiplexers are held beside their pads
while repairs run, and the forwarded line-out clock passes one small buffer ahead of its pad driver, which split
the window's slack between setup (0.011 ns before) and hold (0.27 ns before).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_route_4``
     - ``top_route_5``
   * - Setup slack, func slow
     - +0.081 ns
     - +0.109 ns
   * - Hold slack, worst
     - +0.009 ns, ``adc_data[0]`` to ``u_adc_rx.i_fall[0]`` (fast)
     - +0.033 ns, ``u_destuffer.assembly[0]`` to the egress FIFO's SRAM (fast)
   * - Forwarded line-out window, slow
     - setup +0.081 ns, hold +0.038 ns
     - setup +0.109 ns, hold +0.177 ns
   * - Rising-edge ``clk_core`` spread, both levels, slow
     - 0.384 ns
     - 0.227 ns
   * - Hold buffers (``hold*`` cells)
     - 943
     - 845
   * - Clock buffers
     - 626
     - 606
   * - Clock power (workload)
     - 4.63 mW
     - 4.58 mW
   * - Tie nets into a buffer or inverter
     - 2 (5,276 and 3,079 um)
     - 0, longest tie net 24 um
   * - Clock-tree pins over 150 ps
     - 122 at the slow corner (no limit in the SDC then)
     - 7, the receiver nets, at the slow corner only

Release run
-----------

``make signoff THREADS=8`` ran on a clean checkout of commit 1facbfa with an empty build folder. It built both
levels, signed the partition off and stopped at the top's hand-off step, whose scripts still read the top's final
database under the stage name it had before the routed repair stage came in. The working tree had kept a database
of that name from an earlier layout, so the chip's committed timing models had been written from it. The scripts
now read ``13_final``, the timing models were written again from the final layout, and ``make signoff`` ran again in
the same clone on commit 84d3ac9, whose flow, RTL and constraints are those of 1facbfa, so make rebuilt no layout::

    SIGNOFF PASS ifl_rsdec: 29 passed; not applicable: lock, frozen, levels, goals, faults; own checks: 5 passed, 0 pending, 0 failed
    PASS  rebuilt      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS matariki_ifl: 31 passed; not applicable: lock, frozen, faults

The top's own checks then ran on the final layout and netlists: 12 passed, the clock-slew check failed on the
receiver nets only and counted open through ``tb/pending``, and the bus plan check failed on one line, the hash of
the sign-off timing file. The committed plan had been written from a run of the slack check alone, whose timing
file differs from the whole run's in content but not in any figure of the plan (the routed DEFs were identical, to
the byte). The plan was written again from the release run's timing file, and ``make bus-plan-check`` then passed
in the same clone. CI (``bash .ci/run``) passed on a clean checkout of 84d3ac9 with
an empty HOME: 20 passed, 0 failed.
