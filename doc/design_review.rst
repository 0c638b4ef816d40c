Design review
=============

The architecture was checked against the requirements by working concrete cases through it: frame arithmetic,
latency counts, pad and area sums, clock and reset sequences, and the power grid. Every fault that could be shown
with a failing case is listed below with the change that closed it and the test or run that shows the fix. R1 to R15
come from the review of the plan, S1 to S3 from the second review, which followed the changes to the line-in
receiver, the SPI reset and the test modes. T1 was found in the RTL, and its fix changed how the ingress FIFO
starts after a reset. U1 to U4 come from the third review, which followed the early clock branch of the core
outputs and the registered ``lock`` pin. V1 and V2 come from the first closed-loop runs of the VCXO loop, in release
1.4.

Runs of the chip testbench ``tb/matariki_ifl_tb.sv`` are named by their ``+test=NAME``. The latency bench is in
``tb/latency/``, the scan shift simulation in ``tb/scan/`` and the four-state reset simulation in ``tb/reset_x/``.
Unit benches are in ``tb/unit/``. The physical checks that sign-off does not run are ``scripts/check_*.py``
and ``scripts/run_clock_checks.py``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A codeword carried 238 bytes after its sync byte, which is not a multiple of 3, so four samples a frame
       were split across a parity field and waited 17 cycles. The uplink reached about 25 cycles against 11,
       the downlink about 28 against 14.
     - serious
     - Every codeword holds whole samples: 68 in codewords 0 to 6 after 34 overhead bytes, 69 in codeword 7 after
       31. The two optional slots are the last two of codeword 7.
     - ``tb/latency/`` on RTL and the final netlist, every byte position, frames of 543, 544 and 545 samples;
       ``+test=justification``; ``tb/unit/ifl_framer_tb.sv`` (frame layout)
   * - R2
     - The ADC data may move within 2.0 ns of either ``adc_clk`` edge and shares the pad delay with the clock, so
       a register capturing on the edge that launches its half missed hold by about 2.2 ns at the fast corner or
       setup by about 1 ns at the slow corner.
     - serious
     - Each edge captures the half launched at the edge before it. A delay line makes the data path at least
       2.3 ns longer than the clock path at the fast corner, which leaves about 7 ns of setup at the slow corner.
     - Sign-off setup and hold in the functional mode at both corners with the -2.0 to +2.0 ns input budget on
       both edges; ``+test=adc_window``
   * - R3
     - The SPI reset was released through a synchronizer on ``spi_sclk``, which runs only during a transfer, so
       the first two bits of a transfer were lost. ``spi_cs_n`` high cleared a request still in flight, and a
       read could not turn round in one 25 ns half period.
     - serious
     - The shift register and bit counter are cleared asynchronously by ``rst_n`` low or ``spi_cs_n`` high and
       released without a synchronizer. The request toggle and write holding register lie outside that clear. A
       read has a dummy byte, and the lead from ``spi_cs_n`` to the first clock edge is specified and timed as
       recovery and removal, with ``spi_cs_n`` 25 ns and ``spi_mosi`` 40 ns after the rising edge that precedes
       the sampling one.
     - ``+test=spi`` (an access right after ``rst_n`` and after each domain reset, back-to-back transfers with
       ``spi_cs_n`` raised 25 ns after the last edge, reads at 20 MHz); sign-off recovery and removal on
       ``spi_sclk``
   * - R4
     - The reset register bits and the reset synchronizers are scan registers, so a shifted 0101 pattern asserted
       domain resets and cleared those domains, the decoder's chains included, in the middle of a shift.
     - serious
     - With ``test_mode`` = 1 every reset wrapper passes the ``rst_n`` pin straight through, and ``rst_n`` is
       held high during shift. The test modes have their own clock-crossing entries.
     - ``tb/scan/`` through every chain of both levels with 0101 and 0011 patterns and the reset-register bits
       loaded active (``make scan-ifl_rsdec``, ``make scan-matariki_ifl``)
   * - R5
     - A relock could find the frame at any byte of a line word, which moved the downlink delay by 8.68 or
       17.36 ns and broke the one-time calibration.
     - serious
     - Frames start on a line word and the frame sync compares the sync word only at byte 0 of a word. The wait
       during byte unpacking counts in the budget.
     - ``+test=sync`` (loss and relock, a sync word one or two bytes off the word phase not accepted);
       ``tb/latency/`` after each relock
   * - R6
     - A reset of one side of a dual-clock FIFO left the other side's pointers. An ADC reset at fill 100 gave the
       core a false full FIFO, 156 stale samples and a justification drift of about 200 frames. The egress case
       drove the VCXO loop to its rail.
     - serious
     - Each FIFO is reset as one unit. Both sides are cleared while either reset is asserted, and each side
       stays clear until the other side's release has passed its synchronizer, so neither side moves data until
       both are out of reset. Meanwhile frames carry zero samples, the DAC outputs zero and the loop integrator
       is frozen.
     - ``+test=resets`` (each domain reset alone and all together in mid-traffic, ``rst_n`` at its minimum
       length; fill and loop checked after); ``tb/unit/ifl_li_rx_tb.sv`` (short resets of either side released
       in each cycle of a pointer transfer); ``tb/unit/ifl_sample_fifo_tb.sv`` (short resets of either side at
       random points of the traffic, a write-side reset between a read and its use); ``tb/latency/`` after ADC
       and VCXO resets
   * - R7
     - After an uplink reset alone the divider kept running, so the first frame could start on any of the three
       ``lo_clk`` phases and the uplink delay moved by 8.68 or 17.36 ns.
     - serious
     - The framer starts a frame only on divider phase 0, and the divider is reset by ``rst_n`` alone.
     - ``+test=resets`` (uplink reset released in each divider phase); ``tb/latency/`` after each reset
   * - R8
     - The decoder region of 300 x 1000 um held 13,500 cells and the codeword buffer at about 90% before the
       clock tree and repair, while the rest of the core sat near 27%.
     - serious
     - The partition is 300 x 1520 um (0.456 mm2, about 58% at the start) and the uplink moved north. Regions
       are sized from the first synthesis.
     - ``scripts/check_floorplan.py`` in CI (utilization by region); global route overflow in the run records
   * - R9
     - The rotated SRAMs have their Metal4 supply bars east-west, parallel to the Metal5 stripes planned over
       them, so no via joined the macro supply pins to the grid.
     - serious
     - TopMetal1 straps run north-south across every macro with stacked vias down to Metal4, in the partition as
       well. Metal5 over the strips is left to the pad signals.
     - Sign-off macro and grid checks at both levels; the grid check stage of each level's flow;
       ``scripts/check_em.py`` (current in every supply wire and via)
   * - R10
     - The macro slots were drawn smaller than the macros (191.34 um in a 190 um strip, 702.83 um in 700 um
       slots), and one interleaver bank sat in the north band.
     - minor
     - Slots are derived from the macro sizes, and the north band is kept clear of the strip.
     - ``scripts/check_floorplan.py`` in CI (macros legal and inside their slots, keep-outs held), with a
       macro moved into the partition refused
   * - R11
     - The TopMetal2 spacing rule was applied only between two wide lines, but it applies when either line is
       wider than 5 um and they run side by side for over 50 um.
     - minor
     - The rule is applied for either line, in the rings and straps too.
     - ``scripts/check_tm2_spacing.py`` on the final layout (``make phys-tm2``), refusing its bad cases in CI
       (``make phys-cases``)
   * - R12
     - The west and north edges summed to exactly 33 x 80 um and 11 x 80 um, leaving no room for the I/O
       fillers beside the supply pads.
     - minor
     - Fillers are counted in the edge sums, and the die size is derived from the pad list.
     - Sign-off DRC on the pad ring; ``scripts/check_floorplan.py`` (pad order, fillers, die from the pad list)
   * - R13
     - With an exact sync word and eight errors in a codeword, about 22% of frames damage a sync byte, so lock
       dropped about every 7 ms.
     - minor
     - While locked, a sync word with up to two wrong bytes is accepted.
     - ``+test=errors`` (traffic at up to eight errors a codeword, sync bytes included, lock held); model tests
       of the frame sync
   * - R14
     - The uplink count left out a 2-cycle wait in the framer and the output pad delay. The worst byte takes 9.5
       cycles to its launching edge and about 10 at the pin, so no pipeline station fits.
     - minor
     - The budget table was corrected. The uplink has no stations and every uplink route fits in one cycle.
     - ``tb/latency/``; the bus plan's table of planned buses, regenerated from the routed database and held to it
       by ``make bus-plan-check``
   * - R15
     - A clock trunk from the north pad put the taps at the north and south ends 0.4 to 0.7 ns apart, beyond the
       300 ps allowed at the port registers, and ran through the partition.
     - minor
     - The trunk runs down the west column to mid-height and then feeds a balanced tree. The partition takes a
       matched branch.
     - Sign-off clock checks (port registers near the mean); ``scripts/run_clock_checks.py`` (insertion delay
       and skew by mode and corner, flat across both levels)
   * - S1
     - A deserializer that starts its words on another bit of the line word never lets the downlink lock,
       because the hunt looks only at byte 0 of a word.
     - serious
     - A 24-position word aligner, stepped by the frame sync after two frames without a match, shifts the word
       boundary inside the unpack cycle, so it adds no latency.
     - Fixed in ``ifl_li_rx``. ``+test=sync`` (deserializer words one bit and one and two bytes off);
       ``tb/unit/ifl_li_rx_tb.sv``; model tests of the aligner at every offset
   * - S2
     - ``rst_n`` released while ``spi_cs_n`` is low let the remaining bits of the interrupted transfer start a
       false command.
     - serious
     - An abort flag is set by ``rst_n`` low and cleared only by ``spi_cs_n`` high with ``rst_n`` high, and holds
       the shift register clear until then.
     - Fixed in ``ifl_spi_slave``, with the flag in the library's set-and-clear flip-flop. ``+test=spi``
       (``rst_n`` pulsed during a transfer, the rest of it ignored); ``tb/reset_x/`` (``spi_miso`` and every
       other control output known from reset on)
   * - S3
     - Scan capture between registers of different functional clocks had no hold check, so a capture pulse could
       corrupt the chains.
     - serious
     - A capture mode (``test_mode`` = 1, ``scan_en`` = 0, every register on ``clk_scan``) is timed for setup and
       hold.
     - The capture mode (``constraints/matariki_ifl_capture.sdc``) is a mode of the chip's sign-off
       configuration, with setup and hold at the slow and fast corners on the shift mode's clock and port
       limits. The flow repairs hold in that mode after the tree, and the routed chip's sign-off (run
       ``top_route_3``) met hold in the capture mode at the slow and fast corners.
   * - T1
     - After every reset the ADC side wrote into the ingress FIFO from the moment it was ready, but the framer read
       only in frames that started after that moment, one every 17.7 us. The first frame found anywhere from a few
       samples to a full FIFO. A full FIFO dropped samples and a nearly empty one was read empty, both with
       INGRESS_XRUN, and the justification took about 100 frames (1.8 ms) to bring the fill into the range 96 to
       159. With UPLINK_EN at 0 the FIFO filled and overflowed for as long as the uplink stayed off.
     - serious
     - The ADC side takes no sample until the framer starts it, 493 core cycles (4.28 us) before the first frame
       that reads, so that frame finds 127 or 128 samples and carries 544. Samples before the start are dropped
       without INGRESS_XRUN, and with UPLINK_EN at 0 the ADC side is never started.
     - Fixed in ``ifl_framer`` and ``ifl_sample_fifo``. ``tb/unit/ifl_framer_tb.sv``, start cases (the framer
       with the ingress FIFO through ``rst_n``, an uplink reset and an ADC reset at random points of a frame, and
       with the uplink disabled: start 493 cycles ahead, fill at the first frame that reads, no sample dropped,
       read empty or out of order); ``tb/unit/ifl_sample_fifo_tb.sv`` (write side held until the start)
   * - U1
     - The plan's budget for the core output registers left out the 5% late derate. With it, the register must be
       clocked by 6.694 / 1.05 - 5.0 = 1.38 ns, so the table's 1.5 ns target misses by 0.13 ns, and the 1.3 ns of
       the south chain leaves about 80 ps.
     - serious
     - The plan now gives the budget with the derate (about 1.4 ns). The south chain has one ``sg13g2_buf_16``
       about every 700 um down the channel east of the partition, which clocks ``lock`` and ``vcxo_ctl`` at 1.28 ns
       and ``irq`` at 0.56 ns at the slow corner.
     - Sign-off slack, output_setup/func/slow_1p08V_125C: ``lock`` +0.40 ns, ``vcxo_ctl`` +0.42 ns, ``irq``
       +0.64 ns (``top_route_4``)
   * - U2
     - The early registers lie 1.1 to 1.85 ns from the mean arrival, far beyond the 300 ps limit on registers at
       ports.
     - moderate
     - Sign-off lists the three registers as clocked apart for pin timing, with the reason. Every other register
       on a port path stays within the limit.
     - Sign-off clocks check, port_skew items of every mode and corner (``top_route_4``)
   * - U3
     - A downlink reset must put ``lock`` at 0 at once, and a register on the free-running clock would hold 1 for
       up to a cycle if it were cleared only synchronously.
     - minor
     - The ``lock`` register is cleared asynchronously by the downlink reset, which ``rst_n`` also asserts.
     - ``+test=resets`` (``lock`` 0 throughout a held RESET.DOWNLINK and while ``rst_n`` is low)
   * - U4
     - Most forwarded pads lie behind an SRAM strip (11 of the 13 line-out pads, 10 of the DAC pads), so their
       multiplexers cannot stand beside the pad, and the data and clock paths differ by the wire across the strip.
     - minor
     - The multiplexers are placed as near the pad as the rows allow, the strip's face toward the logic, and the
       plan says so. The window is timed on the routed layout.
     - Sign-off slack, output_setup and output_hold of ``lo_data``, ``dac_data`` and ``dac_frame`` in every corner
       (``top_route_4``)
   * - V1
     - The VCXO loop had never run in closed loop. At its reset gains the dominant poles lay in the right half-plane
       behind any board filter, and the loop ran into a limit cycle of +-32 to +-41 ppm on the DAC clock with the
       fill between 110 and 170. Its damped settings floored small errors and left the fill 14 to 61 samples high.
     - serious
     - The loop sums the fill error over one frame length, keeps 23 fraction bits in its integrator and runs an
       acquisition and a tracking gear (interface specification, section VCXO loop). The integration notes state
       the board and a gain table.
     - ``runs/loop_model_1.rst``; ``make loop-closed`` (19 cases against the model); ``make loop-chip``
   * - V2
     - The DAC side asked the egress FIFO for a sample only while it was not empty, so the FIFO's underflow never
       fired and EGRESS_XRUN could not rise when the DAC side ran the FIFO empty.
     - moderate
     - The DAC side requests a sample in every running cycle; the FIFO takes no word from an empty FIFO and flags
       the underflow.
     - ``make dac-unit``; the end of ``make loop-chip``, which forces the VCXO 10% fast and checks EGRESS_XRUN and
       ``irq``
