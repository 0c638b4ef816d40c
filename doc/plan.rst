Implementation plan
===================

Matariki-IFL is built in IHP SG13G2 as a pad-limited chip with two levels: the chip top ``matariki_ifl`` and the
hardened Reed-Solomon decoder ``ifl_rsdec``, which the top places as a block. This document gives the clocks and
modes, the floorplan and the sizes derived from the pad list, the memory and latency budgets, the power grid and
the clock tree targets. The behaviour at the pins is specified in the interface specification.

Levels and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Top module
     - Contents
     - SRAMs
   * - Chip top
     - ``matariki_ifl``
     - Pads, clocks and resets, SPI and registers, uplink, downlink front and back end, VCXO loop
     - 6
   * - Decoder partition
     - ``ifl_rsdec``
     - Syndromes, key-equation solver, Chien search and Forney correction, codeword buffer
     - 1

The requirements estimate about 32,000 cells for both levels, most of them set by the solver's processing
elements. With the planned 25 elements, synthesis gives 13,617 cells in the partition and 9,640 at the top, 23,257
in all (runs ``rsdec_route_5`` and ``top_route_7``; the top's count moves by a few cells with the partition's timing
view, 9,638 in ``top_route_5``). No element count from 9 to 25 reaches 32,000, so the plan works with the measured
count, which is reported as it is. The layouts add 1,445 spare cells (see Spare cells), which serve no function
until an ECO uses them and are not counted here.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ns)
     - Mode
     - Drives
   * - ``clk_core``
     - pad ``clk_core``
     - 8.6806
     - func
     - every datapath register, the SRAMs' core-side ports, the partition
   * - ``clk_lo``
     - ``clk_core`` divided by 3 on the divider's OR gate, edges 1, 4 and 7
     - 26.042
     - func
     - line-out DDR registers
   * - ``lo_clk``
     - ``clk_lo`` forwarded to port ``lo_clk``
     - 26.042
     - func
     - reference of ``lo_data``
   * - ``li_clk``
     - pad ``li_clk``
     - 26.042
     - func
     - line-in DDR capture, line FIFO write side
   * - ``adc_clk``
     - pad ``adc_clk``
     - 32.552
     - func
     - ADC capture, ingress FIFO write side
   * - ``vcxo_clk``
     - pad ``vcxo_clk``
     - 32.552
     - func
     - egress FIFO read side, DAC registers
   * - ``dac_clk``
     - ``vcxo_clk`` forwarded to port ``dac_clk``
     - 32.552
     - func
     - reference of ``dac_data`` and ``dac_frame``
   * - ``spi_sclk``
     - pad ``spi_sclk``
     - 50.0
     - func
     - SPI shift register
   * - ``clk_scan``
     - pad ``clk_core``
     - 40.0
     - shift, capture
     - every register, through the test clock muxes

The constraints are written by mode in ``constraints/``. In the functional mode ``test_mode`` and ``scan_en`` are
held at 0. The asynchronous clock pairs (``clk_core`` with each of ``li_clk``, ``adc_clk``, ``vcxo_clk`` and
``spi_sclk``) are bounded by a maximum delay of 8.68 ns without clock latency, and their hold checks are cut. The
shift mode holds ``test_mode``, ``scan_en`` and ``rst_n`` at 1. The capture mode holds ``test_mode`` and ``rst_n`` at
1 and ``scan_en`` at 0 with no crossing exception, so the hold between the functional domains is timed there on the
one scan clock.

Note that the kit's scan flip-flops carry no condition on the scan enable in their timing checks. The scan links are
therefore timed in the functional mode too, and the chains are stitched so that every link joins two flip-flops of
one clock, or a flip-flop of another clock and one of ``clk_core``, whose crossings are bounded (see Scan).

Every port is timed against its clock at the pin. The budgets are those of the specification: the ADC bus may move
2.0 ns either side of both ``adc_clk`` edges, the line-in bus is valid 3.0 ns either side of both ``li_clk`` edges
(an input delay of 3.0 to 10.02 ns), and ``lo_data``, ``dac_data`` and ``dac_frame`` change within 1.5 ns of their
forwarded clock's edges. Each forwarded output is compared with the same edge of its clock (multicycle 0 for setup
and -1 for hold), because the output multiplexer switches on the clock itself. From the rising ``spi_sclk`` edge,
``spi_mosi`` arrives up to 40 ns later (10 ns after a falling edge that can come 30 ns after the rising one) and
``spi_cs_n`` up to 25 ns later (25 ns before the next rising edge). Every other port takes 20% of its clock's period. Inputs are driven by ``sg13g2_buf_8`` and outputs carry 10 pF. The margins are 5% derates early and
late on cells and nets, and clock uncertainty of 0.25 ns for setup and 0.05 ns for hold.

Pad ring and die
----------------

The pads are placed in the order of the interface specification, with the kit's corner cells, a 70 x 70 um bond
pad outside each pad and the seal ring 70 um inside the die edge. Some of the kit's supply pads break its rules where
they abut another pad, so every supply pad has a 10 um filler (``sg13g2_Filler2000``) toward each pad beside it. The
die follows from the longest edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pads
     - Supply pads
     - Filler gaps
     - Length (um)
   * - West
     - 33
     - 4 IO
     - 4
     - 33 x 80 + 4 x 10 = 2680
   * - East
     - 30
     - 4 IO
     - 4
     - 30 x 80 + 4 x 10 = 2440
   * - North
     - 11
     - 4 core
     - 4
     - 11 x 80 + 4 x 10 = 920
   * - South
     - 10
     - 4 core, 2 IO
     - 6
     - 10 x 80 + 6 x 10 = 860

Each edge adds 70 um of seal ring space, 70 um of bond pad and a 180 um corner, 320 um in all:

