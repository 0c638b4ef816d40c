Integration notes
=================

Matariki-IFL is the outdoor-unit cable framer of a split-mount microwave radio, built in IHP SG13G2 as a
pad-limited chip of 1560 x 3320 um with 84 pads for an 88-lead QFN. The chip top ``matariki_ifl`` holds the pad
ring, six SRAMs and the core logic, and places the hardened Reed-Solomon decoder ``ifl_rsdec`` as a block. These
notes tell you what the hand-off contains, how to rebuild it and what you must provide around the chip. The
behaviour at the pins is given in the Matariki-IFL interface specification, and the sizes and budgets are derived in
the Implementation plan.

Hand-off
--------

``make handoff`` writes every view of both levels into ``build/handoff/``, one folder a level, and lists each file
with its SHA-256 hash in ``build/handoff/manifest.sha256``, which ``sha256sum -c manifest.sha256`` checks from inside
that folder. It reads the routed layouts that the flows left in ``build/`` and never remakes them, so the views always
belong to the layout that was signed off. Build the layouts first with ``make signoff``, which takes both levels from
a clean checkout to GDS and signs them off. If a layout file is missing, ``make handoff`` stops and names it. The
target ends by comparing the pad list with the interface specification (see `Pad list`_).

.. list-table::
   :header-rows: 1

   * - View
     - Chip top, in ``build/handoff/matariki_ifl/``
     - Partition, in ``build/handoff/ifl_rsdec/``
   * - Layout with seal ring and fill (GDS)
     - ``matariki_ifl.gds``
     - ``ifl_rsdec.gds``
   * - Final netlist
     - ``matariki_ifl.v``
     - ``ifl_rsdec.v``
   * - Abstract (LEF)
     - ``matariki_ifl.lef``
     - ``ifl_rsdec.lef``
   * - Timing model (Liberty), one a corner
     - ``matariki_ifl_<corner>.lib``
     - ``ifl_rsdec_<corner>.lib``
   * - Parasitics (SPEF), one a corner
     - ``matariki_ifl_<corner>.spef``
     - ``ifl_rsdec_<corner>.spef``
   * - Constraints (SDC), one a mode
     - ``matariki_ifl_func.sdc``, ``matariki_ifl_shift.sdc``, ``matariki_ifl_capture.sdc``
     - ``ifl_rsdec_func.sdc``, ``ifl_rsdec_shift.sdc``
   * - Pad list
     - ``matariki_ifl_pads.csv``
     -
   * - Spare cells
     - ``matariki_ifl_spares.csv``
     - ``ifl_rsdec_spares.csv``

The chip GDS already contains the partition's layout, and the chip netlist instantiates the partition as the block
``u_core.u_rsdec``, so you read it together with ``ifl_rsdec.v``. The partition's own files serve to time or check
it alone. The routed DEFs stay in ``build/matariki_ifl/final.def`` and ``build/ifl_rsdec/final.def``, and the Bus
plan document lists every route over 1 mm from them (``make bus-plan``).

Each timing model and SPEF file belongs to one corner. The kit characterizes its SRAMs at -55 C where its cells and
pads are at -40 C, so the fast corner pairs the two.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells and pads
     - SRAMs
     - I/O supply
   * - ``slow_1p08V_125C``
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - 3.0 V
   * - ``typ_1p20V_25C``
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - 3.3 V
   * - ``fast_1p32V_m55C``
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - 3.6 V

Abstracts
~~~~~~~~~

The chip's abstract is written from the routed die. Each signal pin is the TopMetal1 square on its bond pad, the
supplies VDD, VSS, IOVDD and IOVSS are pins on their bond pads' TopMetal2, and every layer is blocked elsewhere. The
partition's abstract is the one that the chip top was built with. It blocks Metal1 to Metal5 over the block and
leaves TopMetal1 to its supply straps, which are its VDD and VSS pins.

Timing models
~~~~~~~~~~~~~

