top_route_7: spare cells at the chip top, and two reviews of release 1.0
=========================================================================

This run places 65 spare groups at the chip top on the partition of ``rsdec_route_5``, adds the metal-only ECO
stage, and answers two questions on release 1.0 (``top_route_6``): whether every Metal1 rail reaches a strap, and why
the top holds 856 hold cells. The function, the constraints and the targets are as in ``top_route_6``.

Spare cells
-----------

The spare stage (``flow/matariki_ifl/5_spare_cells.tcl``) runs after the scan swap and before global placement. A
grid of 140.0 x 152.8 um over the core gives 102 points. 65 of them find a free row stretch within half a pitch
outside the north and south bands; the others lie over the partition, an SRAM or a band::

    spare cells: 65 groups of 17 cells, 1105 cells, 54.7 um wide, on a grid of 140.0 by 152.8 um
    spare cells: every sampled row point outside the keep-outs lies within 162 um of a group, the farthest at (904, 1431)
    spare cells: inside the keep-outs within 290 um, the farthest at (770, 2950)

Every later stage counts them (``spare cells: 13_final: 1105 cells in 65 groups``). The scan chain check and the
floorplan check find the 85 spare flip-flops of both levels off the scan enable and the eight chains, and each of
the two checks was seen to refuse a bad input on this point: the chain check a pattern that matches chained
flip-flops (``FAIL 32 flip-flops of *u_kes.gamma_copy* are on a chain``) and the floorplan check a copy of the DEF
with one spare flip-flop's scan enable joined to ``scan_en`` (``FAIL 65 spare flip-flops off the scan enable, 1 on
it``).

Three faults came up on the way, each where fixed cells had moved the placement and the tree a little:

- Spare clocks. The first layouts put the spare flip-flops' clock pins on the free-running core clock, where the
  tree builder took them as sinks at its leaves. The core clock's registers then spread over 0.36 ns at the slow
  corner (the plan allows 0.35 ns), and the north half's mean arrival came 0.11 ns behind the south's (50 ps
  allowed). The spare flip-flops' clock pins are now tied low with their other inputs, which leaves the trees to
  the functional registers and lets an ECO take any of the chip's clocks for a spare flip-flop.
- Scan-mode hold. A layout failed hold in the shift and capture modes by 0.21 ns at the fast corner (0.43 ns at the
  slow corner), from the ``adc_data`` pads into the first scan input of a chain, ``u_core.u_destuffer.copy0[2]``.
  The capture-mode stage had left those paths 0.21 ns in hand with ``sg13g2_dlygate4sd2_1`` cells. The routed
  repair, which times only the functional mode and sees the scan inputs' paths as free, had swapped them for the
  shorter ``sg13g2_dlygate4sd1_1``. The capture-mode stage now marks the cells that it adds don't-touch (94 on the
  final layout).
- Clock-path slew. In one layout the project's slew check found the VCXO clock multiplexer's edge at 0.160 ns at the
  slow corner, since the tree builder had hung a ``sg13g2_buf_16`` root on it some way off. The multiplexer was
  already at its largest size, so the tree stage now puts a ``sg13g2_buf_4`` beside a clock multiplexer of
  ``u_core.u_clocks`` whose edge passes 110 ps, as it did for the clock gates. On the final layout none needed one.

The tie repeater removal of the capture-mode stage also stopped once, on a buffer that it had already taken out of
an earlier chain, since it walked the list of all instances. It now collects the tie cells first.

Sign-off
--------

``make signoff-matariki_ifl SIGNOFF_FLAGS=--record`` on the final layout passed 28 checks and failed ``drc``,
``lvs`` and ``levels``. The run had started while the partition's own whole run was still writing its report, so
sign-off found no run of the partition that had judged its GDS. It then checked the partition's codeword SRAM as
drawn instead of as a black box of a signed-off partition, which gave 512 ``metal1_pin_Offgrid`` markers inside
that SRAM, and it counted the partition's power as zero. Once the partition's report stood, those checks ran again
on the same layout with ``--record``::

    PASS  levels       1 of 1 items passed
    PASS  power        7 of 7 items passed
            note: each ifl_rsdec counts with the 6.698 mW of its own run
    PASS  ir           2 of 2 items passed
    PASS  lvs          24 of 24 items passed
    PASS  drc          3 of 3 items passed