* Die height: 2 x 320 + 2680 = 3320 um, set by the west pads.
* Die width: 2 x 320 + 920 = 1560 um, set by the north pads. The 52% starting utilization asks for less (see below).
* Core: the die less 320 um and a 40 um space for the core ring at each edge, rounded down to whole rows and sites:
  687 rows of 3.78 um (2596.86 um) by 1750 sites of 0.48 um (840.00 um), at (360.00, 362.88) on the die.

The plan's outline of a 1.53 x 3.32 mm die and an 820 x 2600 um core left out the fillers on the north edge, which
add 40 um of width. The east strip therefore lies 20 um further east than in the outline, and the regions that end at
the strip are 20 um wider.

Floorplan
---------

The memories stand in two strips along the east and west core edges, each turned on its side so that its pins,
which lie on one long edge, face the logic. The decoder partition sits in the middle, with its inputs on its east
edge toward the deinterleaver and its outputs on its west edge toward the destuffer and the egress FIFO. Every macro
keeps 40 um from every other macro and from the partition. The planned slots (egress FIFO at y 200, ingress FIFO at
1760, banks at 40, 497, 1640 and 2097, partition at 240) are moved up onto the row grid by less than one row, which
gives the positions below.

.. list-table:: Macros, core coordinates in um
   :header-rows: 1

   * - Instance
     - Macro
     - Lower left
     - Size as placed
     - Orientation, pins
   * - ``u_core.u_egress_fifo.u_ram.u_macro``
     - two-port 256x32
     - (0, 200.34)
     - 136.97 x 702.83
     - R90, east
   * - ``u_core.u_ingress_fifo.u_ram.u_macro``
     - two-port 256x32
     - (0, 1761.48)
     - 136.97 x 702.83
     - R90, east
   * - ``u_core.u_deinterleaver.u_bank0.u_macro``
     - single-port 512x32
     - (648.48, 41.58)
     - 191.34 x 416.64
     - R270, west
   * - ``u_core.u_deinterleaver.u_bank1.u_macro``
     - single-port 512x32
     - (648.48, 498.96)
     - 191.34 x 416.64
     - R270, west
   * - ``u_core.u_interleaver.u_bank0.u_macro``
     - single-port 512x32
     - (648.48, 1640.52)
     - 191.34 x 416.64
     - R270, west
   * - ``u_core.u_interleaver.u_bank1.u_macro``
     - single-port 512x32
     - (648.48, 2097.90)
     - 191.34 x 416.64
     - R270, west
   * - ``u_core.u_rsdec``
     - decoder partition
     - (240, 241.92)
     - 300 x 1520
     - R0

The logic of each unit is kept in a region next to the memories and pads that it serves. The regions are
inclusive: a unit's cells stay inside its region, and other cells may share the room.

.. list-table:: Regions, core coordinates in um
   :header-rows: 1

   * - Region
     - x
     - y
     - Area (um2)
     - Units
   * - North band
     - 177 to 608.48
     - 2360 to 2596.86
     - 102,200
     - clocks and resets, SPI, registers
   * - Uplink
     - 177 to 608.48
     - 1800 to 2360
     - 241,629
     - framer, encoder, interleaver, line-out transmitter, ingress FIFO
   * - East column
     - 540 to 608.48
     - 0 to 1800
     - 123,264
     - line-in receiver, frame sync, deinterleaver
   * - West column
     - 177 to 240
     - 0 to 1800
     - 113,400
     - destuffer, egress FIFO, DAC transmitter
   * - South band
     - 240 to 540
     - 0 to 200
     - 60,000
     - VCXO loop

The ADC receiver and the cells that no region names are placed freely, which puts them next to their pads.

Utilization
-----------

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Core, 840.00 x 2596.86 um
     - 2,181,362
   * - Six top SRAMs (4 x 79,720 + 2 x 96,267)
     - 511,413
   * - Partition, 300 x 1520 um
     - 456,000
   * - Partition cells at its first synthesis
     - 183,020
   * - Partition codeword buffer
     - 49,488

The partition holds its cells and buffer at 51% of its area at the start, under the 58% that its region was
sized for. The starting utilization of the core counts every standard cell of both levels and all seven SRAMs. At
the first synthesis the top's cells took 171,762 um2, which gives 43.1% over the core. At 52% the core would need
to be only 695.85 um wide, so the north pads set the width.

A region may be filled to 75% after placement and repair, and the partition to 70%. The floorplan check prints each
region's placed utilization. The first placement of the top gave:

.. list-table::
   :header-rows: 1

   * - Region
     - Cells
     - Utilization
   * - North band
     - 379
     - 23.1%
   * - Uplink
     - 1011
     - 15.0%
   * - East column
     - 801
     - 31.1%
   * - West column
     - 800
     - 31.3%
   * - South band
     - 72
     - 7.6%
   * - Partition (its own placement)
     - cells and codeword buffer
     - 62.7%
   * - Both levels over the core
     - 11,827 top cells and the partition
     - 46.7%

SRAM read margin
----------------

Every SRAM read is captured in a register beside the macro's pins in the cycle after the read. At the slow corner
(1.08 V, 125 C) the access time from the clock to the read data is 6.41 ns for the 512x32 macro, 5.28 ns for the
two-port 256x32 and 5.17 ns for the single-port 256x32, with a 0.1 ns clock slew and 10 fF on each output. The
margin of a capture register is the period less the uncertainty, the late derate on the access and the register's
setup time of about 0.3 ns:

.. list-table::
   :header-rows: 1

   * - Macro
     - Access, derated (ns)
     - Margin (ns)
   * - 512x32
     - 6.41 x 1.05 = 6.73
     - 8.68 - 0.25 - 6.73 - 0.30 = 1.40
   * - two-port 256x32
     - 5.28 x 1.05 = 5.54
     - 2.59
   * - single-port 256x32
     - 5.17 x 1.05 = 5.43
     - 2.70