Each corner's model is written in a session that holds only that corner's libraries, because with several corners
loaded the fast model takes the slow corner's clock-to-output. The chip's model times the functional mode on the
built clock trees with ``constraints/matariki_ifl_func.sdc``, read without its ``set_driving_cell`` line, since the
model would otherwise count the board driver's delay into every input arc. The model leaves out the multicycle paths of the forwarded outputs, which pass through the output multiplexers'
select pins, so its checks of ``lo_data``, ``dac_data`` and ``dac_frame`` against their forwarded clocks are tighter
than the chip's. Time those outputs with the SDC and the SPEF. The partition's models are those that the chip top
was built and signed off with, written from the routed partition in the same way by ``flow/ifl_rsdec/views.tcl``.

Parasitics
~~~~~~~~~~

``make handoff`` extracts both routed layouts with the kit's extraction rules (``rcx_patterns.rules`` of the kit's
flow platform) in the session of each corner, and computes the chip's timing models from that extraction. The kit
gives one set of rules, for nominal interconnect, so the three files of a level describe the same wires. The chip's
SPEF leaves out each pin's own net, which runs from the pad cell to the bond pad, because the pin budgets and the
board's loads stand at that net. For flat timing, read the chip's SPEF for the top and the partition's with
``read_spef -path u_core.u_rsdec``. Sign-off makes its own extraction for its timing checks and keeps it with its
reports under ``build/signoff/``. That extraction is not part of the hand-off.

Constraints
~~~~~~~~~~~

The chip's SDC files are copies of ``constraints/matariki_ifl_func.sdc``, ``matariki_ifl_shift.sdc`` and
``matariki_ifl_capture.sdc``, one a mode. The partition's source ``constraints/ifl_rsdec.sdc`` selects its mode by the
``IFL_MODE`` variable and measures its port budgets from the mean clock arrival of the built tree, so the hand-off
holds each mode as the timer reads it on the routed partition at the slow corner. These files give every budget as
a number against the clock pin of the register nearest that mean, and need neither the variable nor the procedure
that finds the register.

Pad list
~~~~~~~~

``matariki_ifl_pads.csv`` is written from the routed top for the package's bonding diagram. It has one row a pad,
after two comment lines and a header line.

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - ``pad``
     - signal pads by their port, supply pads by their name in the interface specification
   * - ``side``, ``position``
     - edge of the die and place along it, from 1 at the north end of the west and east edges and at the west end
       of the north and south edges
   * - ``cell``, ``direction``
     - pad cell and its use (``in``, ``out`` or ``supply``)
   * - ``bond_x_um``, ``bond_y_um``
     - centre of the 70 x 70 um bond pad in um from the die's lower left corner
   * - ``net``
     - the port, or VDD, VSS, IOVDD or IOVSS for a supply pad
   * - ``supply_domain``
     - the supply pair of the pad's pin, IOVDD/IOVSS for signal and I/O supply pads and VDD/VSS for core supply pads

``make pad-list-check`` compares the committed pad list with the tables of the interface specification, section Pads,
by side, position, name, cell and direction, and fails on any difference. ``make handoff`` runs the same check on the
list that it has just built. ``make pad-list-check-fault`` shows the check refusing a copy with ``adc_data[4]`` and
``adc_data[3]`` swapped (``tests/cases/pad_list_swapped.csv``).

Committed views
~~~~~~~~~~~~~~~

The text views that you read are also committed under ``views/``, so that you can see them without a build. Each
begins with a comment that names the script that wrote it.

.. list-table::
   :header-rows: 1

   * - Folder
     - Files
   * - ``views/matariki_ifl/``
     - ``matariki_ifl.lef``, ``matariki_ifl_<corner>.lib`` at the three corners, ``matariki_ifl_pads.csv``,
       ``matariki_ifl_spares.csv``
   * - ``views/ifl_rsdec/``
     - ``ifl_rsdec.lef``, ``ifl_rsdec_<corner>.lib`` at the three corners, ``ifl_rsdec_func.sdc``,
       ``ifl_rsdec_shift.sdc``, ``ifl_rsdec_spares.csv``

