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

Every view is built by make from a checkout of the repository and the installed tools. ``make signoff`` rebuilds
both levels from a clean checkout to GDS and runs the whole sign-off, the partition first, because the top reads the
partition's views. The table gives the target that builds each view on its own.

.. list-table::
   :header-rows: 1

   * - View
     - Location
     - Target
   * - Chip GDS with seal ring and fill
     - ``build/matariki_ifl/final.gds``
     - ``make top-gds``
   * - Chip routed DEF and netlist
     - ``build/matariki_ifl/final.def``, ``build/matariki_ifl/final.v``
     - ``make top-final``
   * - Partition GDS, routed DEF and netlist
     - ``build/ifl_rsdec/final.gds``, ``final.def``, ``final.v``
     - ``make rsdec-final``
   * - Partition abstract and timing views
     - ``build/ifl_rsdec/views/``: ``ifl_rsdec.lef`` and one Liberty file a corner (``slow_1p08V_125C``,
       ``typ_1p20V_25C``, ``fast_1p32V_m55C``)
     - ``make rsdec-views``
   * - Constraints
     - ``constraints/``: ``matariki_ifl_func.sdc``, ``matariki_ifl_shift.sdc``, ``matariki_ifl_capture.sdc`` and
       ``ifl_rsdec.sdc``
     - in the repository
   * - Parasitics, one SPEF a corner
     - ``build/signoff/matariki_ifl/parasitics/`` and ``build/signoff/ifl_rsdec/parasitics/``
     - ``make signoff-matariki_ifl``, ``make signoff-ifl_rsdec``
   * - Bus plan
     - Bus plan document, generated from the routed DEFs
     - ``make bus-plan``

The chip netlist instantiates the partition as the block ``u_core.u_rsdec``, so you read it together with the
partition's own netlist. The SDC files select their mode by file at the top and by the ``IFL_MODE`` variable
(``func`` or ``shift``) for the partition. The pad list with every pad's cell and position is in the interface
specification, section Pads.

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
``clk_core`` at up to 25 MHz (interface specification, section Test mode).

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
routed layout with its length, layers, repeaters and stations. The run of the latency testbench on the final
netlists is not part of these figures.

Open items
----------

The design is not signed off yet. The items below are open on the latest routed layout, and the sign-off record
gives each one's figure and cause.

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - Mutant check
     - Open because of the simulator used by the check, which reads a byte written into a variable lane of a word as
       lane 0. With no mutant the workload then never locks. Written lane by lane, the check catches 26 of 30 and 16
       of 20 mutants.
   * - Output setup at the slow corner
     - -1.34 ns worst at ``lock``, with ``irq``, ``vcxo_ctl`` and the forwarded outputs (up to -0.56 ns) also
       failing, 20 of 29 outputs. The core outputs' pin budget leaves about 1.2 ns for the clock tree, which reaches
       the registers at 2.5 ns on average. The flow now places the core outputs' registers beside their pads and
       buffers every output pad, which brings the forwarded outputs within their budget and the worst core output
       to -1.15 ns, not yet through sign-off.
   * - Output setup at the typical corner
     - -0.012 ns at ``lo_data[0]``, from the pad's slower rise than fall into 10 pF. The output change above meets
       it, not yet through sign-off.
   * - Recovery at the slow corner
     - -0.13 ns from the downlink reset synchronizer into the VCXO loop, 6 endpoints. The flow now builds the
       domain resets as fanout trees, which gives +1.04 ns, not yet through sign-off.
   * - Hold in the shift and capture modes
     - -2.13 ns at the slow corner on the 12 ``li_data`` inputs, against the test clock's insertion delay. Padding
       them cost their functional setup, so they are left out of the repair.
   * - Activ and GatPoly density
     - 31.9% and 12.6% of the die against 35% and 15%. The decap cells now in the flow raise them to 34.3% and
       13.3%, not yet through sign-off.
   * - Metal1 to Metal5 density
     - Under 25% in the windows over the partition, whose area the top leaves to the partition's own fill.
   * - Fill grid
     - Fill tiles off the 5 nm grid. The fill now places every tile on one lattice, not yet through sign-off.
   * - Well spacing at the SRAMs
     - 187 places where cells stood 0.88 um from an SRAM's well. The rows now stop 4 um from the macros, not yet
       through sign-off.
   * - TopMetal2 fill spacing
     - 2 fill tiles within 3 um of TopMetal2 in the south-west corner of the pad ring. The fill now keeps 3.5 um
       from drawn shapes, not yet through sign-off.
   * - Sign-off record
     - No recorded sign-off row for the top until a run passes.
   * - Levels
     - The partition's own sign-off was open when the top's ran, which keeps the top open until both pass on the
       same GDS and RTL.
