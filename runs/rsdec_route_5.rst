rsdec_route_5: spare cells in the partition
===========================================

Release 1.0 has no spare cell, so any change after the base masks are made would need every mask again. This run
places 20 spare groups in the partition and adds the metal-only ECO stage. The function, the constraints and the
targets are as in ``rsdec_route_4``.

Spare cells
-----------

The spare stage runs after the power grid and before global placement. A grid of 147.6 x 137.5 um fitted to the
core gives 22 points, and 20 of them find a free row stretch within half a pitch. The two others lie over the
codeword buffer. Each group holds 17 cells (four tie-low cells and 13 spare gates, the scan flip-flop among them),
fixed and marked don't-touch with its tie nets. The stage's log::

    spare cells: 20 groups of 17 cells, 340 cells, 54.7 um wide, on a grid of 147.6 by 137.5 um
    spare cells: every sampled row point outside the keep-outs lies within 160 um of a group, the farthest at (132, 142)

Every later stage counts them at its end (``spare cells: 13_final: 340 cells in 20 groups``). The tie fanout repair
leaves the spare tie cells alone, since they and their loads are don't-touch, and the dead-logic removal after the
placement's repair keeps them. The spare flip-flops' clock pins are tied low like their other inputs, so they stay
out of the clock tree (the first layout of this run had them as sinks at the tree's leaves, which the top's run
``top_route_7`` explains). The scan stitch and the scan chain check leave them off the four chains (``scan chains: 20
flip-flops of *spare_g*_flop0 off the chains``).

Clock gate edge
---------------

The first layout with spare cells failed the project's clock-slew check at the slow corner, in both modes::

    FAIL clock slew func slow_1p08V_125C: clkbuf_0__00034_/A (sg13g2_buf_16) clock clk_core rise 0.152 ns > 0.150 ns
    FAIL clock slew func slow_1p08V_125C: u_kes_gate.u_gate/GCLK (sg13g2_slgcp_1) clock clk_core rise 0.152 ns > 0.150 ns

The tree builder had hung a ``sg13g2_buf_16`` root on the solver's clock gate some way from it. The gate comes in one
size only, so the clock tree stage now puts a ``sg13g2_buf_4`` beside every gate whose edge passes 110 ps on the
placed estimate, as the top already did. Only ``u_kes_gate`` needed one (0.137 ns estimated then, 0.126 ns on the
final layout). The worst tree pin of the final layout is 0.116 ns at the slow corner, and the check passes 6 of 6
sessions.

Sign-off
--------

``make signoff-ifl_rsdec SIGNOFF_FLAGS=--record`` on the final layout, with its views committed::

    PASS  rebuilt      7 of 7 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS ifl_rsdec: 29 passed; not applicable: frozen, levels, goals, faults, record
    ifl_rsdec: ...; own checks: 8 passed, 0 pending, 0 failed

Earlier runs on the layouts of this run failed ``rebuilt`` only, where the committed views came from an earlier
layout. The own checks include the three ECO checks below. Coverage is 99.4% of lines and 98.1% of branches, and the
mutant check caught 29 of 30 and 19 of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``rsdec_route_4``
     - ``rsdec_route_5``
   * - Placed cells
     - 14,881
     - 15,106 (340 spare)
   * - Cell area
     - 210,469 um2
     - 213,145 um2
   * - Utilization (sign-off, cells and buffer over the core)
     - 58.2%
     - 58.8%
   * - Setup slack, func slow
     - +2.519 ns
     - +2.536 ns
   * - Hold slack, worst (fast)
     - +0.060 ns
     - +0.066 ns
   * - Power, workload
     - 6.89 mW
     - 6.70 mW
   * - Clock power
     - 1.40 mW
     - 1.23 mW
   * - Static IR drop
     - 0.029%
     - 0.031%
   * - Supply current, highest share of the limit (own check)
     - 10.1%
     - 12.6%
   * - Wire length
     - 542,142 um
     - 554,590 um
   * - Global route, overflow of the first routes
     - 149 tracks on 112 edges
     - 209 tracks on 155 edges
   * - Global route, final usage and overflow
     - 23.20%, none
     - 23.67%, none
   * - Worst clock-tree pin, slow corner (own check)
     - under 0.150 ns, 6 of 6 sessions
     - 0.116 ns, 6 of 6 sessions

The spare cells take 4,137 um2, 1.9% of the cell area. The workload's power fell by 0.19 mW, most of it in the
clock (1.40 to 1.23 mW), where the tree changed with the placement and the gate's new buffer. The global router's
tightest area rose from 90% to 94% of what detailed routing can fill, and detailed routing ended with no violation.

Metal-only ECO
--------------

The ECO stage ran on this layout with three change lists (``make eco-check-ifl_rsdec``, ``eco-pair-ifl_rsdec`` and
``eco-fault-ifl_rsdec``, each in ``make ci`` and in ``make signoff``):

.. list-table::
   :header-rows: 1

   * - List
     - Stage
     - Check
   * - ``eco/ifl_rsdec.eco``, no change
     - nothing routed again
     - DEF equal to the released one, GDS equal on all 39 layers
   * - ``tests/cases/eco/ifl_rsdec_inverter_pair.eco``, two spare inverters ahead of
       ``u_kes.gamma_copy[0][4]``
     - 7 changes, 4 nets routed again, no router violation, 2 of 260 spare gates in use
     - GDS equal on the 10 base layers present, sign-off's frozen check 5 of 5
   * - ``tests/cases/eco/ifl_rsdec_swapped_master.eco``, one spare NAND2 made a NOR2
     - 1 change, 1 net routed again
     - refused: 4 Activ, 13 GatPoly and 29 Cont polygons differ, all within the swapped cell

The inverter pair's variant was not timed or checked for DRC by sign-off, and its function was not proved. The
router's own check found no violation on it.