``make views-check`` compares each committed view with the one in ``build/handoff/`` and fails on any difference,
on a view that is missing on either side and on a committed file that no build writes. After a new layout, ``make
views-update`` copies the built views into ``views/`` for the next commit. ``make views-check-fault`` shows the
comparison refusing a timing model with one capacitance changed. The sign-off configurations compare the same files
as rebuilt views, so run ``make handoff`` before a level's sign-off.

Pad ring and die
----------------

The die is 1560 um wide and 3320 um high. The height is set by the 33 west pads and the width by the 11 north pads,
as the Implementation plan derives in section Pad ring and die. Each edge holds, from the die edge inward, 70 um of
seal ring space, a 70 x 70 um bond pad and the 180 um pad cells. The core is 840.00 x 2596.86 um at (360.00, 362.88)
on the die.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pads
     - Signals
     - Supply pads
   * - West
     - 33
     - ADC bus, DAC bus, ``vcxo_clk``
     - 4 I/O
   * - East
     - 30
     - line-out and line-in buses with their clocks
     - 4 I/O
   * - North
     - 11
     - SPI, ``clk_core``, ``rst_n``, ``irq``
     - 4 core
   * - South
     - 10
     - ``vcxo_ctl``, ``lock``, ``test_mode``, ``scan_en``
     - 4 core, 2 I/O

Inputs use ``sg13g2_IOPadIn`` and every output, the forwarded clocks included, uses ``sg13g2_IOPadOut16mA``. Each
output is timed into 10 pF, so keep the board load at or below that.

Supplies
--------

The core supply (VDD, VSS) is 1.2 V nominal and is timed from 1.08 V to 1.32 V. It enters only
through the four north and four south core supply pads, which feed the core ring on TopMetal1 and TopMetal2. The
I/O supply (IOVDD, IOVSS) feeds the pad ring through the ten I/O supply pads on the west, east and south edges, at
3.3 V nominal (3.0 V at the slow corner). Connect every supply pad, because the ring's static drop is computed with all eight core pads
as sources. The static drop limit of 3% a rail is shared out as 2.0% in the top and 1.0% in the partition
(Implementation plan, section Power grid).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source on the board
     - Frequency
   * - ``clk_core``
     - the radio's reference, the line rate over eight
     - 115.2 MHz
   * - ``li_clk``
     - the cable serializer's receive clock, frequency-locked to ``clk_core`` over three
     - 38.4 MHz
   * - ``adc_clk``
     - the ADC
     - 30.72 MHz
   * - ``vcxo_clk``
     - the VCXO that ``vcxo_ctl`` steers
     - 30.72 MHz
   * - ``spi_sclk``
     - the host, during a transfer only
     - up to 20 MHz

The chip drives two forwarded clocks. ``lo_clk`` is ``clk_core`` divided by three, launched with ``lo_data``, and
``dac_clk`` is ``vcxo_clk`` launched with ``dac_data`` and ``dac_frame``. ``clk_core``, ``li_clk``, ``adc_clk`` and
``vcxo_clk`` must run continuously in operation. ``li_clk`` must stay frequency-locked to a third of ``clk_core``,
because the line-in FIFO holds only eight words. The VCXO is steered by ``vcxo_ctl``, a pulse-density stream at
``clk_core`` over 16, which you filter on the board into the VCXO's control voltage. The clock relations are in the
interface specification, section Clocks.

VCXO loop
---------

The loop is designed for a 30.72 MHz VCXO whose frequency moves by +-50 ppm over its control range, rising with the
control voltage, behind a first-order RC filter from ``vcxo_ctl`` with a corner of 30 Hz (for example 5.1 kOhm and
1 uF, 31 Hz). The filter must bring ``vcxo_ctl``'s swing from 0 V to IOVDD onto the VCXO's full control range, and
the VCXO's control input must load it with at least 100 times its resistance.

