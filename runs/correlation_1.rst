correlation_1: the chip top's routed timer against sign-off
===========================================================

In release 1.1 the chip top's routed repair stage (``flow/matariki_ifl/12_eco.tcl``) repaired on the placement's
estimate, because the flow's extraction, handed to its timer, had read the clock latencies about 0.8 ns above
sign-off's. This run finds why, lets the stage time its routed extraction, and adds ``make timing-correlation``,
which sets the flow's timer against sign-off's at placement, clock tree and route. The layout is release 1.1's
(``top_route_7``) up to ``9_test_hold``. The top's flow ran again from ``10_global_route`` on, and a later make of
every stage rebuilt stages 1 to 9 byte for byte equal to release 1.1's.

Cause
-----

Sign-off extracts the routed DEF once with the kit's rules, after it sets each via layer's resistance to the
technology LEF's (Cont 22 ohm, Via1 to Via4 20 ohm, TopVia1 4 ohm, TopVia2 2.2 ohm). It writes one SPEF a corner
with the capacitance scaled (``*C_UNIT 1.12 PF`` at the slow corner, ``0.88`` at the fast, ``1`` at the typical),
each holding the 14,268 nets that have wires, and times each mode and corner in a session of its own. The flow's
session has both corners loaded, and its extraction took all 14,334 nets, at one scale for both corners, with 2 ohm
vias.

The differences were taken out one at a time on release 1.1's routed database, in the flow's own session (both
corners, the committed SDC, clocks propagated). Latency is the mean arrival of the core clock's rising edge at its
1,601 rising-edge registers, midway between early and late, as sign-off measures it. Setup is the worst at the slow
corner and hold the worst at the fast corner, the forwarded outputs included.

.. list-table::
   :header-rows: 1

   * - Parasitics in the flow's session
     - Latency, slow
     - Latency, fast
     - Setup, slow
     - Hold, fast
   * - The extraction as the timer took it (release 1.1's finding)
     - 3.247 ns
     - 1.365 ns
     - -0.807 ns
     - -0.103 ns
   * - Only nets that have wires
     - 2.346 ns
     - 0.998 ns
     - +0.141 ns
     - +0.096 ns
   * - Capacitance scaled 1.12 and 0.88 by corner
     - 2.420 ns
     - 0.968 ns
     - +0.127 ns
     - +0.084 ns
   * - Via resistance of the LEF (the fixed stage)
     - 2.485 ns
     - 1.034 ns
     - +0.108 ns
     - +0.086 ns
   * - Sign-off's own SPEF files
     - 2.423 ns
     - 1.011 ns
     - +0.114 ns
     - +0.068 ns
   * - Sign-off itself (``top_route_7``)
     - 2.423 ns
     - 1.011 ns
     - +0.129 ns
     - +0.067 ns
   * - The placement's estimate (release 1.1's routed repair)
     - 2.421 ns
     - 1.100 ns
     - +0.078 ns
     - +0.151 ns

Leaving out the nets between ports and pads takes 0.90 ns off the mean at the slow corner, more than the whole 0.82
ns, which the other two causes partly offset. A port's net to its pad has no wire, since each pad meets its bond pad
by abutment. The flow's extraction still built one from the shapes of the pad cell's outside pin (70 by 3 um on six
layers) and of the bond pad, 1.62 pF on each of the 66 pad nets, on top of the pad pin's own capacitance in its
Liberty, which the timer adds anyway. Sign-off's extraction writes no such net. The SDC drives every input with a
``sg13g2_buf_8``, and every clock enters through a pad, so every clock's insertion grew by 0.8 to 1.0 ns. At the
core clock's port, slow corner (cap pF, slew, delay, time in ns)::

    flow:      1.8659    1.4606    1.0728    9.7534 ^ clk_core (in)
    sign-off:  0.2440    0.2056    0.1520    8.8326 ^ clk_core (in)

Scaling the capacitance by corner moves the mean by +74 ps at the slow corner and -30 ps at the fast. Sign-off times
the slow corner with maximum RC and the fast with minimum, where the flow read the nominal values at both.