The 512x32 banks set the limit. Their read data must reach the capture register over less than 1.4 ns of wire and
clock skew, so the register is placed at the macro's pins, and the macro's clock pin may be clocked up to 0.3 ns
ahead of the register. The SRAM inputs have about 5 ns to spare and may come from up to 800 um away.

Interleaver memories
--------------------

Each bank of the interleaver and of the deinterleaver holds one frame, codeword by codeword. Codeword c fills words
64c to 64c + 63 with four bytes a word in codeword order, so byte d lies in word 64c + d div 4, lane d mod 4. Word
64c + 63 holds bytes 252 to 254, and its top lane is unused. Eight codewords fill the 512 words exactly. Each word
is written once and read once a frame, so a bank sees 512 writes and 512 reads a frame. In release 1.1 the banks
were read once for every byte (2,040 reads and 510 writes a frame), and those reads took most of the SRAMs' power.

The side of each unit that works in codeword order needs no storage of its own. The interleaver packs four bytes of
its input into the write data register and writes the word in the cycle after its last byte, as before. The
deinterleaver reads a word at its first byte, and the read capture register beside the macro holds the word for the
three bytes that follow.

The side that works in line order meets a word's bytes eight cycles apart, so it keeps a 24-bit slot for each
codeword:

- The interleaver reads the eight codewords' words of a group of four line rows in eight consecutive cycles, sends
  each word's lowest byte on, and keeps the upper three bytes in the codeword's slot for the next three rows.
- The deinterleaver shifts the first bytes of each word into the codeword's slot and writes the slot with the
  word's last byte, in the cycle after that byte arrives.

Each slot is clocked through a clock gate of its own, which opens once in 32 cycles in the interleaver and three
times in the deinterleaver. The two units add 384 flip-flops and 16 clock gates. Every byte reaches the unit's output register on
the same cycle as in release 1.1, so the residencies and both latency budgets stay as they were. The latency bench
for word-wide banks (``make latency-word-rtl``, ``make latency-word-netlist``) follows each byte through its word's
write and read at the macro pins and checks every access against this map. The single-port SRAMs' read enable is
raised only with their macro enable, because an idle macro with it high still draws energy on each clock edge.

Each slot's clock gate and its 24 registers are placed in a box of their own, 40.32 um wide and filled to 60%. The
boxes are stacked at the east edge of the unit's region, centred on the unit's two banks, and the tree buffers that
the tree stage puts behind each gate join the slot's box. A slot takes the word of whichever bank is in use, so the
boxes are not split between the banks. The layout scripts find the gates by name and the registers by following each
gate's clock output. Left to the placer, a slot's registers spread over about 90 x 250 um, the tree builder hung four
levels of small buffers behind each gate outside the unit, and the routed wires made those leaves up to 0.28 ns later
than the others.

Discrepancy broadcast
---------------------

With 25 processing elements the key-equation solver does not fold, so each of its 16 iterations takes one cycle.
Every element forms its new delta as gamma times its neighbour's delta plus the discrepancy times its theta, and the
discrepancy of the next iteration is the new delta of element 0. Its path therefore starts and ends at the
discrepancy register within one cycle: the broadcast to the elements, two GF(2^8) multiplies, their XOR and the
register's load multiplexer, which takes the syndrome at the start and the new value at the end of an iteration.

One register would drive all 25 elements, 200 bit inputs. The solver keeps one copy of the discrepancy and gamma
registers for every group of at most seven elements (``GROUP_SIZE`` = 7), so there are four copies, for groups of
7, 7, 7 and 4 elements, and no copy drives more than 56 bit inputs. A multiplier takes each discrepancy bit into
several gates, so the gate inputs are more. The table counts, in the final netlist of run ``rsdec_route_4``, the
gate input pins that each copy's eight outputs reach through buffers and inverters, scan inputs left out. Synthesis
gave 663 such pins. The layout's repair restructured them to 534 and rebuilt every tree, so that no net of a tree
has more than eight loads.

.. list-table:: Discrepancy copies in ``rsdec_route_4``, slow corner
   :header-rows: 1

   * - Copy
     - Elements
     - Gate inputs
     - Buffers and inverters
     - Levels
     - Wire (um)
     - Farthest load (um)
     - Worst setup slack (ns)
   * - 0
     - 0 to 6
     - 146
     - 24
     - 6
     - 4,291
     - 502
     - +3.56
   * - 1
     - 7 to 13
     - 139
     - 27
     - 5
     - 3,149
     - 286
     - +3.35
   * - 2
     - 14 to 20
     - 187
     - 33
     - 5
     - 5,417
     - 364
     - +3.40
   * - 3
     - 21 to 24
     - 62
     - 7
     - 2
     - 1,298
     - 242
     - +3.78

The elements of group 0 are placed over 500 um of the partition's east edge, so copy 0 reaches farthest. The worst
path from a copy, from copy 1 into element 7, has +3.35 ns of setup slack, and the loop from copy 0 through element
0 back into copy 2 has +3.56 ns. Both stay above the partition's worst path of +2.52 ns, the codeword buffer's read.
These slacks come from the layout's own extraction of the routed partition, timed with its constraints at the slow
corner (``make broadcast-report``), and its worst path agrees with sign-off's (+2.519 ns) within 1 ps.

Latency
-------

The counts below are core cycles of the worst byte, from the edge at which the FIFO memory samples the request.
The residencies of the interleaver, the deinterleaver and the decoder buffer are excluded and constant. The latency
bench for word-wide banks measures the real figures on the RTL and on the final netlist at the memory pins and the
pads.