The corner is chosen from two bounds. The modulator steps at 7.2 MHz, and a first-order sigma-delta's error never
exceeds one step, so behind a filter with time constant tau the control voltage ripples by at most
16 / (115.2 MHz x tau) of its range. At 30 Hz that is 3e-5 of the range, or 0.003 ppm of the VCXO's frequency.
The acquisition gear crosses over at about 13 rad/s (2 Hz), so a pole at 188 rad/s adds about 4 degrees of phase
lag there. The loop figures of the interface specification include this filter. A second pole in the VCXO's control
input is harmless if it lies above 300 Hz.

For a VCXO of another pull, write LOOP_GAIN from the table. Each setting keeps both gears' damping ratio between
0.5 and 1.0. The figures come from the closed-loop model at a remote rate step of 60% of the pull, from reset and
from a settled loop, with the 30 Hz filter (run ``loop_model_1``).

.. list-table::
   :header-rows: 1

   * - VCXO pull
     - LOOP_GAIN
     - Damping ratio, tracking and acquisition
     - Natural frequency, tracking and acquisition
     - Peak fill error at the step
     - Settling time
   * - +-10 ppm
     - 0xFD04
     - 0.83, 0.84
     - 0.72, 5.9 rad/s
     - 15 samples
     - 1.45 s
   * - +-25 ppm
     - 0xFD05
     - 0.66, 0.65
     - 1.14, 9.4 rad/s
     - 26 samples
     - 1.26 s
   * - +-50 ppm (reset value)
     - 0xFE06
     - 0.66, 0.65
     - 1.14, 9.4 rad/s
     - 51 samples
     - 1.34 s
   * - +-100 ppm
     - 0xFE06
     - 0.93, 0.96
     - 1.62, 13.9 rad/s
     - 59 samples
     - 1.04 s

With the +-100 ppm VCXO the settled DAC clock wanders by up to about 0.1 ppm at each remote justification, twice the
nominal board's, because the same gains give it twice the loop gain. If the VCXO's gain differs from its nominal
value, the natural frequencies scale with its square root and the damping ratios with it too.

Reset and test mode
-------------------

Hold ``rst_n`` low for at least 65.1 ns, and start the first SPI transfer at least 50 ns after it rises. No clock
needs to run during the reset, but each domain leaves reset only on the second edge of its own clock after the
release, so a domain whose clock is stopped stays in reset. A single domain can be reset through the RESET register
without disturbing the others. What each reset clears and what the ports do meanwhile is in the interface
specification, section Resets.

In operation ``test_mode`` and ``scan_en`` must be tied to 0. For scan test, set ``test_mode`` to 1, which makes
every register run on the ``clk_core`` pin and every domain reset follow the ``rst_n`` pin. The eight scan chains
run from ``adc_data[7:0]`` to ``lo_data[7:0]``, and you shift them with ``scan_en`` at 1, ``rst_n`` held high and
``clk_core`` at up to 25 MHz (interface specification, section Test mode). For the capture pulse, with ``scan_en``
at 0, ``rst_n`` stays high, every input changes 0 to 8.0 ns after the rising ``clk_core`` edge, and ``li_data`` only
8.0 ns after it.

Decoder partition
-----------------

The partition is a 300 x 1520 um block placed at (240, 241.92) in the core, with all its logic on one clock
(``clk``, from ``clk_core``). Its signal pins lie on the edges that face their units, as the table shows. The top
reaches the partition through the pins only and routes nothing over it.

.. list-table::
   :header-rows: 1

   * - Pins
     - Direction
     - Edge
     - Layer
   * - ``clk``, ``rst_n``, ``enable``, ``scan_en``, ``test_mode``
     - in
     - north
     - Metal4
   * - ``in_valid``, ``in_byte[7:0]``, ``in_sof``, ``in_cw_start``, ``scan_in[3:0]``
     - in
     - east
     - Metal3
   * - ``out_valid``, ``out_byte[7:0]``, ``out_sof``, ``out_cw_start``, ``cw_done``, ``cw_error_count[3:0]``,
       ``cw_uncorrectable``, ``scan_out[3:0]``
     - out
     - west
     - Metal3
   * - ``VDD``, ``VSS``
     - supply
     - over the block
     - TopMetal1

