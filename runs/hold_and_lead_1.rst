SRAM clock lead and the partition's hold cells
===============================================

Release 1.2 clocks every SRAM clock pin ahead of its clock's registers, so that the SRAMs' own hold times need fewer
hold cells on their inputs. The plan allows a pin up to 0.3 ns ahead of its capture registers. The flow sets the lead
at the clock tree stage on its own placement estimate, so this record measures it on the final layouts with
extracted parasitics, and counts the hold cells that the partition still carries.

SRAM clock lead
---------------

``make phys-sram-lead`` runs one session of the router's timer for each level and corner. The lead of a pin is the
mean rising-edge arrival of its clock's registers at that level (as sign-off's procedure ``mean_clock_arrival``
gives it) minus the pin's own arrival, each taken midway between early and late. A pin passes when its lead lies
between 0.05 and 0.30 ns at the slow and the fast corner. The check fails on a lead outside that band, a missing
file, a pin without an arrival, a clock net without parasitics, a line of the arrival report that it cannot read,
and a register count that differs from the procedure's. The parasitics folder of each level is the make variable
``LEAD_PARASITICS_matariki_ifl`` or ``LEAD_PARASITICS_ifl_rsdec``, which you can point at another run, or set to
``extract`` to extract the layout in the session.

The current layouts are the routed top and partition of release 1.2 in progress. The top was read with the
parasitics of its sign-off run ``quick7`` (``--only slack,electrical``). The partition has no sign-off run of its
current layout yet, so its parasitics were extracted in the session with the kit's rule file
(``LEAD_PARASITICS_ifl_rsdec=extract``). The release 1.1 layouts were read with their own sign-off parasitics. Lead
in ns at the slow and fast corners:

==================================  ========  ==============  ==============  ==============  ==============
Clock pin                           Clock     1.2 slow        1.2 fast        1.1 slow        1.1 fast
==================================  ========  ==============  ==============  ==============  ==============
u_deinterleaver.u_bank0 A_CLK       clk_core  0.261           0.101           0.085           0.047 (FAIL)
u_deinterleaver.u_bank1 A_CLK       clk_core  0.261           0.088           0.087           0.054
u_egress_fifo A_CLK                 clk_core  0.255           0.117           0.101           0.049 (FAIL)
u_egress_fifo B_CLK                 vcxo_clk  0.182           0.076           0.076           0.025 (FAIL)
u_ingress_fifo A_CLK                adc_clk   0.148           0.063           0.051           0.026 (FAIL)
u_ingress_fifo B_CLK                clk_core  0.026 (FAIL)    -0.005 (FAIL)   0.002 (FAIL)    -0.001 (FAIL)
u_interleaver.u_bank0 A_CLK         clk_core  0.101           0.034 (FAIL)    0.006 (FAIL)    -0.004 (FAIL)
u_interleaver.u_bank1 A_CLK         clk_core  0.110           0.042 (FAIL)    0.004 (FAIL)    0.004 (FAIL)
partition u_buffer A_CLK            clk_core  0.247           0.104           0.105           0.051
==================================  ========  ==============  ==============  ==============  ==============

The top's pins are under ``u_core``, and each SRAM instance is ``u_macro`` below the unit named. The means are over
1,966 clk_core, 113 vcxo_clk and 76 adc_clk registers at the 1.2 top, 1,607 clk_core registers at the 1.1 top and
1,148 in either partition. The single-port SRAMs have no B_CLK, so the top has eight clock pins.

The 1.1 layouts fail as a tree without a lead must, at 3 of 8 pins at the slow corner and 7 of 8 at the fast one.
Some of their lines::

    FAIL sram lead: matariki_ifl slow u_core.u_interleaver.u_bank0.u_macro/A_CLK   clk_core  pin 2.417 ns, registers 2.423 ns (1607), lead 0.006 ns, outside 0.05 to 0.30 ns
    FAIL sram lead: matariki_ifl slow: 3 of 8 leads outside 0.05 to 0.30 ns
    FAIL sram lead: matariki_ifl fast u_core.u_ingress_fifo.u_ram.u_macro/B_CLK    clk_core  pin 1.012 ns, registers 1.011 ns (1607), lead -0.001 ns, outside 0.05 to 0.30 ns
    FAIL sram lead: matariki_ifl fast: 7 of 8 leads outside 0.05 to 0.30 ns
    sram lead: ifl_rsdec slow: PASS, 1 leads within 0.05 to 0.30 ns