.. list-table:: Uplink, limit 11
   :header-rows: 1

   * - Stage
     - Cycles
     - Total
   * - Ingress FIFO read sampled by the memory
     - 0
     - 0
   * - Read data capture register
     - 1
     - 1
   * - Framer byte register, first byte of the sample (the encoder passes data bytes through)
     - 1
     - 2
   * - Wait for the sample's third byte
     - 2
     - 4
   * - Interleaver packing register, then the frame's residency
     - 1
     - 5
   * - Gearbox word and DDR register up to the ``lo_clk`` edge that launches the byte's last bit
     - 4.5
     - 9.5

The output pad adds about 4.3 ns into 10 pF at the slow corner, so the last bit leaves the pin about 10 cycles after
the read. No uplink route has a spare cycle for a pipeline station, so every uplink route fits one cycle with
repeaters.

.. list-table:: Downlink, limit 14
   :header-rows: 1

   * - Stage
     - Cycles
     - Total
   * - Line FIFO read
     - 0
     - 0
   * - Byte unpack register, first byte of the word
     - 1
     - 1
   * - Wait for the word's third byte (frame sync adds no register)
     - 2
     - 3
   * - Deinterleaver packing register, then the frame's residency
     - 1
     - 4
   * - Partition input register, then the codeword buffer's residency
     - 1
     - 5
   * - Corrected byte, destuffer byte and sample assembly with up to 2 bytes waiting, as the plan counts them
     - 7
     - 12
   * - Egress FIFO write sampled by the memory
     - 1
     - 13

Power grid
----------

The core ring lies 5 um outside the core on TopMetal1 and TopMetal2, 10 um wide with 5 um between VDD and VSS. Only
the four north and four south core supply pads feed it: VDD comes down from each VDD pad's TopMetal2 pin to the outer
ring on a 30 um TopMetal2 feed, and VSS from each VSS pad's inner TopMetal1 band under the VDD ring to the inner ring,
with a via array. The ring's connections to every other pad are removed.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
     - Joins
   * - Metal1
     - rails on every row
     - 0.44
     - 3.78
     - stacked vias to TopMetal1
   * - TopMetal1
     - straps north-south, over the SRAMs too
     - 5.0
     - 50, VDD and VSS 25 apart
     - stacked vias to each SRAM's Metal4 bars
   * - TopMetal2
     - straps east-west, over the partition too
     - 4.0
     - 50, VDD and VSS 25 apart
     - TopMetal1 straps and the partition's TopMetal1 supply pins

The memories turned on their side have their Metal4 supply bars running east-west, so only the north-south
TopMetal1 straps above can reach them. Metal5 over the strips is left to the pad signals. The top draws no TopMetal1
over the partition, whose own TopMetal1 straps are its supply pins, and blocks TopMetal1 there for signals.

The kit needs 5 um between two TopMetal2 lines where either is wider than 5 um and they run side by side for over
50 um. The straps stay 4 um wide, the ring and the feeds keep 5 um from every parallel line, and the floorplan check
measures it on the placed top.