The LEF's via resistance moves it by +65 ps at the slow corner and +66 ps at the fast. The platform's wire values
(``setRC.tcl``, which every stage sources through ``set_kit_rc``) write 2 ohm into each via layer of the technology,
and every stage's database keeps it. The extraction takes a via's resistance from its layer, so a net's resistors
summed to 0.18 times sign-off's (the median over all nets). With the LEF's values the median is 0.996.

These were ruled out. With sign-off's SPEF files, the flow's session with both corners loaded reads sign-off's core
clock mean within 1 ps at both corners, and the divided clock's (``clk_lo``) at 4.276 and 1.744 ns against
sign-off's 4.276 and 1.743 ns, so the corners do not mix here. Reading the SPEF before and after the SDC, as
sign-off does, and setting the analysis to on-chip variation moved no slack by 0.1 ps. The core clock pad's receiver
reads 0.1204 ns in both once its net is right, and both extract with the same rules file.

Fix
---

``read_routed_parasitics`` in the top's settings extracts with the LEF's via resistances and puts the platform's
values back for the estimates of repaired nets, writes the nets that have wires, and reads one copy of that SPEF for
each corner of the session with its capacitance scaled (``rc_corner_scale``, 1.12 slow and 0.88 fast). The routed
repair stage calls it before its repairs and after its routing, in place of the extraction that never reached its
timer, so setup, hold and the limits are now repaired on the routed wires. The settings change is those two
procedures and ``rc_corner_scale``. Nothing else in the settings, and no clock tree setting, was changed.

The stage's log on this run, on entry and at the end::

    routed parasitics: 14247 nets with wires, capacitance scaled by corner (slow 1.12 fast 0.88)
    worst slack max 0.32
    worst slack min 0.03
    routed parasitics: 14427 nets with wires, capacitance scaled by corner (slow 1.12 fast 0.88)
    worst slack max 0.32
    worst slack min 0.13

The stage excludes the forwarded outputs, so its setup reads +0.32 ns where sign-off's worst is one of them. The
hold repair now sees the fast corner as sign-off does (0.031 ns at ``u_core.u_adc_rx.i_fall[1]`` on entry, 10 end
points under the margin) and repairs to its 0.10 ns margin, which took 179 hold buffers where release 1.1's stage
took 17. The router left no violation.

Sign-off slack
--------------

