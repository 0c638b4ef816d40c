top_route_1: first routed chip top and its first whole sign-off
===============================================================

The stitched top of ``top_place_1`` was taken through the clock tree, repair at the slow and
fast corners, hold repair in the capture mode, global and detailed routing and the GDS
(``make top-gds``, without fill), and the whole sign-off was run on it.

Layout
------

The router first left 270 markers, all on the supply grid: the feeds from the VSS pads ran
into the ends of VDD straps on TopMetal1, the feed vias sat on pdngen's own, and the stacked
vias of straps cut back from the partition left 2.6 um slivers of TopMetal1. The feeds now
keep to the widest gap between straps and the slivers' vias are taken out::

    before: Violations left: 201 Min Width on TopMetal1, 35 Cut Short on TopVia2, 30 Cut Spacing on TopVia2, 4 Short
    after:  Number of violations = 0.

The hold miss from the divider's falling-edge flip-flop to the first line-out flip-flop
(-1.04 ns) could not be repaired, because padding that net delays the line-out clock. The
link now has a kept buffer of its own, and repair met it.

Sign-off
--------

``SIGNOFF FAIL``, 20 checks passed (clocks, crossings, electrical, ir at 0.33%, power at
90.4 mW, grid, antenna, gatesim, bench at 921.6 and 737.28 Mb/s among them). The failures
and what followed:

=====================  ==========================================================  =================================
Check                  Seen                                                        Cause and fix
=====================  ==========================================================  =================================
drc                    1,123,757 markers, most at y 1525 um                        seal ring drawn 3320 x 1560 um
                                                                                   across the core: its cell takes
                                                                                   the length first; swapped
lvs                    device layers and wires in macros at y 1525 um              the same seal ring
lvs                    short at ANTENNA_1                                          diode from antenna repair left
                                                                                   unlegalized; now legalized
routing                66 signal nets on TopMetal2                                 port shapes on the bond pads'
                                                                                   TopMetal2; moved to TopMetal1
structure              3 latches                                                   lockup latches; listed
equiv, rtl             partition scan inputs differ                                held low in the comparison
macros                 pads and bond pad without Liberty                           views given
slack                  lock -1.41 ns, lo_data -0.56 ns, dac_data -0.29 ns          pending (see below)
slack                  li_data hold -2.15 ns in shift and capture                  pending (see below)
mutants                the mutated bench does not build (ASSIGNIN on adc_clk)      not the layout's
record                 no row in runs/signoff.csv                                  after a passing run
=====================  ==========================================================  =================================

The core outputs ``lock``, ``irq`` and ``vcxo_ctl`` have 20% of 8.68 ns outside the chip,
and the 16 mA pad takes 4.5 ns into 10 pF, so the register must be clocked within about
1.2 ns of the pad. The tree reaches the registers at 2.5 ns on average at the slow corner::

    -1.406 ns  u_core.u_frame_sync.state[1]/Q to lock; 21 of 29 output endpoints miss, by 8.09 ns in all

The forwarded outputs miss their 1.5 ns window by up to 0.56 ns at the slow corner: the pad
rises about 0.9 ns slower than it falls into 10 pF, and the clock path that data and
forwarded clock share earns no credit for its derates. The line-in inputs miss hold by
2.15 ns in the scan modes, since a tester's zero hold meets the test clock's 2.5 ns of
insertion; padding them cost their functional setup (-0.29 ns), so they are left out of
that repair.

Not run in this record: the project's own checks on the final layout, and DRC with fill.