The static drop budget of 3% per rail is split 2.0% at the top and 1.0% inside the partition, since their drops add.
The current enters only at the north and south ends, so each of the 17 TopMetal1 strap pairs carries its share over
up to 1300 um, at 0.42 ohm per 100 um of a 5 um strap (0.021 ohm a square). Sign-off measures the drop at the
workload's power with the supply pads as its sources, and the straps are widened if the top's share exceeds 2.0%.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - Registers on port paths, from the mean arrival
     - 150 ps planned, 2% of the period or 300 ps at most (3% or 500 ps with macros), except the three core output
       registers below
   * - Core output registers (``irq``, ``lock``, ``vcxo_ctl``)
     - clocked by about 1.4 ns at the slow corner, from a branch of their own
   * - Clock-path slew, every pin of every tree
     - 150 ps at most at every corner and mode (``set_max_transition -clock_path`` in every mode's constraints), in
       each pin's own library's measure, the trees built to it at the slow corner; the clock pads' receivers miss
       it there
   * - Spread of the ``clk_core`` registers, rising edge, both levels
     - 0.35 ns at most at the slow corner, the means of the north and south halves within 50 ps of each other
   * - Fanout of any clock buffer
     - 8 at most (the kit's Liberty limit)
   * - SRAM clock pins
     - 0.02 to 0.3 ns ahead of the mean of their clock's registers at the slow and fast corners, aimed at 0.2 ns at
       the slow corner (``make phys-sram-lead``)
   * - Line-out divider's rising-edge registers
     - led by about 0.5 ns at the slow corner, and counted as clocked apart
   * - Partition clock pin
     - fed by a branch matched to the top's leaves, on its north edge

The ``clk_core`` trunk runs from the north clock pad down the west column to mid-height and feeds a balanced tree,
so that the registers at the north and south ends arrive together. The tree is balanced on the placement's estimate,
and the routed wires change it. The repair stage on the routed layout therefore measures the rising-edge registers
of each half at the slow corner. Where the halves' means differ by more than 30 ps, it puts a ``sg13g2_buf_4`` ahead
of the largest branch that clocks only the early half (at least 50 registers, 95% of them in that half), measures
again, and goes on to the next largest while the gap lasts, skipping a branch that would carry the early half past
the aim. It then puts one buffer ahead of each leaf buffer whose earliest register lies more than 0.25 ns below the
latest register, and a second or third where one is not enough. The aim keeps 0.1 ns of the 0.35 ns bound in hand,
because sign-off's extraction of the final routes put the deinterleaver's gated read and pack registers about 0.1 ns
later than the repair's reading. With the clock gates of release 1.3 the south trunk
read 0.09 ns faster routed than estimated, and these buffers took the halves from 129 ps to 2 ps apart and the
spread from 0.43 to 0.30 ns (``runs/top_route_9.rst``). On release 1.4 one branch and 168 leaves were delayed, for
halves 8 ps apart and a spread of 0.33 ns (``runs/top_route_10.rst``). The tree is built without skew on purpose.
Given a skew limit, the tree builder spends it on registers clocked early or late for slack, and a tree built that
way spread the rising-edge registers of both levels over 0.38 ns. The 0.35 ns bound is 4% of the period, and it keeps the
registers that face the ports well inside sign-off's 300 ps from their mean.

The pad's receiver drives one ``sg13g2_buf_8`` beside it, which drives the tree's root and both branches of the
core output registers. After the tree is built, every tree driver whose edge passes 110 ps on the placement's
estimate is sized up, and each slow clock gate gets a small buffer beside it, since the kit has one size of clock
gate. The routed repair sizes up every tree driver whose edge, at its output or at a cell that it drives, passes
140 ps on the router's extraction, before its own changes and again once they are routed and extracted, since a
driver that the spread repair loads with delay buffers is only seen on the routed wires of its changed net. The clock multiplexers, the divider's gate and the inverters of the falling-edge registers are sized up
before the tree is built.

The timer holds each pin's slew in its own library's measure, converts it where a driver and its load come from
different libraries, and compares the limit with each pin in its own measure. The standard cells that build the
trees measure between 20% and 80% of the swing, the pad library between 10% and 90%, and the SRAMs between 30% and
70% with a derate of 0.5. The clock-slew check reads every pin in the same way, in every mode. A pad receiver that
reads 0.187 ns at its output in the pad's measure gives its load 0.140 ns in the cells' measure, the same edge, and
is over the limit. No load mends that at the slow corner: the kit's I/O library gives the receiver's falling edge as
0.208 ns at its smallest tabulated load, 0.024 pF, and the timer extends the table to 0.168 ns with no load. The
five clock pads' receivers are therefore a known issue of the README and the release note, and the top is not signed
off while they stand. The receiver's edge still grows with the wire behind it, so each receiver drives a single cell
placed close to its pad. The core clock's pad buffer is kept in the north band's region under the pad, and the ADC
clock has a ``sg13g2_buf_4`` above the ingress FIFO's SRAM, which lies between its pad and its multiplexer. The
receivers' edges are then 0.182 to 0.189 ns at the slow corner in the pad's measure, 0.136 to 0.141 ns in the
cells'.

The flat clock report (``make phys-clock-tree``, and ``make clock-spread`` for the top's halves) of each run
breaks the ``clk_core`` arrival down at the slow corner:

.. list-table::
   :header-rows: 1

   * - Sinks
     - ``top_route_4`` (ns)
     - ``top_route_5`` (ns)
     - ``top_route_6`` (ns)
   * - Top registers, rising edge, north half
     - 2.397 to 2.699, mean 2.586
     - 2.373 to 2.593, mean 2.521
     - 2.381 to 2.593, mean 2.531
   * - Top registers, rising edge, south half
     - 2.336 to 2.616, mean 2.513
     - 2.393 to 2.600, mean 2.521
     - 2.374 to 2.608, mean 2.517
   * - Partition leaves
     - 2.655 to 2.720
     - 2.468 to 2.564
     - 2.471 to 2.567
   * - Rising-edge registers of both levels
     - 2.336 to 2.720, spread 0.384
     - 2.373 to 2.600, spread 0.227
     - 2.374 to 2.608, spread 0.234
   * - SRAM clock pins
     - 2.301 to 2.604
     - 2.374 to 2.507
     - 2.354 to 2.522
   * - Divider's falling-edge register
     - 3.157
     - 3.021
     - 3.026
   * - Core output registers, clocked apart
     - 0.557 to 1.272
     - 0.664 to 1.394
     - 0.652 to 1.392

The 0.82 ns that the flat report gave for the whole ``clk_core`` tree in ``top_route_4`` is the distance from the
earliest rising-edge register to the divider's falling-edge register. That register starts ``clk_lo``, so its
arrival is part of the line-out clock's insertion delay and not a skew between registers that exchange data on one
edge.

Each SRAM clock pin leads the mean of its clock's registers, because the SRAMs' own hold times (0.28 to 0.36 ns at
the fast corner and 0.70 to 0.91 ns at the slow one) exceed the short paths from the registers beside them. After
the tree is built, each pin moves up its tree to the input net of the buffer that drives it, one buffer at a time,
until it leads by 0.2 ns at the slow corner and by 0.08 ns at the fast one. A step that would pass 0.3 ns at either
corner gives part of itself back through a buffer beside the pin, and a step that still passes is undone. Only
buffers are passed, so the ingress FIFO's read clock, which sits one buffer below the uplink clock gate, keeps the
lead that one buffer gives. The same is done for the partition's codeword buffer. A pin that the routed wires take
past 0.28 ns gets a ``sg13g2_buf_2`` beside it in the routed repair, up to three, before the repair's changes are
routed and again after. The 0.02 ns kept in hand covers sign-off's reading of the same wires, which put one pin
0.015 ns later than the repair's. The lead check measures every pin at both
corners on the final layout with sign-off's parasitics.

The divided line-out clock starts behind the divider's registers, so ``clk_lo`` reached the line-out DDR registers
about 1 ns after ``clk_core`` reached the word registers that feed them, at the slow corner, and each word bit took
hold cells for that. The divider's three rising-edge registers move up the core clock's tree in the same way, to a
lead of about 0.5 ns at the slow corner. The falling-edge divider register, which ends each ``clk_lo`` high phase,
stays on the tree. The three registers feed the divider's gate and the uplink's phase logic, and their own hold is repaired
like any other path.

The core outputs ``irq``, ``lock`` and ``vcxo_ctl`` cannot use that tree. Each is timed from the ``clk_core`` pin
and must be valid 6.69 ns after it (80% of the period, less the setup uncertainty). At the slow corner, with the
5% late derate on every cell and wire of the path, its 16 mA pad takes 4.5 to 4.8 ns into 10 pF from a sharp edge,
and the register's clock-to-output and the pad's driver about 0.5 ns. The register must therefore be clocked by
about 1.4 ns, while the tree reaches the registers at 2.4 ns on average. Each of these outputs is driven straight
from one register, which is placed beside its pad and clocked from a chain of ``sg13g2_buf_16`` of its own. The
chain starts at the clock pad, with one buffer about every 700 um, and the chain to the south end runs down the
channel east of the partition. This clocks the ``irq`` register at about 0.55 ns and the ``lock`` and ``vcxo_ctl``
registers at about 1.3 ns. These registers feed only their pads and their scan links, whose hold is repaired like
any other path, and sign-off lists them as registers clocked apart for pin timing.
Each asynchronous clock has a small local tree near its pads. The divided line-out clock starts at the divider's OR
gate, and the forwarded clocks leave through the same DDR output multiplexer and 16 mA pad as their data.

The pad's rise into 10 pF slows with the slew at its input while its fall hardly changes, so every output pad is
driven by a ``sg13g2_buf_8`` placed beside it, and the forwarded outputs' multiplexers are sized up. This keeps the
rise and fall halves of each forwarded word inside the 1.5 ns window around its clock's edge. The multiplexers of
each forwarded output, the DDR multiplexer and the test multiplexer behind it, are placed as near its pad as the
rows allow, so that the data and the forwarded clock differ only near the pads. Where an SRAM strip stands between
the pad and the rows, that is the strip's face toward the logic. The kit's 30 mA pad is
not used, because its tables put it 0.7 to 0.8 ns behind the 16 mA pad into 10 pF at the slow corner.

Hold repair
-----------

Hold is repaired three times at the top: after the tree at the slow and fast corners on the placement's estimate,
in the scan capture mode on the same estimate, and on the routed layout with the router's extraction, read as
sign-off reads it (only nets with wires, the technology LEF's via resistance, and the capacitance scaled by 1.12 at
the slow corner and 0.88 at the fast). The first keeps 0.05 ns in hand, the capture mode 0.08 ns, and the chain heads on
the ADC pads, which the functional mode does not time, 0.1 ns more in the capture mode. The capture mode keeps more
than the others because its scan links are repaired only on the estimate, and the routed wires took a lockup latch's
link into ``spi_miso`` from 0.06 to 0.027 ns. The routed repair keeps 0.07 ns and repairs only the ends under it,
padding none that meet it. The 0.02 ns above the others' margin covers sign-off's reading of the deinterleaver's
SRAM data inputs, 0.013 ns under the routed repair's at the fast corner. Repair may use the input
delay lines' longest delay gate for hold, where one cell does the work of two shorter ones. Its simulation model
carries the delay line's 0.33 ns, which a hold cell's path can take. Every other repair keeps off it, because a
repeater on a forwarded output's path would move the output off its clock's edge in simulation.

The ADC input delay lines have 13 stages, since a stage of the routed layout gives 0.233 ns at the fast corner, and
the data then arrives at least 2.3 ns behind the capture clock there.

Scan
----

Every flip-flop is replaced by its scan twin after the power grid, with its scan enable on the net behind the
``scan_en`` pad. Eight chains run from the pad pins of ``adc_data[7:0]``, ahead of the input delay lines, to the kept
tail buffers that the test multiplexers put on ``lo_data[7:0]``. They are stitched after global placement along a
path that snakes across 60 um bands of the core.

The ``clk_core`` flip-flops form the body of the chains. The flip-flops of each other clock go in as one group where
their chain passes nearest, with their falling-edge flip-flops first, so that every link in the functional mode
joins one clock or crosses to or from ``clk_core``. A group that starts with falling-edge flip-flops behind a
rising-edge one gets a lockup latch (``sg13g2_dllrq_1``, open while the clock is low) ahead of it. The ADC group
leads chain 4, since the scan inputs are ADC pins. The line-out group leads chain 5 behind the divider's falling-edge
flip-flop, whose link has a kept buffer of its own so that hold repair can pad it without delaying the line-out
clock. Chains 0 to 3 each carry one of the partition's four segments in their middle and fewer of the top's
flip-flops, so that all eight chains hold about 456 flip-flops.

.. list-table::
   :header-rows: 1

   * - Chain
     - Top flip-flops
     - Partition segment
     - Group of another clock
   * - 0 to 3
     - 78 each
     - ``scan_in[n]`` to ``scan_out[n]``
     - none
   * - 4
     - 456
     - none
     - ``adc_clk``, first
   * - 5
     - 456
     - none
     - ``clk_lo``, first
   * - 6
     - 456
     - none
     - ``li_clk``, behind a lockup latch
   * - 7
     - 459
     - none
     - ``vcxo_clk`` and ``spi_sclk``, each behind a lockup latch

A chain never ends on a synchronizer stage. Hold on the scan links is repaired in the capture mode, where every
register is on the one scan clock.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a fix found after the masks are made can be taken by a
metal-only ECO. An ECO in this design will most likely touch control and status logic, register fields or the
GF(2^8) arithmetic of the decoder, so one spare group holds the gates of that logic:

.. list-table:: One spare group, left to right in one row
   :header-rows: 1

   * - Cells
     - Master
     - Inputs held by
   * - tie-low
     - ``sg13g2_tielo``
     - none, it drives the six inputs that follow
   * - 2 inverters, 2 two-input NAND
     - ``sg13g2_inv_1``, ``sg13g2_nand2_1``
     - the first tie cell
   * - tie-low
     - ``sg13g2_tielo``
     - none, it drives the eight inputs that follow
   * - 2 two-input NOR, XOR, XNOR
     - ``sg13g2_nor2_1``, ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - the second tie cell
   * - tie-low
     - ``sg13g2_tielo``
     - none, it drives the seven inputs that follow
   * - two-input multiplexer, AOI21, buffer
     - ``sg13g2_mux2_1``, ``sg13g2_a21oi_1``, ``sg13g2_buf_2``
     - the third tie cell
   * - tie-low
     - ``sg13g2_tielo``
     - none, it drives the eight inputs that follow
   * - OAI21, scan flip-flop with reset
     - ``sg13g2_o21ai_1``, ``sg13g2_sdfrbpq_1``
     - the fourth tie cell, the flip-flop's clock included

A group is 54.72 um long and takes 206.8 um2. No tie net has more than the library's eight loads or spans more than
about 20 um, and every output stays unconnected. The XOR and XNOR gates serve a GF(2^8) addition, and NAND, NOR, AOI
and OAI a bit of control logic or a register field's decode.

The flip-flop's clock, data, scan data, scan enable and reset pins are all tied low, so it holds its output at 0
and stays out of the clock trees. An ECO that uses it joins its clock pin to the nearest leaf net of the clock that
it needs, and its reset pin to that domain's reset. On the core clock's tree, 65 spare flip-flops as sinks at the
leaves had moved the north half's mean arrival 0.11 ns behind the south's (run ``top_route_7``). Tied, they cost no
clock power, and an ECO register can take any of the chip's clocks, not only the one that a spare was built on. The
spare flip-flops stay off the scan chains. The chains are stitched by location and balanced at global placement,
and a spare on a chain would make every ECO that uses it rewire the chain and change the test patterns. A register
added by an ECO is therefore not scan-tested, which its ECO record must say.

The groups stand on a grid fitted to each level's core with a pitch of at most 150 um in the partition and 160 um at
the top. Each grid point takes the free row stretch nearest to it within half a pitch, and a point over a macro, its
halo or the partition gets no group. At the top the north and south bands get none either, since their rows are kept
for the clock, reset, SPI and register logic beside the north pads and the VCXO loop beside the south pads. The
groups are placed after the power grid and before global placement as fixed cells, so that placement, the tree and
every repair work around them.

.. list-table:: Spare cells by level (runs ``rsdec_route_5`` and ``top_route_7``)
   :header-rows: 1

   * - Level
     - Grid
     - Groups
     - Cells
     - Area (um2)
     - Share of the level's cell area
     - Farthest row point from a group
     - Utilization, release 1.0 and with spares
   * - ``ifl_rsdec``
     - 147.6 x 137.5 um, 22 points
     - 20
     - 340
     - 4,137
     - 1.9% of 213,145 um2
     - 160 um
     - 58.2%, 58.8%
   * - ``matariki_ifl``
     - 140.0 x 152.8 um, 102 points
     - 65
     - 1,105
     - 13,445
     - 5.2% of 260,397 um2
     - 162 um outside the bands, 290 um inside
     - 55.7%, 56.3%

Distances are measured along x plus y from points sampled every 10 um on every fourth row, and the stage fails where
one exceeds 180 um in the partition or 200 um at the top outside the bands. The utilization is sign-off's: the
placed cells and macros over the core, the partition counted as a macro at the top.

The spare cells are fixed in place and marked don't-touch, with their tie nets, so that no later stage removes,
resizes, moves or reconnects them: not the removal of dead logic after the partition's global placement and after
the top's clock branches, the tie fanout repair, the timing repairs, the routed repair or the fill. The scan stitch
and the tie repeater removal pass them by name (``spare_gNNN_``). Every stage counts them at its end and stops if
one is missing, no longer fixed, of another master or driving a net. ``make handoff`` lists them with their origins in
``views/LEVEL/LEVEL_spares.csv``.

The sign-off configurations of the released layouts list no spare cell. Their outputs are open, so sign-off's
structure check finds no constant output among them, and an ``[[allow]]`` entry for ``constant_output`` on
``spare_*`` failed as a name that matches nothing. The spare cells matter to the ECO variants' configurations
(``signoff/LEVEL_eco.toml``), whose frozen table holds every cell in its place.

Building the layout
-------------------

The top's flow is one script a stage in ``flow/matariki_ifl/``. Each stage reads the previous database and writes
its own into ``build/matariki_ifl/``, and make redoes a stage only when the content of its inputs changes.

.. list-table::
   :header-rows: 1

   * - Target
     - Stages
   * - ``make top-floorplan``
     - floorplan and pad ring, macro placement and regions, power grid
   * - ``make top-grid``
     - the power grid check: every supply net connected from the supply pads, every macro supply pin reached
   * - ``make top-global-place``
     - scan flip-flop swap, spare cells and global placement
   * - ``make top-place``
     - repair, detailed placement and the slow-corner timing report, with the placed DEF for the early sign-off run
   * - ``make top-final``
     - clock tree with setup and hold repair at the slow and fast corners, hold repair in the capture mode, diodes
       at the partition's pins, global routing with antenna repair, fillers and detailed routing, setup, hold and
       limit repair on the extracted routed layout, the final DEF and netlist
   * - ``make top-gds``
     - the GDS from the routed DEF with every cell's layout, the kit's seal ring and the project's own fill
   * - ``make top-scan``
     - the scan shift simulation through the eight chains on the stitched placed netlist
   * - ``make signoff-matariki_ifl``
     - the whole sign-off of the top, then the project's own checks on its final layout and netlists
   * - ``make top-floorplan-check``
     - the floorplan check on the placed DEF
   * - ``make top-floorplan-check-fault``
     - the same check on a placed top with a macro moved into the partition, which must fail
   * - ``make eco-check-matariki_ifl``
     - the metal-only ECO stage with the top's change list, and the base-layer check of its GDS
   * - ``make eco-pair-matariki_ifl``, ``make eco-fault-matariki_ifl``
     - the same with a test list that must pass and one that swaps a cell's master, which must fail

The floorplan check (``scripts/check_floorplan.py``) prints every item it checks and exits with 1 on any failure:
the pad order and fillers, the die against the pad list, each macro's slot, orientation, pin side and keep-outs, the
partition's pin sides, the utilization of every region, the scan flip-flops and their enable, the chains where they
are stitched (each traced from its scan input pad through the partition's segments to its tail buffer, every scan
flip-flop on one chain, none ending on a synchronizer stage), the signal layers (up to TopMetal1) and the TopMetal2
spacing of the supply shapes.

The fill is drawn in the top cell of the GDS only. Tiles on Metal1 to TopMetal2 keep 0.6 um (3 um on the TopMetal
layers) from the layer's own shapes. Activ and GatPoly tiles of 4 x 4 um stand in a checkerboard of 6.2 um squares
outside every cell's outline, so that each keeps 1.1 um from the other. The partition's area is left to its own
fill.

RTL freeze
----------

The RTL is frozen at commit c669a12. By then the chip bench covered 98.8% of the lines and 98.2% of the branches
(the partition 100% and 99.1%), and coverage runs in CI. After the freeze an RTL change needs a reason from a report,
a review or a failing test, and its record goes into ``runs/``.

Three changes have been made since. The first two are recorded in ``runs/top_route_4.rst``. The ``lock`` pin now comes from a
register on the free-running core clock instead of the frame sync's state decode, so that all three core outputs
leave from a register on the early clock branch (the output setup miss of -1.15 ns at ``lock`` in
``top_route_3``). The pin follows STATUS.LOCKED one core cycle later. The interleaver's packing lanes and the
destuffer's telemetry lanes are written one constant part-select a lane, because the mutant check's simulator
misread a write through a variable base. That change leaves the synthesized netlist as it was.

The third change sets ``PE_COUNT`` to 25, the value that the requirements plan for, in place of 24. With 24
elements the solver folded the 25 elements of the array onto 24 in two passes, kept register banks for 2 x 24 = 48
elements, of which 23 served no function, and took 16 more cycles (1,515 solver flip-flops against 1,147 at 25, run
``rsdec_synth_1``). The solver's function is unchanged, and the decoder's latency falls from 549 to 533 core cycles,
which lies inside the decoder-buffer residency and leaves both latency budgets as they were. The record is in
``runs/rsdec_route_4.rst``.

Release 1.2 makes two more, both for the power and hold-cell reports of release 1.1. The interleaver and the
deinterleaver read and write each SRAM word once a frame (section Interleaver memories), because the power report
of release 1.1 (``runs/power_baseline.rst``) put 8.8 mW of the core side's 33.6 mW in their banks, most of it in reads
of one word for every byte. The single-port SRAMs' read enable follows the macro enable. The ADC input delay lines
have 13 stages in place of seven, because the hold-cell review of release 1.1 (``runs/top_route_7.rst``) found about
140 hold cells on the ADC inputs, where each stage gives 0.233 ns at the fast corner against the 0.35 ns that the RTL
assumed. Both leave the ports, the registers and the latencies as they were.

Release 1.3 adds clock gates, for the power report of release 1.2 (``runs/top_route_8.rst``, section Power), which
found the register block, the destuffer and the encoder clocking every register in every cycle. Register groups
that load in few cycles of the chip bench's workload are clocked through the clock gate wrapper, with ``scan_en`` as
its test enable: the register block's settings, telemetry to send, interrupt status and counters, the destuffer's
justification copies, telemetry collection and published fields, the SRAM read capture registers of the interleaver
and deinterleaver banks and of the ingress FIFO, the deinterleaver's word register, the line-in FIFO's eight entries
and the framer's held sample bytes. Each gate opens on its group's loads and while the group's reset is asserted, so
that a simulation that starts in reset loads the reset values at a clock edge. Groups that load in most cycles keep
their clocks, among them the encoder's parity register (99.5%). ``make load-duty`` counts each gate's and each kept
group's load duty on the workload, and ``runs/clock_gates_1.rst`` gives the table. The ports, the registers and both
latencies are unchanged.

Release 1.4 rewrites the VCXO loop (``ifl_vcxo_loop``), because a closed-loop model of release 1.3's loop (run
``loop_model_1``) found it unstable at its reset gains behind board filters of 10, 30 and 100 Hz, in a limit cycle of about +-32 to
+-41 ppm on the DAC clock, and its damped gain settings holding the fill 14 to 61 samples above 128 or running the
FIFO over. The loop now sums the fill error over a window of one frame length instead of sampling it once every
2048 cycles, keeps 23 fraction bits in its integrator so that no error rounds away, and runs in two gears (interface
specification, section VCXO loop). LOOP_GAIN gains the field DWELL_SHIFT and resets to 0xFE06. The ports, the other
registers and both latencies are unchanged, and the decoder partition is not touched.

Release 1.5 completes the decoder's test for an uncorrectable codeword, because words whose locator degree lies
below the solver's register length L passed as clean or as falsely corrected: a frame inverted on the line, whose
codewords have S_0 alone non-zero, and any word with a single non-zero syndrome but S_15. The key-equation solver
now passes L, which follows from its order register, and the Chien search flags a codeword whose locator degree
differs from L, as the reference model does. The ports, the registers and the latencies are unchanged. The record
is in ``runs/rsdec_route_7.rst``.
