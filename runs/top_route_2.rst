top_route_2: chip top with fill, through make signoff-matariki_ifl
=================================================================

The layout of ``top_route_1`` with its fixes (seal ring along the die's length, antenna
diodes legalized, signal ports on TopMetal1, pad and bond pad views, lockup latches allowed,
the partition's scan inputs held in the comparison) and the project's own fill was run
through ``make signoff-matariki_ifl``: the whole sign-off, then the own checks.

Sign-off
--------

``SIGNOFF FAIL``, 26 checks passed. LVS, routing, structure, equiv, rtl, macros and gatesim
now pass as well as the checks that passed in ``top_route_1``. What still fails:

==========  ====================================================================  ==============================
Check       Seen                                                                  Next
==========  ====================================================================  ==============================
slack       output setup -1.34 ns (lock, irq, vcxo_ctl, lo_data, dac_data),       pending: pad and clock budget
            recovery -0.13 ns, line-in hold -2.13 ns in the scan modes
drc         fill off the 5 nm grid (266,254 markers in all)                      tiles now on one lattice
drc         NW.b1, 187 places 0.88 um from an SRAM's well                         rows now stop 4 um short
drc         Activ 31.9% (35%), GatPoly 12.6% (15%), Metal1-5 windows over the     decap cells in the rows give
            partition under 25%                                                   34.3% and 13.3%; pending
mutants     the mutated bench does not build (ASSIGNIN on adc_clk)                not the layout's
record      no row for the top                                                    after a passing run
levels      the partition's run is OPEN                                           the partition's gatesim rows
==========  ====================================================================  ==============================

=========================  ===============  ===============
Figure                     top_route_1      top_route_2
=========================  ===============  ===============
Worst setup slack          -1.406 ns        -1.343 ns
Worst hold slack           -2.150 ns        -2.130 ns
DRC markers                1,123,757        266,254
LVS                        FAIL             PASS
Placed cells               13,249           13,263
Utilization                55.3%            55.4%
Static drop                0.33%            0.33%
Power                      90.4 mW          90.3 mW
=========================  ===============  ===============

Own checks
----------

Five passed: the TopMetal2 spacing (0 violations in 102 wide shapes), the clock-path slew
(no SDC of the top sets a limit), the supply current (highest use 83.9% of its limit), the
four-state reset on the final netlist and the floorplan check on the final DEF. Three
failed: the refused slew limit and the flat clock tree could not run (board-side clock nets
without parasitics, and bond pads without a view in their scripts), and the scan shift
tracer refuses a falling-edge flip-flop behind a lockup latch.

Not run: a whole sign-off of the layout with the tiles on the grid, the rows 4 um from the
macros and the decap cells, which the flow now builds.