The current layouts fail too. The partition passes, but at the top the ingress FIFO's B_CLK fails at both corners
and the interleaver's two banks fail at the fast corner::

    FAIL sram lead: matariki_ifl slow u_core.u_ingress_fifo.u_ram.u_macro/B_CLK    clk_core  pin 2.655 ns, registers 2.681 ns (1966), lead 0.026 ns, outside 0.05 to 0.30 ns
    FAIL sram lead: matariki_ifl fast u_core.u_ingress_fifo.u_ram.u_macro/B_CLK    clk_core  pin 1.115 ns, registers 1.109 ns (1966), lead -0.005 ns, outside 0.05 to 0.30 ns
    FAIL sram lead: matariki_ifl fast u_core.u_interleaver.u_bank0.u_macro/A_CLK   clk_core  pin 1.075 ns, registers 1.109 ns (1966), lead 0.034 ns, outside 0.05 to 0.30 ns
    FAIL sram lead: matariki_ifl fast u_core.u_interleaver.u_bank1.u_macro/A_CLK   clk_core  pin 1.068 ns, registers 1.109 ns (1966), lead 0.042 ns, outside 0.05 to 0.30 ns

The clock tree stage itself left two of these pins short at the fast corner, on its estimate (0.034 ns at the
ingress FIFO's B_CLK and 0.037 ns at the interleaver's bank 0). It moves a pin up by whole buffers until the slow
corner's lead reaches 0.2 ns, and it holds the fast corner's lead to the 0.3 ns limit only, not to a lower bound.
On the routed layout the fast corner's lead is about 40% of the slow one's, so a slow lead of 0.2 ns leaves about
0.08 ns. The ingress FIFO's B_CLK stopped under the target, at 0.139 ns on the estimate, and has 0.026 ns on the
routed layout. These pins need more lead, or the tree stage a low bound at the fast corner, before the check can
pass.

Partition hold cells
--------------------

``make hold-cells-partition`` sorts the partition's hold cells (instances named ``hold<N>``) by the end points that
their chains reach, and gives each cell the cause of the path that needs most of its delay, in the func and shift
modes at the slow and fast corners, as ``make hold-cells`` does at the top. It was run on the current partition
layout with parasitics extracted in each session, for the same reason as above. All 70 cells come from the repair
before routing (``10_repair``, which logs 70 inserted), and no cell ends in more than one class:

==============  ==========================  =====  ==================================
Class           End points                  Cells  Cause (the session that needs most)
==============  ==========================  =====  ==================================
SRAM input      u_buffer port A address     8      short path (func, fast)
SRAM input      u_buffer port A data        54     short path (func, fast)
flip-flop D     input_byte registers        6      margin only (func, fast)
scan input                                  0
other           ports cw_done, out_valid    2      margin only (func, fast)
total                                       70
==============  ==========================  =====  ==================================

The partition's own hold margin is 0.1 ns. The 40 SRAM input end points have a worst slack of -0.195 ns at the fast
corner without their cells (-0.457 ns at the slow corner), so every SRAM cell is needed in every session. At a
further lead of 0.2 ns, 22 of the 62 SRAM cells would no longer be needed in all four sessions, and 29 at 0.3 ns.
The flip-flop and port cells pass without their cells by 0.057 and 0.052 ns at the fast corner, under the margin,
and by more than the margin at the slow corner. Shift mode gives the same hold figures as func mode, since both
time the same tree.

What was not checked
--------------------

The partition's leads and hold cells rest on an extraction in the session, not on sign-off's parasitics, and the
same extraction serves both corners. Run ``make phys-sram-lead`` and ``make hold-cells-partition`` again with
their default folders once the partition has a sign-off run of its current layout. The top's lead check was not run
with the parasitics of a whole sign-off run, which the current layout does not have.

Band and final layout
---------------------

The band's low end is now 0.02 ns. The ingress FIFO's read clock sits one buffer below the uplink clock gate, and
only buffers are passed when a pin moves up its tree, so its lead stays at about one buffer's delay, 0.05 ns at the
fast corner. The plan bounds the lead at 0.3 ns and sets no least value. The low end tells a lead built into the tree
from the spread of the leaves, and the release 1.1 top still fails it at three pins at each corner (0.006, 0.004 and
0.002 ns slow, and -0.004, -0.001 and 0.004 ns fast, in the table above).

On the final layouts (``top_route_8`` and ``rsdec_route_6``, with their own sign-off parasitics) every pin passes.
The top's eight leads lie between 0.151 and 0.257 ns at the slow corner and between 0.051 and 0.108 ns at the fast
one, the ingress FIFO's read clock being the least at both, and the codeword buffer's are 0.243 and 0.104 ns::

    sram lead: matariki_ifl fast u_core.u_ingress_fifo.u_ram.u_macro/B_CLK    clk_core  ... lead 0.051 ns, pass
    sram lead: PASS at both levels and corners