The partition routes its signals on Metal1 to Metal5, and its supply pins are its own north-south TopMetal1 straps.
The top joins them from its east-west TopMetal2 straps, which pass over the block with vias down onto the straps.
The top draws no TopMetal1 over the partition and blocks that layer there for signals.

The partition takes one byte a cycle with ``in_valid``, and only while ``enable`` is 1. With ``enable`` at 0 it takes
no new byte, and the bytes already inside keep coming out. The table gives the protocol at its pins.

.. list-table::
   :header-rows: 1

   * - Pins
     - Protocol
   * - ``in_valid``, ``in_byte``, ``in_cw_start``, ``in_sof``
     - The 255 bytes of a codeword come in consecutive cycles, with ``in_cw_start`` on byte 0 and ``in_sof`` on
       byte 0 of a frame's first codeword. A codeword with a gap gives no output and no ``cw_done``.
   * - ``out_valid``, ``out_byte``, ``out_cw_start``, ``out_sof``
     - Each of the 239 data bytes, corrected, leaves with ``out_valid`` 517 + 16 x ceil(25 / PE_COUNT) cycles after
       it was taken (533 at PE_COUNT 25). ``out_cw_start`` and ``out_sof`` come with byte 0. Parity bytes are not
       passed on.
   * - ``cw_done``, ``cw_uncorrectable``, ``cw_error_count``
     - ``cw_done`` is high for one cycle with a codeword's last data byte. ``cw_uncorrectable`` and
       ``cw_error_count`` (the bytes corrected, 0 for a flagged codeword) come with it and hold until the next
       ``cw_done``.

Every data pin keeps a quarter of the clock period (2.17 ns) outside the partition for the top's register, route
and clock skew, measured from the mean clock arrival of the partition's registers, with a minimum of 0 for hold.
Inputs are modelled as driven by ``sg13g2_buf_4`` and outputs as 20 fF. The top feeds the partition's ``clk`` from
a branch matched to its own leaves, so that these budgets hold at the boundary.

Chip port timing
----------------

The chip's pins are timed at the slow corner (1.08 V, 125 C) with 5% derates, 0.25 ns setup and 0.05 ns hold
uncertainty, and hold also at the fast corner. The budgets below are those of the interface specification, section
Port timing.

.. list-table::
   :header-rows: 1

   * - Pins
     - Budget at the pin
   * - ``adc_data``, ``adc_frame``
     - may change from 2.0 ns before to 2.0 ns after each ``adc_clk`` edge
   * - ``li_data``
     - valid from 3.0 ns before to 3.0 ns after each ``li_clk`` edge
   * - ``lo_data``, ``dac_data``, ``dac_frame``
     - change within 1.5 ns of their forwarded clock's edges, into 10 pF
   * - ``spi_mosi``, ``spi_cs_n``
     - arrive up to 40 ns (``spi_mosi``) and 25 ns (``spi_cs_n``) after the rising ``spi_sclk`` edge
   * - every other port
     - 20% of its clock's period outside the chip, 10 pF on outputs

Latency
-------

The indoor unit calibrates the link delay once, so both paths must have the same delay for a given byte position in
every frame. The latency testbench measures each path at the memory pins and the pads, for every byte position of
frames carrying 543, 544 and 545 samples, after domain resets and after relocks. On the RTL it found every
one of the 1635 byte positions constant in each direction over 176 uplink frames.

.. list-table::
   :header-rows: 1

   * - Path
     - Measured on the RTL (core cycles)
     - Limit (core cycles)
   * - Uplink, ingress FIFO read to the ``lo_clk`` edge that launches the byte's last bit
     - 9.50 at most
     - 11
   * - Downlink, line FIFO read to the egress FIFO write
     - 12.00 at most
     - 14

Both figures exclude the fixed residencies of the interleaver, the deinterleaver and the decoder buffer. The output
pad adds about 4.3 ns into 10 pF after the launching edge. The uplink has no pipeline station on any long route, by
design, because every uplink route must fit in one core cycle. The Bus plan lists every route over 1 mm from the
routed layout with its length, layers, repeaters and stations. The README gives the same measurement on the final
netlists (``make latency-word-netlist``).

