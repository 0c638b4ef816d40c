eco_signoff_1: inverter-pair ECO variants signed off whole
==========================================================

Release 1.1 ran the metal-only ECO stage on both levels, but had signed off no variant beyond its frozen check, and
its stage routed every changed net on all of the level's signal layers. This run has the stage route a change on the
fewest layers that serve, report the masks that it changes, and takes one test variant of each level through a
whole sign-off. The released layouts are those of ``rsdec_route_5`` and ``top_route_7``, and neither changes.

Variants
--------

Each level's variant ``inverter_pair`` puts two spare inverters of one group in series ahead of one register's data
input, which leaves the function as it is. The change lists are ``tests/cases/eco/ifl_rsdec_inverter_pair.eco`` and
``tests/cases/eco/matariki_ifl_inverter_pair.eco``. Neither states a layer range.

.. list-table::
   :header-rows: 1

   * - Level
     - Register
     - Spare inverters
     - Distance
   * - ``ifl_rsdec``
     - ``u_kes.gamma_copy[0][4]``, at (278.4, 544.3) um
     - ``spare_g007_inv0``, ``spare_g007_inv1``, at (198.2, 619.9) um
     - 80 um west, 76 um north
   * - ``matariki_ifl``
     - ``u_core.u_destuffer.copy1[1]``, at (537.1, 1391.0) um
     - ``spare_g020_inv0``, ``spare_g020_inv1``, at (542.9, 1353.2) um
     - 6 um east, 38 um south

Each list makes two nets and moves five pins, so four nets are routed again: the register's old data net, which
now ends at the first inverter, the two new nets and the group's tie net, which loses the inverters' inputs.

Layer range and masks
---------------------

The release 1.1 stage took the wires off those four nets and routed them on Metal2 to Metal5 in the partition and
Metal2 to TopMetal1 at the top. In the partition the router then climbed to Metal5 for the 160 um between the group
and the register, and the variant changed eight masks, although the four nets' old wiring lay on Metal2 and Metal3
alone. At the top it took Metal4 for the 38 um run north, and the variant changed six. The stage now holds the changed nets to a layer range (``set_net_routing -layers``) while it routes with the
level's own layer limits, so that no other net is routed anew. A change list may state the range. Without one, the
stage orders the ranges that reach every pin by the masks that they and the nets' old wiring change together, since
the old wiring's masks are made again in any case, and keeps the first range that routes clean with no net over
20% and 10 um longer than on all of the level's layers. The partition's log::

    eco: ranges in order: Metal2-Metal3 up to 5 masks, Metal2-Metal2 up to 5 masks, Metal2-Metal4 up to 7 masks, Metal2-Metal5 up to 9 masks
    eco: 4 nets routed again on Metal2-Metal3 (derived), 0 router violations
    eco: net _09042_ 170.6 um, 164.2 um on all of the level's layers
    eco: net eco_pair_data 157.3 um, 158.7 um on all of the level's layers

The new mask report compares every metal and via layer of the variant's GDS with the released GDS. Its closing lines
for the partition (``build/ifl_rsdec/eco/inverter_pair/masks.txt``)::

    masks: Metal2     mask    changed       291697    291678  35 added, 67 removed; XOR 227 pieces, 174.51 um2 within (197.66, 544.50) - (285.00, 623.63) um
    masks: Metal4     mask    unchanged      61555     61555
    masks: routing range Metal2-Metal3 derived
    masks changed: Via1, Metal2, Via2, Metal3 (4 of 13)
    mask report: PASS (4 masks changed)

Metal1 keeps its mask, because the new Via1 cuts land inside the cells' pins. The fill follows the changed wiring,
so it changes only on the layers where the wiring changed.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Range
     - Masks changed
   * - ``ifl_rsdec``
     - release 1.1
     - Metal2 to Metal5
     - 8: Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
   * - ``ifl_rsdec``
     - this run
     - Metal2 to Metal3
     - 4: Via1, Metal2, Via2, Metal3
   * - ``matariki_ifl``
     - release 1.1
     - Metal2 to TopMetal1
     - 6: Via1, Metal2, Via2, Metal3, Via3, Metal4
   * - ``matariki_ifl``
     - this run
     - Metal2 to Metal3
     - 4: Via1, Metal2, Via2, Metal3

The release 1.1 figures come from the mask report on that stage's variants, the partition's from the variant built
with release 1.1 and the top's from the release 1.1 stage run again on the same database. The swapped-master test
list, whose tie net had lain on Metal2 alone, now routes on Metal2 alone. Its mask report names Metal1, the NOR
gate's own drawing, beside the base layers that its check refuses.

Sign-off
--------

Each variant ran once whole with its level's ECO configuration, the level's own configuration with the
``[frozen]`` table against the released DEF::

    signoff run signoff/ifl_rsdec_eco.toml -D layout=build/ifl_rsdec/eco/inverter_pair --out build/signoff/ifl_rsdec_eco_whole -j 4
    signoff run signoff/matariki_ifl_eco.toml -D layout=build/matariki_ifl/eco/inverter_pair --out build/signoff/matariki_ifl_eco_whole -j 4