``signoff run signoff/matariki_ifl.toml --only slack,electrical --out build/signoff/corr_1 -j 4`` on the new layout
(50 s), against release 1.1's whole run:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``top_route_7``
     - This run
   * - Setup, worst (func slow)
     - +0.129 ns (``lo_data[0]``)
     - +0.129 ns (``lo_data[0]``)
   * - Setup, func fast and typical
     - +0.545 and +0.366 ns
     - +0.545 and +0.366 ns
   * - Hold, worst (shift and capture fast)
     - +0.067 ns (ADC receiver to the ingress FIFO's SRAM)
     - +0.072 ns (lockup latch to ``u_core.u_spi.spi_miso``)
   * - Hold, func fast and slow
     - +0.067 and +0.112 ns
     - +0.124 and +0.112 ns
   * - ``rst_n`` to the line-in reset synchronizer, recovery under its 8.68 ns bound (func slow)
     - +2.582 ns
     - +1.694 ns
   * - Slack and electrical checks
     - PASS
     - PASS (60 of 60, 28 of 28)
   * - Hold cells at the top
     - 941 (12,008 um2)
     - 1,103 (13,441 um2)

Setup is unchanged and hold improved in every mode and corner, so both stay above the targets of this work (+0.10
and +0.05 ns). The added hold cells lengthen the reset pad's path to the line-in reset synchronizer, which keeps
1.69 ns of its crossing bound.

Correlation table
-----------------

``make timing-correlation`` times each stage twice. The flow's side is the stage's database with both corners in one
session, as the flow's stages load it after the tree (the placement stage itself loads only the slow corner), on the
placement's estimate before routing and on ``read_routed_parasitics`` after. Sign-off's slack check cannot time a
layout before routing (on the placed DEF it stops with ``extraction found no routed net``), and its early run keeps
clocks ideal and judges no slack. Sign-off's side is therefore its method rather than its run: one OpenROAD session
a corner with that corner's views alone, the layout read from its DEF, the committed SDC and propagated clocks, on
the stage's placement estimate before routing and on sign-off's own SPEF files of a run of the same DEF after. At
route the table script holds that side to the run's own figures, and it fails beyond 2 ps. On this run it matched to
the 0.1 ps (worst setup and hold at both corners, and each of 1,601 core clock sinks). Given the fast corner's SPEF
in the slow corner's session, it refused with ``sign-off's method reads setup 0.1602 ns where sign-off's report
gives 0.1286 ns``.

Mean clock arrival in ns, at the slow corner and then the fast. Before routing the two sides read the same estimate
and agree within 1 ps on every row, so only the flow's estimate at the clock tree stage is shown. Release 1.1's
routed repair timed that same estimate. At placement the clocks are ideal on both sides.

.. list-table::
   :header-rows: 1

   * - Branch
     - Clock tree estimate
     - Route, flow after
     - Route, sign-off
     - Route, flow with the whole extraction
   * - Core clock, north half
     - 2.425, 1.101
     - 2.510, 1.049
     - 2.450, 1.026
     - 3.266, 1.375
   * - Core clock, south half
     - 2.419, 1.102
     - 2.446, 1.010
     - 2.379, 0.986
     - 3.220, 1.349
   * - Behind the uplink gate
     - 2.452, 1.118
     - 2.536, 1.060
     - 2.470, 1.036
     - 3.290, 1.389
   * - Behind the downlink gate
     - 2.425, 1.100
     - 2.455, 1.020
     - 2.394, 0.999
     - 3.230, 1.356
   * - Free-running
     - 2.397, 1.089
     - 2.488, 1.033
     - 2.426, 1.010
     - 3.240, 1.359
   * - Core output branch
     - 1.127, 0.558
     - 1.067, 0.480
     - 1.064, 0.479
     - 1.903, 0.815
   * - Partition clock pin
     - 1.314, 0.599
     - 1.322, 0.558
     - 1.287, 0.545
     - 2.161, 0.905
   * - SRAM clock pins
     - 2.398, 1.095
     - 2.441, 1.010
     - 2.375, 0.986
     - 3.206, 1.345
   * - Core clock, all rising-edge registers
     - 2.421, 1.100
     - 2.485, 1.034
     - 2.423, 1.012
     - 3.247, 1.365
   * - ``clk_lo``
     - 4.201, 1.834
     - 4.337, 1.767
     - 4.276, 1.743
     - 5.277, 2.200
   * - ``li_clk``
     - 2.443, 1.091
     - 2.453, 0.973
     - 2.395, 0.954
     - 3.260, 1.347
   * - ``adc_clk``
     - 1.459, 0.621
     - 1.477, 0.592
     - 1.467, 0.589
     - 2.400, 0.991
   * - ``vcxo_clk``
     - 2.432, 1.126
     - 2.438, 0.981
     - 2.374, 0.960
     - 3.265, 1.358
   * - ``spi_sclk``
     - 1.307, 0.554
     - 1.327, 0.541
     - 1.313, 0.536
     - 2.200, 0.909

The routed timer now reads the gaps that the estimate missed: the halves lie 64 ps apart for it and 71 ps for
sign-off (6 ps on the estimate), and the uplink branch lies 81 ps behind the downlink branch for it and 76 ps for
sign-off (27 ps on the estimate).

Worst slack in ns by path group at route, slow corner and then fast. Release 1.1's timer is the placement's estimate
on its own layout, against sign-off's ``top_route_7``. The new timer is on this run's layout, against ``corr_1``.

.. list-table::
   :header-rows: 1

   * - Group and check
     - Release 1.1 timer
     - Sign-off, ``top_route_7``
     - New timer
     - Sign-off, ``corr_1``
   * - All groups, setup
     - +0.078, +0.488
     - +0.129, +0.545
     - +0.108, +0.536
     - +0.129, +0.545
   * - ``clk_core``, setup
     - +0.174, +3.259
     - +0.323, +3.625
     - +0.317, +3.598
     - +0.323, +3.611
   * - ``lo_clk``, setup
     - +0.078, +0.488
     - +0.129, +0.545
     - +0.108, +0.536
     - +0.129, +0.545
   * - ``dac_clk``, setup
     - +0.109, +0.528
     - +0.159, +0.570
     - +0.154, +0.569
     - +0.158, +0.570
   * - ``adc_clk``, setup
     - +5.610, +10.511
     - +5.809, +10.603
     - +5.102, +10.310
     - +5.128, +10.318
   * - ``li_clk``, setup
     - +3.625, +3.208
     - +3.619, +3.100
     - +3.674, +3.118
     - +3.619, +3.100
   * - All groups, hold
     - +0.062, +0.151
     - +0.112, +0.067
     - +0.080, +0.129
     - +0.112, +0.124
   * - ``adc_clk``, hold
     - +0.352, +0.152
     - +0.293, +0.067
     - +0.435, +0.152
     - +0.413, +0.147
   * - ``clk_core``, hold
     - +0.330, +0.151
     - +0.296, +0.097
     - +0.315, +0.129
     - +0.305, +0.124
   * - ``lo_clk``, hold
     - +0.062, +0.615
     - +0.112, +0.670
     - +0.080, +0.653
     - +0.112, +0.670

The whole table, placement and clock tree included, is ``build/correlation/latest/table.txt``. Release 1.1's rows
came from the same target on a copy of its layout (``CORRELATION_LAYOUT``, ``CORRELATION_SIGNOFF`` and
``CORRELATION_ROUTE_TIMER=estimate`` or ``whole``).

Differences over 50 ps
----------------------

- Clock latency at route, +58 to +67 ps at the slow corner on every branch of the core clock and on ``clk_lo``,
  ``li_clk`` and ``vcxo_clk`` (+19 to +25 ps at the fast corner). The flow's extractor gives the 583 clock nets 7.9%
  more capacitance in total than sign-off's (median +10.6%) on the same wires with the same rules, and all nets 2.8%
  more. Resistance agrees within 0.5%. With sign-off's SPEF files the same session reads sign-off's mean within 1
  ps, so the difference lies in the extractor alone. It also puts ``li_clk``'s capture later, +0.055 ns of setup.
- ``clk_lo`` and ``vcxo_clk`` setup, by 3.2 and 11.8 ns at route and by as much at the clock tree, ``vcxo_clk`` setup
  by 4.4 ns and ``clk_lo`` hold by 0.62 ns at placement. The flow's timer checks the forwarded clock ports' own
  output delays (``lo_clk`` against ``clk_lo`` and ``dac_clk`` against ``vcxo_clk``, 20% of the period) as data
  paths, +1.46 and +1.69 ns at route. Sign-off's timer does not time a clock port as data, so its worst in those
  groups lies at registers. This is a difference of what is timed, not of the latency.
- ``path delay`` and ``asynchronous`` setup, by 0.4 to 2.2 ns. The flow's timer files the recovery check of
  ``rst_n`` into ``u_core.u_clocks.u_line_in_reset.stage1``, which a ``set_max_delay`` bounds, in the asynchronous
  group, and sign-off's in the path delay group. The path itself reads +1.671 ns in the flow and +1.694 ns at
  sign-off.

The forwarded line-out clock's setup reads 20 ps worse in the flow (+0.108 against +0.129 ns). Its test multiplexer
``u_core.u_lo_clk_mux.u_mux`` has both data inputs on one net, and the flow's timer takes them as switching
together, 0.176 ns early delay against sign-off's 0.210 ns.

Open and not run
----------------

- Only sign-off's slack and electrical checks ran on the new layout. Its DRC, LVS, antenna, drop and record checks,
  the GDS, the hand-off views, the bus plan, the flat timing and the project's own checks were not run again, and
  the run table was not brought up to date.
- The routed repair keeps its 0.10 ns hold margin, which was set for the difference to sign-off's extraction at the
  fast corner. That difference is now about 5 ps on the worst hold. In a trial session, not signed off, a margin of
  0.05 ns took 70 hold buffers in place of 179.
- Sign-off leaves the forwarded clock ports' 20% output budgets untimed (above). Only the flow's timer reads them.

