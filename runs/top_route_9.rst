top_route_9: clock gates, slot boxes and a routed balance of the core clock
==========================================================================

This run builds the chip top for release 1.3 on the partition of ``rsdec_route_6``, whose layout does not change.
It takes the clock gates of ``runs/clock_gates_1.rst`` and the slot boxes of ``runs/clock_place_1.rst`` into one
layout, and adds a balance of the core clock's halves and leaves on the routed wires. Sign-off now counts every
SRAM access through the generated ``[power]`` tables of both levels. The ports, the constraints' budgets and the
latencies are those of ``top_route_8``.

Core clock
----------

The slot boxes alone gave a rising-edge spread of 0.335 ns with the halves 41 ps apart, on the RTL of release 1.2.
With the clock gates added, the same flow gave 0.431 ns and 129 ps. The branches behind the gates are balanced on
the placement's estimate, and the routed wires made the whole downlink branch and the south half's free registers
0.09 ns earlier than that estimate, while the uplink branch and the register block stayed where the estimate put
them::

    u_core.u_uplink_gate      321 sinks, 2.431 to 2.577 ns, mean 2.511   (estimate 2.497)
    u_core.u_downlink_gate    220 sinks, 2.266 to 2.405 ns, mean 2.348   (estimate 2.438)
    south half, ungated       157 sinks, 2.326 to 2.487 ns, mean 2.398   (estimate 2.490)

The tree builder reports that it already balances gated branches against the rest (``-balance_levels`` changed
nothing). The repair stage on the routed layout therefore measures the two halves with the router's extraction and
delays the largest branches of the early half by one ``sg13g2_buf_4`` each, then puts one buffer ahead of each leaf
whose earliest register lies more than 0.31 ns below the latest. In this run two branches (587 registers) and 19
leaves were delayed. ``make clock-spread`` with sign-off's parasitics, slow corner::

    clock spread: top, north half, rising edge        1207 sinks, 2.398 to 2.698 ns, mean 2.531, spread 0.300 ns
    clock spread: top, south half, rising edge         747 sinks, 2.412 to 2.643 ns, mean 2.529, spread 0.231 ns
    clock spread: memory clock pins                      6 sinks, 2.240 to 2.357 ns, mean 2.305, spread 0.118 ns

The latest registers are the interleaver bank 0 read capture (2.69 ns), whose gate stands at the bank. Every SRAM
clock pin leads the mean of its clock's registers by 0.16 to 0.27 ns at the slow corner and 0.06 to 0.10 ns at the
fast one (``make phys-sram-lead``).

Power
-----

``make power-report`` on this run's sign-off, typical corner, the chip bench's workload. Each SRAM carries its
committed ``macro_mw``, and the report's fresh count of the run equals it within 0.001 mW at every macro::

    Core side (all but the pad cells): 27.29 mW of 83.71 mW; target at most 30.0 mW, met

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - ``top_route_8``
     - ``top_route_9``
   * - Core side, sign-off
     - 25.58, with SRAMs counted by pin duties
     - 27.29, with every SRAM access counted
   * - Core side, every SRAM access counted
     - 30.74
     - 27.29
   * - Registers, top
     - 9.48
     - 6.54
   * - Clock trees, top (buffers, gates and multiplexers)
     - 4.81
     - 3.97
   * - Clock tree, partition
     - 1.34
     - 1.34
   * - Partition, own run
     - 6.18
     - 7.07
   * - Whole chip
     - 82.00
     - 83.71

The register block fell from 1.10 to 0.02 mW and the destuffer from 1.62 to 0.43 mW. The encoder keeps its clock
(1.15 mW), since its parity register loads in 99.5% of the cycles. The top's tree holds 895 buffers and inverters,
against 826, and still takes 0.84 mW less, because 924 registers and their leaves are clocked only when they load.

Clock gates
-----------

The 40 gates' enable pins are timed in every mode at both corners. From sign-off's timing tables (``sta.tsv``)::

    func slow: setup worst +1.700 ns at u_core.u_interleaver.u_bank0.u_capture_gate.u_gate/GATE
    func fast: hold worst +0.409 ns at u_core.u_interleaver.g_hold.g_slot[3].u_gate.u_gate/GATE
    shift and capture slow: setup worst +33.688 ns at u_core.u_regs.u_settings_gate.u_gate/GATE

The scan chains stay whole (``make scan-matariki_ifl`` among the own checks), and ``make scan-enable-check`` proves
that every scan enable pin follows the ``scan_en`` pad.

Hold cells
----------

``make hold-cells`` counts 455 hold cells at the top (445 in ``top_route_8``): 328 at SRAM inputs, 60 at flip-flop
data inputs, 47 at scan inputs and 20 others. The capture mode's repair now keeps 0.08 ns in hand, which added 11
cells for the scan links that the routed wires had taken to 0.027 ns.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` in the working tree::

    SIGNOFF PASS ifl_rsdec: 29 passed; not applicable: frozen, levels, goals, faults, record; own checks: 8 passed
    SIGNOFF PASS matariki_ifl: 31 passed; not applicable: frozen, faults, record; own checks: 21 passed, 1 failed

The failed own check was ``bus-plan-check``: the committed bus plan named the quick run's timing file and digest,
which differ from the whole run's. The plan was written again from the whole run, and the check then passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_route_8``
     - ``top_route_9``
   * - Setup, slow corner (ns)
     - +0.115
     - +0.119
   * - Hold, every mode and corner (ns)
     - +0.052
     - +0.059
   * - Rising-edge spread of ``clk_core``, slow corner (ns)
     - 0.472
     - 0.300
   * - Halves' means apart (ps)
     - 36
     - 2
   * - Hold cells
     - 445
     - 455
   * - Cells at synthesis, top
     - 10,377
     - 9,286
   * - IR drop (%)
     - 0.26
     - 0.27
   * - Mutants, top, all / control
     - 28 of 30, 17 of 20
     - 27 of 30, 16 of 20

Synthesis maps 1,091 fewer cells at the top, since most gated registers no longer need a multiplexer to hold their
value. The mutant draw follows the RTL, and ``runs/mutants_3.rst`` gives this release's survivors.

Not checked
-----------

The routed balance works on the flow's extraction, which reads clock nets about 8% heavier than sign-off's, and its
aims (30 ps and 0.31 ns) leave room for that. Clock power was not compared branch by branch.