Spare cells and metal-only ECOs
-------------------------------

Both levels carry groups of spare cells in their base layers, so that a fix found after the base masks are made
can be taken by changing metal and via layers only. The partition holds 20 groups and the chip top 65, each of 17
cells: four tie-low cells, two inverters, two NAND2, two NOR2, an XOR2, an XNOR2, a two-input multiplexer, an
AOI21, an OAI21, a buffer and a scan flip-flop with reset. The Implementation plan, section Spare cells, gives their
placement rule and area. ``LEVEL_spares.csv`` lists every spare cell with its group and origin.

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - ``level``
     - ``matariki_ifl`` or ``ifl_rsdec``
   * - ``instance``
     - ``spare_gNNN_KIND``, where ``gNNN`` is the group and ``KIND`` the cell's place in it (``tie0`` to
       ``tie3``, ``inv0``, ``inv1``, ``nand0``, ``nand1``, ``nor0``, ``nor1``, ``xor0``, ``xnor0``, ``mux0``,
       ``aoi0``, ``oai0``, ``buf0``, ``flop0``)
   * - ``master``
     - the library cell
   * - ``x_um``, ``y_um``
     - the cell's origin in um in the level's own coordinates
   * - ``group``
     - ``gNNN``

Every input of a spare cell is tied low through the tie cell to its left in the group, and every output is open.
The spare flip-flop's clock pin is tied low too, so it sits in reset with its output at 0, outside every clock tree
and on no scan chain.

Writing a change list
~~~~~~~~~~~~~~~~~~~~~

A change list is a text file with one change a line. A ``#`` starts a comment.

.. list-table::
   :header-rows: 1

   * - Line
     - Change
   * - ``net NAME``
     - makes a new net
   * - ``connect INST PIN NET``
     - the pin leaves its net, if it has one, and joins ``NET``
   * - ``disconnect INST PIN``
     - the pin leaves its net
   * - ``connect INST PIN @INST2/PIN2``
     - the pin joins the net that was on ``INST2/PIN2`` before the list ran
   * - ``layers LOW HIGH``
     - the changed nets are routed on the layers ``LOW`` to ``HIGH`` alone (``layers Metal2 Metal3``)

Names are those of the routed database, with the escapes that it holds (``u_kes.gamma_copy\[0\]\[4\]$_DFFE_PN0P_``).
To use a spare gate, move its inputs from its tie net to the nets that it must read, join its output to a new net,
and move the loads that must read the new function onto that net. A constant comes from the group's tie cells. A
spare flip-flop's clock pin must join the nearest leaf net of the clock that it needs (a net driven by a
``clkbuf_leaf_*`` buffer of the tree), and its reset pin the reset net of that domain. ``tests/cases/eco/`` holds a
list that puts two spare inverters in series ahead of one register's data input at each level. At both levels it
changes the Via1, Metal2, Via2 and Metal3 masks. Both variants passed every check of a whole sign-off run but the
record of their figures, which had no rows yet and passed once they were added (run ``eco_signoff_1``).

The released change lists, ``eco/ifl_rsdec.eco`` and ``eco/matariki_ifl.eco``, hold no change.

Every metal or via layer that the changed nets' wiring draws on, before or after the change, is a mask that must be
made again, so the stage keeps that wiring as low and as few as it can. Without a ``layers`` line it tries each
range of the level's routing layers that reaches every pin of the changed nets, starting at the lowest pin's layer
(Metal2 for standard cells, whose Metal1 pins it reaches through Via1). The ranges that add the fewest masks to
those of the nets' old wiring, which are made again in any case, come first, and of equal ones the wider. The stage
keeps the first range in which the router leaves no violation or open, draws the nets on no other layer, and makes
no net more than 20% and 10 um longer than on all of the level's layers. A stated range is the only one tried, and
the stage stops if the nets do not route clean in it. State a range where you know the masks that the fix may
change, and leave it out otherwise.