Of the own checks, all passed but the bus plan check, whose committed plan came from an earlier layout of this run.
The plan was written again from this run (159 routes over 1 mm, 5,777 repeaters, none on a macro) and the check then
passed. The three ECO checks ran on their own afterwards (below). The supply current check, run on the second run's
drop analysis, gives 84.1% of the limit at its highest (VSS, Metal2 beside a north pad). The flat timing meets all
six sessions: func slow setup +0.114 ns, hold +0.066 ns at the fast corner in every mode.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``top_route_6``
     - ``top_route_7``
   * - Placed cells
     - 13,965
     - 14,937 (1,105 spare)
   * - Cell area
     - 247,687 um2
     - 260,397 um2
   * - Utilization (sign-off, cells and macros over the core)
     - 55.7%
     - 56.3%
   * - Setup slack, worst (func slow)
     - +0.110 ns (``lo_data[0]``)
     - +0.129 ns (``lo_data[0]``)
   * - Hold slack, worst (fast)
     - +0.052 ns (destuffer to the egress FIFO's SRAM, func)
     - +0.067 ns (ADC receiver to the ingress FIFO's SRAM, shift and capture); +0.155 ns in func
   * - Core outputs, setup at the slow corner
     - ``lock`` +0.29, ``vcxo_ctl`` +0.30, ``irq`` +0.67 ns
     - ``lock`` +0.32, ``vcxo_ctl`` +0.33, ``irq`` +0.75 ns
   * - Line-out window, setup and hold
     - +0.110 and +0.188 ns
     - +0.129 and +0.112 ns
   * - Power, workload
     - 90.07 mW
     - 90.00 mW
   * - Clock power
     - 4.59 mW
     - 4.71 mW
   * - Static IR drop
     - 0.35%
     - 0.33%
   * - Supply current, highest share of the limit (own check)
     - 84.3%
     - 84.1%
   * - Wire length
     - 1,166,301 um
     - 1,173,089 um
   * - Global route, gcell edges over the adjusted capacity
     - 11, by 11 tracks, all with free tracks
     - 14, by 15 tracks, all with free tracks
   * - Hold cells
     - 856
     - 941
   * - Worst clock-tree pin, slow corner (own check)
     - 0.141 ns
     - 0.143 ns (a leaf buffer of the uplink branch)
   * - Core clock, rising-edge registers of the top, slow corner
     - 2.374 to 2.608 ns, halves' means 2.531 and 2.517 ns
     - 2.373 to 2.646 ns, halves' means 2.587 and 2.512 ns

The spare cells take 13,445 um2, 5.2% of the top's cell area. The coverage (98.6% of lines, 98.0% of branches) and
the mutant check (27 of 30, 17 of 20 in control logic) are those of release 1.0, since the RTL and benches did not
change.

Open: the core clock's halves
-----------------------------

The plan asks the means of the north and south halves' rising-edge registers to lie within 50 ps of each other at
the slow corner. In this layout they lie 75 ps apart (2.587 and 2.512 ns), while the whole spread of 0.273 ns stays
under the plan's 0.35 ns. By unit, the registers behind the uplink gate and the free-running ones of the north band
arrive at about 2.60 ns and those behind the downlink gate at about 2.50 ns. In ``top_route_6`` the same tree came
out within 14 ps. Three attempts were made:

- The spare flip-flops were taken off the tree (above). That brought the gap from 108 to 75 ps.
- The clock tree stage was given a step that puts buffers ahead of the earlier gate until the gated branches'
  mean arrivals meet, on the placement's estimate. The estimate put the free-running branch 0.18 ns ahead of both
  gated ones, where sign-off puts it level with the uplink branch, so the step found nothing to do.
- The same step on the routed layout, with the flow's extraction given to the timer (``-for_timing``), read the
  clock latencies about 0.8 ns above sign-off's and the worst setup slack at -0.81 ns, and could not be trusted
  either. This also showed that the routed repair stage times the placement's estimate and not the extraction,
  which reaches the timer only through that option; its comment now says so.

Neither estimate of the flow sees the 0.1 ns between the gated branches that sign-off's extraction finds, so the
step was left out and the item stays open with its figure. Sign-off's own clock check, which holds the registers
on port paths within 300 ps of their mean, passes, and the flat timing meets every session.

Metal-only ECO
--------------

The ECO stage ran on this layout with three change lists (``make eco-check-matariki_ifl``, ``eco-pair-matariki_ifl``
and ``eco-fault-matariki_ifl``, each in ``make signoff``):

.. list-table::
   :header-rows: 1

   * - List
     - Stage
     - Check
   * - ``eco/matariki_ifl.eco``, no change
     - nothing routed again
     - DEF equal to the released one, GDS equal on all 58 layers (the XOR took 83 s)
   * - ``tests/cases/eco/matariki_ifl_inverter_pair.eco``, two spare inverters of group 20 ahead of
       ``u_core.u_destuffer.copy1[1]``
     - 7 changes, 4 nets routed again, no router violation, 2 of 845 spare gates in use
     - GDS equal on the 21 layers outside the metal stack, sign-off's frozen check 5 of 5
   * - ``tests/cases/eco/matariki_ifl_swapped_master.eco``, one spare NAND2 made a NOR2
     - 1 change, 1 net routed again
     - refused: 4 Activ, 13 GatPoly and 29 Cont polygons differ, all within the swapped cell

Each variant's GDS takes about 7 minutes at the top, most of it in the Metal2 fill. The inverter pair's variant was
not timed or checked for DRC by sign-off, and its function was not proved.

Review: Metal1 rails and the PDN-0110 warnings
----------------------------------------------

The power grid stage prints 280 PDN-0110 warnings ("No via inserted between ..."), the same count in ``top_route_6``
and in this run. By layer pair they are 201 between Metal1 and TopMetal1, 64 between Metal4 and TopMetal1, and 15
between TopMetal1 and TopMetal2.

``make rail-reach`` (``scripts/rail_reach.tcl``) joins the Metal1 followpin shapes of each net into segments, one a
row between cuts, and finds a via of the same net with its bottom on Metal1 on each. It fails on a segment without
one, and ``make rail-reach-fault`` shows it refusing a copy of the layout with the seven vias of one VDD rail taken
out. On ``13_final.odb`` of ``top_route_6`` and of this run it gives the same::

    rail reach: VDD 547 segments, 547 reach a strap (89 of them by one via only), 0 do not
    rail reach: VSS 546 segments, 546 reach a strap (0 of them by one via only), 0 do not
    rail reach: PASS

The warnings have two causes, and neither leaves a rail unfed:

- x = 595 um (201 warnings). A VDD strap of TopMetal1 runs at x 595 to 600 um, beside the partition's west edge at
  600 um. The rows beside the partition stop at 595.68 um (a 4 um cut on the 0.48 um site grid), so each VDD rail
  overlaps that strap by 0.68 um, too little for a via. The grid stage then takes that strap away along the
  partition. Those rails are fed from the VDD strap at x 545 um, and 89 rows beside the egress FIFO's SRAM have that
  via alone. Sign-off's static drop is worst at their east ends, 4.15 mV (0.35%) in ``top_route_6``, about 0.4 mV
  above the drop at the strap, against the top's share of 24 mV.
- x = 449.93 um (64 warnings). These are Metal4 supply bars of the two FIFO SRAMs, not rails. On 32 of the 40 VDD
  bars of each SRAM the bar is split into an array part and a periphery part with a 6.4 um gap, and the macro grid's
  strap at x 445 to 450 um lies over the gap, touching the periphery part by 0.07 um. The array parts take their vias
  from the strap at x 395 um, and the periphery supply has 16 vias a macro on the full-length bars. Sign-off's grid
  and macro checks pass, but its drop analysis takes a macro pin as one node, so a drop inside the SRAM's own
  periphery grid is not seen.
- The 15 TopMetal1 to TopMetal2 warnings are strap ends at macro edges, each of whose pieces has other vias.

The grid is not changed.

Review: hold cells of release 1.0
---------------------------------

``make hold-cells`` (``scripts/hold_cells.tcl``) follows each hold cell to the end point that its chain drives, and
times each end point in the functional, shift and capture modes at the slow and fast corners with sign-off's
parasitics, splitting the hold path into the launch and capture clocks, the path's own delay and the hold cells'
delay. It was run on ``top_route_6``. The 856 hold cells there take 11,079 um2, 4.5% of the cell area; 723 came from
the clock tree stage (717 in its hold repair), 111 from the capture-mode stage, 19 from the routed repair and 3 from
the placement's repair. The fast corner sets the need in every class.

.. list-table::
   :header-rows: 1

   * - End point
     - Cells
     - Cause
   * - SRAM inputs (address, data, enables)
     - 457
     - The SRAMs' own hold times, 0.28 to 0.36 ns at the fast corner (0.70 to 0.91 ns slow), against paths of
       0.27 ns on average from registers placed beside them. Not a clock arrival.
   * - ADC input delay lines and capture registers
     - 106 and 32
     - The input budget. The data may change 2.0 ns after either ADC clock edge, and the seven delay-line stages
       give 0.233 ns each at the fast corner, where the RTL assumes 0.35 ns, so the data arrives about 1.0 ns late
       of the clock instead of 2.3 ns.
   * - Line-out DDR registers on ``clk_lo``
     - 69
     - Clock arrival. ``clk_lo``'s tree starts at the divider, so it reaches these registers 0.58 ns (fast) after
       ``clk_core`` reaches the word registers that feed them.
   * - Scan input of ``u_core.u_adc_rx.i_fall[11]``, first on chain 4
     - 23
     - The functional mode times the scan input's hold against the ADC's input budget, because the library's
       check on SCD carries no condition on the scan enable. This is the end point at -3.47 ns in the clock tree
       stage. In the scan modes the path has 20 ns in hand.
   * - Other scan inputs
     - 91
     - The tester's zero minimum input delay at the first flip-flop of each chain (51), the early clock branch of the
       core output registers (15), and margin on the placement's estimate (25)
   * - FIFO pointer synchronizers, ``spi_mosi``, ``rst_n`` removal and others
     - 78
     - Input budgets and the capture mode's one clock. 21 of the synchronizer cells are not needed in any session
       with sign-off's parasitics, since they were sized on the placement's estimate.

The SRAM clock pins arrive 0.01 to 0.04 ns before the registers that write them and within 0.024 ns of those that
read them. The plan lets them lead by up to 0.3 ns, and the tree is built without that lead. A lead of 0.1, 0.2 or
0.3 ns would free 106, 250 or 329 of the 457 SRAM cells (about 4,200 um2 at 0.3 ns) while every session keeps
0.15 ns, by the script's estimate from the present chains. It would cost setup into the SRAM inputs (worst 5.33 ns
at the slow corner) and hold on the read paths (worst 1.86 ns at the fast corner), and give the read paths' setup
(worst 0.815 ns) as much again. It is worth doing at the next rebuild of the top's tree, but it needs a tree that
taps the SRAMs' clock pins early and a check of the lead at both corners, and the spare cells did not force a
rebuild of the tree's structure, so it is not part of this release. Three other changes would remove hold cells
without a clock change: a longer ADC delay line (an RTL change, 12 or 13 stages for about 140 cells), a hold false
path in the functional mode to scan inputs fed from the ADC pads (about 20), and a later clock for the line-out word
registers (about 70). None was made. The figures are the script's estimates, not a rebuilt layout, and the
partition's own hold cells are not counted.

On this run's final layout the script counts 941 hold cells: 508 at SRAM inputs, 173 at flip-flop data pins, 124 at
scan inputs, 110 ahead of the ADC delay lines and 26 others. Of the 85 more than in ``top_route_6``, 51 are at SRAM
inputs. Their causes on this layout were not broken down further.

Release run
-----------

``make signoff`` ran on a clean checkout of commit 4e52951 with an empty build folder, in 98 minutes at 4 threads.
Both routed DEFs were identical, byte for byte, to this run's and ``rsdec_route_5``'s::

    ifl_rsdec: SIGNOFF PASS ifl_rsdec: 29 passed; not applicable: lock, frozen, levels, goals, faults; own checks: 8 passed, 0 pending, 0 failed
    PASS  levels       1 of 1 items passed
    PASS  record       18 of 18 items passed
    matariki_ifl: SIGNOFF PASS matariki_ifl: 31 passed; not applicable: lock, frozen, faults; own checks: 17 passed, 0 pending, 0 failed
    drop VDD over all levels: 0.356% of the supply, limit 3.000%
    signoff: 0 of 3 steps failed

The lock check has no reference copy of the locked limits in a clean checkout. It passed in this run's working tree.
CI (``bash .ci/run``) passed on a clean checkout of 4e52951 with an empty HOME: 23 passed, 0 failed, in 19 minutes.