Both failed one check, ``record``, and passed every other::

    PASS  frozen       5 of 5 items passed, 62 s
    PASS  slack        42 of 42 items passed, 208 s
    PASS  drc          3 of 3 items passed, 528 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ifl_rsdec-eco: run once with --record, and commit it
    SIGNOFF FAIL ifl_rsdec-eco (not signed off): 30 passed; failed: record; not applicable: levels, goals, faults

    PASS  frozen       5 of 5 items passed, 92 s
    PASS  slack        60 of 60 items passed, 836 s
    PASS  lvs          24 of 24 items passed, 1624 s
    PASS  levels       1 of 1 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL matariki_ifl-eco (not signed off): 32 passed; failed: record; not applicable: faults

The record check compares a run's main figures with ``runs/signoff.csv`` under the configuration's name, and the
ECO configurations are named ``ifl_rsdec-eco`` and ``matariki_ifl-eco``, which had no rows. Nothing in the stage
or the layouts was at fault. The rows were added from each whole run's figures, and the checks that give those
figures ran again with ``record``, each with its own folder::

    signoff run signoff/ifl_rsdec_eco.toml -D layout=build/ifl_rsdec/eco/inverter_pair --only design,size,bench,placement,routing,power,slack,exceptions,record --out build/signoff/ifl_rsdec_eco_record -j 4
    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PARTIAL ifl_rsdec-eco (not signed off): 9 passed; ...

    signoff run signoff/matariki_ifl_eco.toml -D layout=build/matariki_ifl/eco/inverter_pair --only design,size,bench,placement,routing,power,slack,exceptions,record --out build/signoff/matariki_ifl_eco_record -j 4
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PARTIAL matariki_ifl-eco (not signed off): 9 passed; ...

A first try with ``--only record`` alone failed with ``the checks that ran gave no figure``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``rsdec_route_5``
     - ``ifl_rsdec`` pair
     - ``top_route_7``
     - ``matariki_ifl`` pair
   * - Verdict, whole run
     - SIGNOFF PASS
     - SIGNOFF FAIL, record alone
     - SIGNOFF PASS
     - SIGNOFF FAIL, record alone
   * - Record, after the rows
     - 16 of 16
     - 14 of 14
     - 18 of 18
     - 16 of 16
   * - Nets routed again (frozen)
     - none
     - 4
     - none
     - 4
   * - Setup slack, worst
     - +2.536 ns
     - +2.536 ns
     - +0.129 ns
     - +0.129 ns
   * - Hold slack, worst
     - +0.066 ns
     - +0.066 ns
     - +0.067 ns
     - +0.067 ns
   * - Wire length
     - 554,590 um
     - 554,915 um
     - 1,173,089 um
     - 1,173,170 um
   * - Metal4 and Metal5 wire
     - 217,093 um
     - 217,093 um
     - 588,458 um
     - 588,458 um
   * - Power, workload
     - 6.698 mW
     - 6.698 mW
     - 89.996 mW
     - 89.996 mW

Neither pair reaches a worst path. The partition's pair adds 325 um of wire on Metal2 and Metal3 and the top's
81 um, and the wire on Metal4 and above is the released one, to the um.

Checks of the stage
-------------------

``make eco-check-LEVEL``, ``make eco-pair-LEVEL`` and ``make eco-fault-LEVEL`` passed at both levels on the final
stage. The empty released lists give DEFs equal to the released ones and no changed mask. The fault targets show
the base-layer check refusing the swapped master (``base layers: FAIL (GDS fail: 3 differences)``), the mask report
refusing that variant against the empty list's routing record (``mask report: FAIL (1 mask changed beyond the
rerouted wiring; 1 mask changed)``), and the stage refusing the inverter pair held to Metal4 and Metal5, above the
cells' Metal1 pins::

    eco: Metal4-Metal5 fails: spare_g007_tie0_net on Metal2, spare_g007_tie0_net on Metal3, _09042_ on Metal3, ...
    Error: metal_eco.tcl, 385 eco: the change does not route clean on the stated Metal4-Metal5

A first form of that case held the pair to Metal2 alone. The partition refused it, but at the top the pair lies
nearly north-south and routed on Metal2, so the case now holds it above the pins, where its nets cannot reach the Metal1 pins in any layout.

Not run
-------

The project's own checks that ``make signoff`` runs on a released layout (clock-path slew, current density, the
clock tree's spread, TM2.bR spacing, the scan and four-state reset simulations on the final netlists, the latency
bench on the final netlist, flat timing across both levels and the bus plan) were not run on the variants. Both
variants keep every cell where it was, so the scan chains, the clock trees and the supply grid are those of the
released layouts. The top variant contains the released partition, whose own run ``rsdec_route_5`` the levels
check read.