Running and checking an ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage (``flow/common/metal_eco.tcl``) reads the level's routed database ``build/LEVEL/13_final.odb`` and a
change list, makes the changes with the spare and tie cells already placed, takes the wires off every net whose pins
changed, routes those nets again incrementally within their layer range, and stops if no range routes them clean.
Every other net keeps its wiring. It adds, removes, resizes and moves no cell. It writes a variant into
``build/LEVEL/eco/NAME/``: ``final.odb``, ``final.def``, ``final.v`` and ``final.gds``, streamed and filled as the
released layout is, and ``routing.txt`` with the range used and the layers of the changed nets' wiring before and
after. Its log ``eco.log`` gives each net's length against its length on all of the level's layers. The released
layout stays as it is.

.. list-table::
   :header-rows: 1

   * - Target
     - Variant and check
   * - ``make eco-check-LEVEL``
     - the level's own change list. With no change, the DEF must equal the released one byte for byte and the GDS
       on every layer, and the mask report must find no changed mask.
   * - ``make eco-pair-LEVEL``
     - the inverter pair of ``tests/cases/eco/``. The GDS must equal the released one on every base layer, the mask
       report must pass, and sign-off's frozen check must pass.
   * - ``make eco-fault-LEVEL``
     - a list that swaps one spare NAND2 for a NOR2 of the same width, which the base-layer check must refuse, and
       the mask report too when it is held to the routing record of the empty list. The stage must refuse the
       inverter pair held to Metal4 and Metal5, which cannot reach the cells' Metal1 pins.

The base-layer check (``scripts/check_base_layers.py``) reads the layer map of the kit's flow platform, takes every
GDS layer that is not Metal1 to TopMetal2 or a via between them, with all its datatypes, as a base layer (NWell,
Activ, GatPoly, pSD, Cont, ThickGateOx and the fill of Activ and GatPoly among them), and XORs each one between the
released GDS and the variant's. It fails on any difference, and it cannot pass on a GDS without Activ, GatPoly and
Contact shapes. Text is not compared. The sign-off configuration ``signoff/LEVEL_eco.toml`` holds the level's
configuration with a ``[frozen]`` table against the released DEF (placement, base layers, pins, pin order and
outline). Run it on a variant with ``signoff run signoff/LEVEL_eco.toml -D layout=build/LEVEL/eco/NAME``, the whole
run for a real ECO, or ``--only frozen`` for the placement alone.

The mask report (``scripts/eco_masks.py``) is written to ``build/LEVEL/eco/NAME/masks.txt``. It compares every metal
and via layer, Metal1 to TopMetal2 and Via1 to TopVia2 as the kit's layer map numbers them, between the released GDS
and the variant's. A layer's mask is its drawn shapes and its fill together. Its pin shapes and the level's own
labels are compared and listed as well, although they print nothing, because a change there means a changed port.
Each line gives the layer's state, its polygon counts in both layouts, the polygons added and removed, and the XOR.
The last line lists the changed masks, which are the masks that the ECO makes again. The report fails where a mask
changed on which no net that the stage routed again draws, since the router must then have moved other wiring, and
it cannot pass without routing in the released GDS.

What an ECO cannot do
~~~~~~~~~~~~~~~~~~~~~

An ECO can only rewire the cells that the layout already holds. It cannot add a cell, make one larger or smaller,
or move one, so a fix that needs more gates than the nearest groups hold, a stronger driver or a hold buffer is
beyond it. Timing is not repaired. A longer wire or an added gate must be timed with a whole sign-off run of the
variant, and a register taken from the spares is not scan-tested. An ECO at the chip top cannot change the
partition, whose layout the chip's GDS contains as it is.

Sign-off state
--------------

The README gives the sign-off state of both levels, with the run that made each figure. The top is not signed off:
at the slow corner the receivers of the five clock pads are over the clock-path slew limit, which no layout meets
with the kit's pads, and ``make signoff`` ends with the own check ``phys-clock-slew-matariki_ifl`` failed on them
(README, Known issues). ``tb/pending`` lists the open items that ``make signoff`` counts as pending.
