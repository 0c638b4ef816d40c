Matariki-IFL interface specification
====================================

Matariki-IFL is the outdoor-unit framer of a split-mount microwave radio. It sits between the radio's I/Q
converters and an external cable serializer. In the uplink it takes 12-bit I/Q samples from the ADC, packs them
into frames of eight Reed-Solomon RS(255,239) codewords, interleaves the codeword bytes and sends them as 24-bit
line words on a 12-bit DDR bus. In the downlink it finds the frame in the line words from the deserializer,
corrects every codeword, recovers the samples and plays them to the DAC, whose clock it steers through a
pulse-density output (``vcxo_ctl``) so that it tracks the remote sample rate. Registers and telemetry are reached
through SPI.

Each direction carries one byte per core cycle. At the nominal 115.2 MHz core clock this is 921.6 Mb/s coded and
737.28 Mb/s of samples (30.72 MS/s, 544 samples in each frame of 2040 bytes). A frame may carry one sample more or
one fewer (justification), which covers a sample-rate offset of about 1800 ppm between the ADC and the core.

This document gives everything that is seen at the pins and registers. The reference model in ``model/ifl_model``
implements the frame, the code, the interleaver, the justification and the frame sync as described here, and its
generator writes test vectors into ``tests/cases/``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - Period (ns)
     - Relation
   * - Core
     - ``clk_core``
     - 115.2 MHz
     - 8.681
     - Reference of every core register and of ``irq``, ``lock``, ``vcxo_ctl``
   * - Line out
     - ``lo_clk`` (output)
     - 38.4 MHz
     - 26.04
     - ``clk_core`` divided by 3, 50% duty, forwarded with ``lo_data``
   * - Line in
     - ``li_clk``
     - 38.4 MHz
     - 26.04
     - Frequency-locked to ``clk_core`` through the cable reference, treated as asynchronous
   * - ADC
     - ``adc_clk``
     - 30.72 MHz
     - 32.55
     - Asynchronous
   * - VCXO
     - ``vcxo_clk``
     - 30.72 MHz
     - 32.55
     - Asynchronous, steered by ``vcxo_ctl``, forwarded as ``dac_clk``
   * - SPI
     - ``spi_sclk``
     - up to 20 MHz
     - 50.0 minimum
     - Asynchronous, runs only during a transfer
   * - Scan
     - ``clk_core``
     - up to 25 MHz
     - 40.0 minimum
     - Only with ``test_mode`` = 1

``clk_core``, ``li_clk``, ``adc_clk`` and ``vcxo_clk`` must run continuously in operation. ``li_clk`` must be
frequency-locked to a third of ``clk_core``, because the line-in FIFO has only eight entries and is read at a fixed
rate of one word every three core cycles (see `Line-in receiver`_).

Pads
----

The chip has 84 pads in an 88-lead QFN: 66 signal pads and 18 supply pads. Inputs use ``sg13g2_IOPadIn`` and every
output uses ``sg13g2_IOPadOut16mA``, forwarded clocks included. Supply pads are ``sg13g2_IOPadVdd`` (core supply),
``sg13g2_IOPadVss`` (core ground), ``sg13g2_IOPadIOVdd`` (I/O supply) and ``sg13g2_IOPadIOVss`` (I/O ground).
Position 1 is the north end of the west and east edges and the west end of the north and south edges. Buses are
placed from the most significant bit down.

.. list-table:: West edge, north to south (33 pads)
   :header-rows: 1

   * - Position
     - Pad
     - Cell
     - Direction
     - Clock domain
   * - 1
     - ``west_iovdd_0``
     - sg13g2_IOPadIOVdd
     - supply
     -
   * - 2
     - ``west_iovss_0``
     - sg13g2_IOPadIOVss
     - supply
     -
   * - 3
     - ``adc_clk``
     - sg13g2_IOPadIn
     - in
     - adc_clk
   * - 4
     - ``adc_frame``
     - sg13g2_IOPadIn
     - in
     - adc_clk
   * - 5-16
     - ``adc_data[11]`` to ``adc_data[0]``
     - sg13g2_IOPadIn
     - in
     - adc_clk (scan inputs 7:0 in test mode)
   * - 17
     - ``vcxo_clk``
     - sg13g2_IOPadIn
     - in
     - vcxo_clk
   * - 18
     - ``dac_clk``
     - sg13g2_IOPadOut16mA
     - out
     - forwarded vcxo_clk
   * - 19
     - ``dac_frame``
     - sg13g2_IOPadOut16mA
     - out
     - dac_clk
   * - 20-31
     - ``dac_data[11]`` to ``dac_data[0]``
     - sg13g2_IOPadOut16mA
     - out
     - dac_clk
   * - 32
     - ``west_iovdd_1``
     - sg13g2_IOPadIOVdd
     - supply
     -
   * - 33
     - ``west_iovss_1``
     - sg13g2_IOPadIOVss
     - supply
     -

.. list-table:: East edge, north to south (30 pads)
   :header-rows: 1

   * - Position
     - Pad
     - Cell
     - Direction
     - Clock domain
   * - 1
     - ``east_iovdd_0``
     - sg13g2_IOPadIOVdd
     - supply
     -
   * - 2
     - ``east_iovss_0``
     - sg13g2_IOPadIOVss
     - supply
     -
   * - 3
     - ``lo_clk``
     - sg13g2_IOPadOut16mA
     - out
     - forwarded clk_core / 3
   * - 4-15
     - ``lo_data[11]`` to ``lo_data[0]``
     - sg13g2_IOPadOut16mA
     - out
     - lo_clk (scan outputs 7:0 in test mode)
   * - 16
     - ``li_clk``
     - sg13g2_IOPadIn
     - in
     - li_clk
   * - 17-28
     - ``li_data[11]`` to ``li_data[0]``
     - sg13g2_IOPadIn
     - in
     - li_clk
   * - 29
     - ``east_iovdd_1``
     - sg13g2_IOPadIOVdd
     - supply
     -
   * - 30
     - ``east_iovss_1``
     - sg13g2_IOPadIOVss
     - supply
     -

.. list-table:: North edge, west to east (11 pads)
   :header-rows: 1

   * - Position
     - Pad
     - Cell
     - Direction
     - Clock domain
   * - 1
     - ``north_vdd_0``
     - sg13g2_IOPadVdd
     - supply
     -
   * - 2
     - ``north_vss_0``
     - sg13g2_IOPadVss
     - supply
     -
   * - 3
     - ``spi_sclk``
     - sg13g2_IOPadIn
     - in
     - spi_sclk
   * - 4
     - ``spi_cs_n``
     - sg13g2_IOPadIn
     - in
     - spi_sclk (asynchronous clear)
   * - 5
     - ``spi_mosi``
     - sg13g2_IOPadIn
     - in
     - spi_sclk
   * - 6
     - ``spi_miso``
     - sg13g2_IOPadOut16mA
     - out
     - spi_sclk
   * - 7
     - ``clk_core``
     - sg13g2_IOPadIn
     - in
     - clk_core, scan clock
   * - 8
     - ``rst_n``
     - sg13g2_IOPadIn
     - in
     - asynchronous, active low
   * - 9
     - ``irq``
     - sg13g2_IOPadOut16mA
     - out
     - clk_core, active high
   * - 10
     - ``north_vdd_1``
     - sg13g2_IOPadVdd
     - supply
     -
   * - 11
     - ``north_vss_1``
     - sg13g2_IOPadVss
     - supply
     -

.. list-table:: South edge, west to east (10 pads)
   :header-rows: 1

   * - Position
     - Pad
     - Cell
     - Direction
     - Clock domain
   * - 1
     - ``south_vdd_0``
     - sg13g2_IOPadVdd
     - supply
     -
   * - 2
     - ``south_vss_0``
     - sg13g2_IOPadVss
     - supply
     -
   * - 3
     - ``south_iovdd_0``
     - sg13g2_IOPadIOVdd
     - supply
     -
   * - 4
     - ``vcxo_ctl``
     - sg13g2_IOPadOut16mA
     - out
     - clk_core
   * - 5
     - ``lock``
     - sg13g2_IOPadOut16mA
     - out
     - clk_core
   * - 6
     - ``test_mode``
     - sg13g2_IOPadIn
     - in
     - static
   * - 7
     - ``scan_en``
     - sg13g2_IOPadIn
     - in
     - scan clock
   * - 8
     - ``south_iovss_0``
     - sg13g2_IOPadIOVss
     - supply
     -
   * - 9
     - ``south_vdd_1``
     - sg13g2_IOPadVdd
     - supply
     -
   * - 10
     - ``south_vss_1``
     - sg13g2_IOPadVss
     - supply
     -

Port timing
-----------

Every DDR bus carries one 24-bit word per clock period. Bits 11:0 travel in the half that follows the rising edge
and bits 23:12 in the half that follows the falling edge, so pin ``x_data[i]`` carries word bit i and then word bit
12 + i. Every output is specified into 10 pF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference
     - Requirement
   * - ``adc_data[11:0]``, ``adc_frame``
     - both ``adc_clk`` edges
     - may change from 2.0 ns before to 2.0 ns after each edge and are stable in between. The I half (word bits
       11:0, ``adc_frame`` = 1) follows the rising edge, the Q half (bits 23:12, ``adc_frame`` = 0) follows the
       falling edge.
   * - ``li_data[11:0]``
     - both ``li_clk`` edges
     - center-aligned, valid from 3.0 ns before to 3.0 ns after each edge. The rising edge takes word bits 11:0 and
       the next falling edge bits 23:12 of the same word.
   * - ``lo_data[11:0]``
     - both ``lo_clk`` edges
     - change within 1.5 ns of each ``lo_clk`` edge at the pins. Bits 11:0 are launched with the rising edge and
       bits 23:12 with the falling edge.
   * - ``dac_data[11:0]``, ``dac_frame``
     - both ``dac_clk`` edges
     - change within 1.5 ns of each ``dac_clk`` edge at the pins. The I half with ``dac_frame`` = 1 is launched
       with the rising edge, the Q half with ``dac_frame`` = 0 with the falling edge.
   * - ``spi_mosi``, ``spi_cs_n``
     - ``spi_sclk``
     - see `SPI`_
   * - ``spi_miso``
     - falling ``spi_sclk``
     - valid at most 15 ns after the falling edge (20% of the 50 ns period is left to the master)
   * - ``irq``, ``lock``, ``vcxo_ctl``
     - rising ``clk_core``
     - valid at most 6.94 ns (80% of the period) after the edge
   * - ``scan_en``
     - rising ``clk_core`` in test mode
     - arrives at most 8.0 ns (20% of 40 ns) after the edge
   * - ``rst_n``
     - none
     - asynchronous assertion, released through a synchronizer in every clock domain
   * - ``test_mode``
     - none
     - static, 0 in operation

The line words use the sample word layout ``{byte n+2, byte n+1, byte n}``: line byte n is in bits 7:0, byte n+1
in bits 15:8 and byte n+2 in bits 23:16. The sample word is ``{Q[11:0], I[11:0]}`` at the ADC and the DAC.

Uplink frame
------------

A frame is 2040 bytes, sent as 680 line words. It holds eight codewords of RS(255,239), each of 239 data bytes
(``d`` = 0 to 238) followed by 16 parity bytes (``d`` = 239 to 254). Every codeword carries whole samples, so no
sample waits across a parity field.

.. list-table:: Data bytes of codeword c
   :header-rows: 1

   * - Bytes d
     - Codewords 0 to 6
     - Codeword 7
   * - 0
     - sync byte c
     - sync byte 7
   * - 1
     - justification code (c = 0, 1, 2), fill (c = 3 to 6)
     - fill
   * - 2, 3
     - telemetry bytes 2c, 2c + 1
     - telemetry bytes 14, 15
   * - 4 to 34 (codeword 7: 4 to 31)
     - fill
     - fill
   * - 35 to 238 (codeword 7: 32 to 238)
     - sample slots 68c to 68c + 67
     - sample slots 476 to 544

The bytes have these values:

* The sync word is ``B5 2C 6E 91 3A D7 48 E3`` (sync bytes 0 to 7).
* A fill byte at position d has the value ``0x55 ^ d`` (for example 0x51 at d = 4, 0x77 at d = 34). There are 250
  fill bytes a frame.
* The justification code gives the samples carried: 0x00 for 543, 0x0F for 544 and 0xF0 for 545. Its three copies
  are identical on transmit.
* Telemetry bytes 0 to 15 come from the TX_TELEMETRY registers (register j holds bytes 2j and 2j + 1).
* Sample slot s takes three consecutive bytes, sample bits 7:0 first, then 15:8, then 23:16. Slot s of codeword c
  (c = s div 68, at most 7) starts at d = 35 + 3 (s - 68c) in codewords 0 to 6 and at d = 32 + 3 (s - 476) in
  codeword 7.
* Samples fill the slots in order from slot 0. A frame of 544 samples leaves slot 544 unused and a frame of 543
  leaves slots 543 and 544 unused. An unused slot carries three zero bytes.

The justification is decided when a frame starts, from the fill F of the ingress FIFO as seen by the core side
(register INGRESS_FILL): F of 160 or more gives 545 samples, F below 96 gives 543, and anything else 544.

The ADC side of the ingress FIFO takes no sample until the framer starts it. Once the FIFO is ready (see `Resets`_)
and CONTROL.UPLINK_EN is 1, the framer gives the start at the next point that lies 493 core cycles (4.28 us) before
a frame start. The start passes a synchronizer into the ADC clock, and every sample that arrives after it is
written. Samples that arrive before it are dropped and do not set INGRESS_XRUN. The framer reads from the frame that
follows the start on. That first frame finds 127 or 128 samples in the FIFO and carries 544, so the fill starts in
the middle of the range 96 to 159. The start is withdrawn when the FIFO leaves ready or UPLINK_EN is cleared, and
the ADC side then stops writing.

A frame that starts while the ingress FIFO is not ready, or before the ADC side has been started, carries 544 zero
samples with the code 0x0F and reads nothing from the FIFO. With CONTROL.UPLINK_EN at 0 no frame is sent at all (see
`Registers`_).

Reed-Solomon code
-----------------

The code is RS(255,239) over GF(2^8) with the field polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and primitive
element alpha = 0x02. The generator has the roots alpha^0 to alpha^15:

   g(x) = (x - alpha^0)(x - alpha^1) ... (x - alpha^15)

Its coefficients, from x^16 down to x^0, are
``01 3B 0D 68 BD 44 D1 1E 08 A3 41 29 E5 62 32 24 3B``.

The code is systematic. Byte 0 of a codeword is the coefficient of x^254 and byte 254 that of x^0. The 16 parity
bytes are the remainder of m(x) x^16 divided by g(x), sent from the x^15 coefficient (byte 239) to the x^0
coefficient (byte 254). The receiver corrects up to 8 wrong bytes in a codeword, anywhere, the sync byte and the
parity included. With 9 or more wrong bytes it either flags the codeword as uncorrectable and passes its data bytes
unchanged, or, rarely, miscorrects it into another codeword, which it counts as corrected.

Interleaver and line order
--------------------------

Codeword bytes are interleaved to depth 8. Line byte n of a frame (n = 0 to 2039) is byte n div 8 of codeword
n mod 8. Line bytes 0 to 7 are therefore the sync word, line bytes 8, 9 and 10 the three justification copies and
line bytes 11 to 15 fill bytes 0x54. Line word w (w = 0 to 679) carries line bytes 3w, 3w + 1 and 3w + 2, so the
first word of every frame is ``{0x6E, 0x2C, 0xB5}`` and every frame starts in bits 7:0 of a word. Frames follow each
other with no gap.

A burst of up to 64 consecutive wrong line bytes touches each codeword at most 8 times and is corrected.

Downlink reception
------------------

Line-in receiver
^^^^^^^^^^^^^^^^

The receiver captures one word on each ``li_clk`` period (bits 11:0 at the rising edge, 23:12 at the falling
edge) into an eight-entry FIFO. The core side starts reading once four words are in it and then reads one word every
three core cycles. An overflow or underflow of this FIFO sets IRQ_STATUS.LINE_FIFO_ERROR and restarts the read
side at four words, so words are lost and the frame sync will normally lose lock.

A word aligner treats the received words as one bit stream, word w before word w + 1 and bit 0 of a word first.
With the bit offset k (1 to 23, STATUS.BIT_OFFSET) the aligned word is bits k to 23 of the previous received word
followed by bits 0 to k - 1 of the current one. At offset 0 it is the current word. Every offset has the same
latency. The offset is 0 after a downlink reset and steps by one (from 23 back to 0) on every slip request of the
frame sync. A deserializer whose words start b bits after the line word boundary is thus locked at offset
(24 - b) mod 24. A frame that starts in byte 1 or byte 2 of the received words is found at offset 8 or 16 rather
than accepted at the wrong byte.

Frame sync
^^^^^^^^^^

The frame sync looks at the aligned bytes. It compares the sync word only at byte 0 of a line word, so a frame found
at a byte inside a word is never accepted and every relock gives the same latency.

.. list-table::
   :header-rows: 1

   * - State
     - Action
     - Next state
   * - HUNT
     - At every word start compare the next 8 bytes with the sync word, all 8 exact
     - CHECK on a match
   * - HUNT
     - No match for 4088 bytes (2 x 2040 + 8) since entering HUNT, the last slip or the last match
     - HUNT, with a slip request (bit offset + 1)
   * - CHECK
     - Compare the 8 bytes exactly 2040 bytes after the match, all 8 exact
     - LOCKED on a match (LOCK_GAINED), HUNT otherwise
   * - LOCKED
     - Compare the 8 bytes at every expected frame start, 2040 bytes apart
     - LOCKED; a frame with 0, 1 or 2 wrong bytes is a hit and clears the miss count, 1 or 2 wrong bytes count in
       SYNC_ERRORS
   * - LOCKED
     - 3 or more wrong bytes is a miss
     - HUNT after the fourth consecutive miss (LOCK_LOST)

Lock is reached with two good frames (the hunt match and the check). The first frame passed to the decoder is the
one that starts 2040 bytes after the check. While locked every frame is passed on, including those whose sync word
missed, and is counted in RX_FRAMES. The slowest acquisition steps through all 24 offsets and takes about 98,100
bytes (0.85 ms). STATUS.LOCKED shows the LOCKED state, and the ``lock`` pin follows it one core cycle later, and is
cleared at once by ``rst_n`` and RESET.DOWNLINK.

Decoding and destuffing
^^^^^^^^^^^^^^^^^^^^^^^

Every codeword of a passed frame is decoded. The key-equation solver gives the error locator and its register
length L. The decoder then searches the locator twice. The first search counts the locator's roots over the 255 byte
positions. A codeword is flagged uncorrectable before its first byte leaves the decoder unless the locator's degree
equals L, which is then at most 8, and the root count equals the degree. The second search corrects the bytes of
every other codeword. A flagged codeword therefore leaves the decoder unchanged, and its data bytes are used as
received. Each corrected codeword adds its number of corrected bytes to CORRECTED, and each flagged codeword adds
one to UNCORRECTABLE and sets IRQ_STATUS.UNCORRECTABLE. Both counters count a codeword when the decoder finishes
it, whether or not lock still holds.

The justification code is recovered from its three copies by a bitwise majority vote. The voted byte is compared
with the three codes, and the code at the smallest Hamming distance is taken. A tie between two codes, or a distance
of more than 2, gives 544 samples and sets IRQ_STATUS.JUSTIFICATION_ERROR. The samples of the frame are then written
into the egress FIFO in slot order. When the last data byte of a frame leaves the decoder while the frame sync is
still locked, RX_FRAMES counts the frame and its 16 telemetry bytes are copied into RX_TELEMETRY.

Samples are written into the egress FIFO only while the frame sync is locked. The samples of frames still inside the
deinterleaver or decoder when lock is lost are discarded.

DAC output
^^^^^^^^^^

After the egress FIFO has been made ready, the DAC side waits until it holds 128 samples and then reads one sample
every ``vcxo_clk`` period. It sends I (bits 11:0) with ``dac_frame`` = 1 after the rising edge and Q (bits 23:12)
with ``dac_frame`` = 0 after the falling edge. ``dac_clk`` is ``vcxo_clk`` forwarded through the same output
structure as the data. If the FIFO runs empty (EGRESS_XRUN) the outputs carry zero samples until it has refilled to
128. While the egress FIFO is not ready, ``dac_data`` is 0 and ``dac_frame`` keeps marking the halves. In the VCXO
domain's own reset (``rst_n``, RESET.VCXO) ``dac_frame`` is 0 too, and it marks the halves again from the third
rising ``vcxo_clk`` edge after the release.

VCXO loop
^^^^^^^^^

The loop keeps the egress FIFO half full by steering the board's VCXO, so that the DAC clock follows the remote
sample rate. It sums the error e = F - 128 of the egress fill F as the core side sees it (register EGRESS_FILL) over
windows of 2040 core cycles, one frame length, and filters the sum S with a proportional-integral filter in one of
two gears. The decoder writes a frame's samples in bursts, so F ripples by about 7 samples within a frame. A window
of one frame length holds each burst once, so the ripple adds the same amount to every sum and does not reach the
VCXO. The first window starts at the end of reset or of a hold.

At the end of each window the loop updates a 39-bit integrator I, which has 16 integer and 23 fraction bits, and
the 16-bit control value:

   I = sat39(I + (S << (15 - ki)))

   control = sat16(I[38:23] + (S >>> kp))

S is a signed 20-bit value (at most 261,120 in magnitude). Here ``>>>`` is an arithmetic shift, which rounds towards
minus infinity, and sat39 and sat16 limit to 0 and to the largest value of 39 and 16 bits. The integer part I[38:23]
is 0x8000 after reset and can be read in LOOP_INTEGRATOR. The new integrator takes effect two core cycles after the
window's last cycle, and the new control value one cycle later.

.. list-table::
   :header-rows: 1

   * - Gear
     - kp
     - ki
     - Entered
   * - Acquisition
     - KP_SHIFT - 3
     - KI_SHIFT - 6
     - After reset, after each hold, and at any window with \|S\| of 16,384 or more (a mean error of 8 samples)
   * - Tracking
     - KP_SHIFT
     - KI_SHIFT
     - At the first window with \|S\| below 128 that follows 2^DWELL_SHIFT - 1 consecutive windows with \|S\|
       below 4,096

A shift below 0 is taken as 0. The gear chosen at a window applies from the next window's update on. The acquisition
gear has eight times the natural frequency of the tracking gear at the same damping ratio.

The loop needs two gears because the remote side moves the fill one whole sample at a time, by sending a frame of
543 or 545 samples. A single filter fast enough to keep a remote rate step of 60% of the VCXO's pull inside the
FIFO would answer each such sample with a DAC clock excursion of about 0.4 ppm. The tracking gear answers it with
about 0.05 ppm, and the acquisition gear takes the rate steps. The wait for tracking lets the acquisition gear's
transient decay first, because the tracking gear would turn a remaining frequency error into a slow fill error.

The loop holds while CONTROL.LOOP_EN is 0, CONTROL.DOWNLINK_EN is 0, the frame sync is not locked (STATUS.LOCKED 0)
or the egress FIFO is not ready. The integrator then keeps its value, the control value equals the integrator's
integer part, the window restarts and the loop returns to the acquisition gear. This keeps the VCXO near its last
setting while no samples arrive.

``vcxo_ctl`` is a first-order sigma-delta stream of the control value. Every 16 core cycles a 16-bit accumulator adds
control, and the carry out is driven on ``vcxo_ctl`` for the next 16 cycles. The density of ones is control / 65536,
so a filling FIFO (positive e) raises the density. The board's filter and VCXO must make a higher density raise
the ``vcxo_clk`` frequency.

The figures below hold for the board that the integration notes state (section VCXO loop): a 30.72 MHz VCXO pulled
by +-50 ppm over the control range behind a first-order filter with a 30 Hz corner, at the reset gains. A step of
the remote rate is counted from the remote ADC's change, and the frame-averaged DAC clock is compared with the
remote ADC's rate. The integration notes give LOOP_GAIN settings for VCXOs of other pulls that meet the same
figures except the settled DAC clock's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Requirement
     - Nominal board, reset gains
   * - Damping ratio of the dominant poles, tracking and acquisition gear
     - 0.5 to 1.0
     - 0.66 and 0.65
   * - Overshoot of the fill error after a remote rate step (the opposite peak over the first)
     - at most 20%
     - 7.5%
   * - EGRESS_XRUN after a remote rate step of 60% of the pull, of either sign, from reset or from a settled loop
     - none
     - none, with a peak fill error of 51 samples
   * - Settling time after such a step: the fill averaged over each frame stays within 128 +- 1, and the loop is in
       the tracking gear
     - 2.0 s
     - 1.34 s
   * - DAC clock averaged over each frame, settled, against the remote rate
     - within +-0.1 ppm
     - within +-0.06 ppm

Latency
-------

The indoor unit calibrates the delay through the link once, so every delay below is the same for a given byte
position in every frame, for frames of 543, 544 and 545 samples, after every reset and every relock.

.. list-table::
   :header-rows: 1

   * - Path
     - From
     - To
     - Limit (core cycles)
   * - Uplink
     - The edge at which the ingress FIFO memory samples the read of a sample
     - The ``lo_clk`` edge that launches the last bit of each of the sample's three bytes
     - 11
   * - Downlink
     - The edge at which the line FIFO is read
     - The edge at which the egress FIFO memory samples the write of the sample
     - 14

Both limits exclude the residency of a frame in the interleaver, the deinterleaver and the decoder buffer. Each
residency runs from the edge that loads the memory's write-side register to the edge that loads its read-side byte
register, and is a fixed number of core cycles for each byte position. The latency bench measures both paths at
the memory pins and the pads for every byte position.

The decoder's key-equation solver has 25 processing elements (``PE_COUNT``). The decoder passes every byte in 533
core cycles, from the edge that loads its input register to the edge that loads its corrected-byte register,
whatever the number of errors. These two registers count in the downlink budget, and the 531 cycles
between them are the decoder-buffer residency.

SPI
---

The SPI slave works in mode 0 (``spi_sclk`` idle low, data taken on the rising edge and changed on the falling
edge), most significant bit first. Each low period of ``spi_cs_n`` carries exactly one register access. The first
byte is ``{R/W, address[6:0]}`` with R/W = 1 for a read.

* Write: 16 data bits follow the first byte. The write takes effect in the core at most 6 core cycles after the 24th
  rising edge of ``spi_sclk``, whether or not ``spi_cs_n`` has risen. A transfer that ends before the 24th rising
  edge writes nothing. Bits after the 24th are ignored.
* Read: a dummy byte follows the first byte, then 16 data bits. The register is sampled in the core within 6 core
  cycles after the 8th rising edge and loaded into the output shift register at the end of the dummy byte. The first
  data bit (bit 15) is driven after the 16th falling edge, ready for the 17th rising edge. ``spi_miso`` is 0 while
  ``spi_cs_n`` is high, during the first byte and the dummy byte, and after the last data bit.

A read has no side effect, so an interrupted read is harmless. A read that follows a write to the same register
returns the written value.

.. list-table:: SPI timing
   :header-rows: 1

   * - Parameter
     - Min
     - Max
   * - ``spi_sclk`` period
     - 50 ns
     -
   * - ``spi_sclk`` high or low time
     - 20 ns
     -
   * - ``spi_cs_n`` falling to the first rising ``spi_sclk`` edge
     - 25 ns
     -
   * - Last falling ``spi_sclk`` edge to ``spi_cs_n`` rising
     - 25 ns
     -
   * - ``spi_cs_n`` high time between transfers
     - 50 ns
     -
   * - ``spi_mosi`` change after a falling ``spi_sclk`` edge
     - 0 ns
     - 10 ns
   * - ``spi_miso`` valid after a falling ``spi_sclk`` edge
     -
     - 15 ns
   * - ``rst_n`` high to ``spi_cs_n`` falling
     - 50 ns
     -

The next transfer may start 50 ns after ``spi_cs_n`` rises, so writes can follow each other back to back. The shift
register and the bit counter are cleared while ``spi_cs_n`` is high or ``rst_n`` is low. An abort flag holds them
clear as well. The flag is set while ``rst_n`` is low and is cleared only while ``spi_cs_n`` is high and ``rst_n``
is high. A transfer during which ``rst_n`` goes low is therefore ignored to its end: the rest of its bits write
nothing and ``spi_miso`` stays 0, even when ``rst_n`` rises again before ``spi_cs_n`` does. A transfer that starts
while ``rst_n`` is low is ignored in the same way. The slave accepts transfers again after ``spi_cs_n`` has been
high with ``rst_n`` high. Inside the chip ``rst_n`` is released two ``clk_core`` cycles after the pin rises, so the
flag clears then, and the 50 ns from ``rst_n`` high to ``spi_cs_n`` falling covers that delay.

Registers
---------

Registers are 16 bits wide. Bits not listed read 0 and ignore writes. Unmapped addresses read 0x0000 and ignore
writes. Access types: RW read and write, RO read only (writes ignored), W1C written 1 clears the bit, CW any write
clears the whole register.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - RO
     - 0x4D49
     - Chip identifier
   * - 0x01
     - VERSION
     - RO
     - 0x0100
     - Design version
   * - 0x02
     - CONTROL
     - RW
     - 0x0007
     - 0 UPLINK_EN, 1 DOWNLINK_EN, 2 LOOP_EN
   * - 0x03
     - RESET
     - RW
     - 0x0000
     - 0 UPLINK, 1 DOWNLINK, 2 LINE_IN, 3 ADC, 4 VCXO. A 1 holds that domain in reset.
   * - 0x04
     - STATUS
     - RO
     - 0x0002
     - 0 LOCKED, 1 HUNTING (state HUNT; in CHECK both LOCKED and HUNTING are 0), 2 INGRESS_READY, 3 EGRESS_READY,
       12:8 BIT_OFFSET
   * - 0x05
     - IRQ_STATUS
     - W1C
     - 0x0000
     - Interrupt events, see `Interrupts`_
   * - 0x06
     - IRQ_ENABLE
     - RW
     - 0x0000
     - Same bits as IRQ_STATUS
   * - 0x07
     - INGRESS_FILL
     - RO
     - 0x0000
     - 8:0 ingress FIFO fill seen by the core (0 to 256)
   * - 0x08
     - EGRESS_FILL
     - RO
     - 0x0000
     - 8:0 egress FIFO fill seen by the core (0 to 256)
   * - 0x09
     - CORRECTED
     - CW
     - 0x0000
     - Bytes corrected, saturating at 0xFFFF
   * - 0x0A
     - UNCORRECTABLE
     - CW
     - 0x0000
     - Codewords flagged uncorrectable, saturating at 0xFFFF
   * - 0x0B
     - SYNC_ERRORS
     - CW
     - 0x0000
     - Locked frames accepted with 1 or 2 wrong sync bytes, saturating at 0xFFFF
   * - 0x0C
     - TX_FRAMES
     - RO
     - 0x0000
     - Frames started by the framer, wrapping. A frame counts one residency before it leaves on ``lo_data``, so
       a frame cut by RESET.UPLINK may count without leaving whole.
   * - 0x0D
     - RX_FRAMES
     - RO
     - 0x0000
     - Frames passed while locked, wrapping
   * - 0x0E
     - JUSTIFICATION
     - RO
     - 0x0101
     - 1:0 last frame sent, 9:8 last frame received (0 for 543, 1 for 544, 2 for 545 samples)
   * - 0x0F
     - LOOP_GAIN
     - RW
     - 0xFE06
     - 3:0 KP_SHIFT, 11:8 KI_SHIFT, 15:12 DWELL_SHIFT (see VCXO loop)
   * - 0x10 to 0x17
     - TX_TELEMETRY0 to 7
     - RW
     - 0x0000
     - Register j: 7:0 telemetry byte 2j, 15:8 byte 2j + 1, sent in every frame
   * - 0x18 to 0x1F
     - RX_TELEMETRY0 to 7
     - RO
     - 0x0000
     - Same layout, from the last frame received while locked
   * - 0x20
     - LOOP_INTEGRATOR
     - RO
     - 0x8000
     - Loop integrator

STATUS, the fills and LOOP_INTEGRATOR are sampled through synchronizers or Gray-coded pointers, so a value may be a
few core cycles old. The STATUS reset value assumes the FIFOs have not yet finished their reset handshake.

A telemetry byte is read from TX_TELEMETRY as it is sent, so a frame in flight when you write a register may carry
the old or the new value of each of its two bytes.

Direction enables
^^^^^^^^^^^^^^^^^

CONTROL.UPLINK_EN and CONTROL.DOWNLINK_EN save power by stopping the core clock of one direction's units, within
two core cycles of the write taking effect. No frame is sent or received while the clock is stopped. Change an
enable only while the direction's RESET bit is 1 (RESET.UPLINK or RESET.DOWNLINK), so that its units stop and start
again in their reset state. Clearing an enable while the direction runs stops its units wherever they are, and the
direction's state is then undefined until its next reset. To restart a direction, set its enable while its RESET bit
is 1 and then clear the bit. The direction then starts as after a reset of its own. LOOP_EN only holds the loop (see
`VCXO loop`_).

.. list-table::
   :header-rows: 1

   * - Enable at 0
     - Units whose clock stops
     - Pins and registers
   * - UPLINK_EN
     - Framer, encoder, interleaver, read side of the ingress FIFO
     - ``lo_clk`` keeps running and ``lo_data`` is 0, with no sync word. TX_FRAMES and the sent JUSTIFICATION hold.
       The ingress FIFO's read side stays not ready (STATUS.INGRESS_READY 0, INGRESS_FILL 0). Its ADC side is
       never started, so it writes no sample and INGRESS_XRUN stays clear.
   * - DOWNLINK_EN
     - Frame sync, deinterleaver, decoder, destuffer
     - ``lock`` is 0 and STATUS shows HUNTING. RX_FRAMES, the decoder counters, RX_TELEMETRY and the received
       JUSTIFICATION hold. The line-in receiver keeps reading on the core clock, so LINE_FIFO_ERROR still reports
       an over- or underflow of its FIFO. No sample reaches the egress FIFO, so the DAC side never reaches 128
       samples and ``dac_data`` stays 0. The VCXO loop holds (see `VCXO loop`_), with its integrator at 0x8000
       after the downlink reset.

Interrupts
^^^^^^^^^^

Each event sets its IRQ_STATUS bit whether or not it is enabled. ``irq`` is high while any bit is set in both
IRQ_STATUS and IRQ_ENABLE. It comes from a register and follows a change of either register one core cycle later.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - LOCK_LOST
     - The frame sync leaves LOCKED after four missed sync words
   * - 1
     - LOCK_GAINED
     - The frame sync enters LOCKED
   * - 2
     - UNCORRECTABLE
     - A codeword is flagged uncorrectable
   * - 3
     - INGRESS_XRUN
     - An ADC sample arrives while the ingress FIFO is full (the sample is dropped), or the framer reads it while
       empty (a zero sample is sent)
   * - 4
     - EGRESS_XRUN
     - A sample is written while the egress FIFO is full (the sample is dropped), or the DAC side reads it while
       empty
   * - 5
     - ADC_FRAME_ERROR
     - ``adc_frame`` is 0 in an I half or 1 in a Q half. The sample is written as captured.
   * - 6
     - LINE_FIFO_ERROR
     - The line-in FIFO overflows or underflows
   * - 7
     - JUSTIFICATION_ERROR
     - The justification vote fails (tie or distance over 2)

Simultaneous requests
^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - An SPI write to a counter (CORRECTED, UNCORRECTABLE, SYNC_ERRORS) and an increment in the same core cycle
     - The write clears the counter and that increment is lost
   * - A W1C write and a new event of the same IRQ_STATUS bit in the same core cycle
     - The event wins and the bit stays set. Other bits written 1 are cleared.
   * - An SPI read and a hardware update of the register read
     - The order is free: the read returns the value before or after the update
   * - An ADC sample and a full ingress FIFO
     - The sample is dropped and INGRESS_XRUN is set. Because the full flag is the write side's view, a read that
       has just made room may not yet be seen, and the sample is then dropped too.
   * - A framer read and an empty ingress FIFO
     - A zero sample is sent and INGRESS_XRUN is set
   * - A decoded sample and a full egress FIFO
     - The sample is dropped and EGRESS_XRUN is set, with the same write-side view as above
   * - A DAC read and an empty egress FIFO
     - Zero samples are sent until the FIFO refills to 128, and EGRESS_XRUN is set
   * - An overflow or underflow of the line-in FIFO
     - Words are lost, LINE_FIFO_ERROR is set and the read side restarts at four words
   * - ``rst_n`` low during an SPI transfer
     - The transfer is ignored to its end, as described under `SPI`_
   * - ``rst_n`` low after the 24th rising edge of a write, before the write has taken effect
     - The reset wins and the register holds its reset value
   * - A RESET write that sets a bit, and an event from a unit that the reset clears, at the same core clock edge
     - The event is kept. One that would reach IRQ_STATUS at a later edge is lost, see `Interrupt events at a reset`_
   * - An event on the ADC or DAC side, and a reset that clears its source
     - The order is free near the reset, see `Interrupt events at a reset`_
   * - A domain reset during an SPI transfer
     - No effect on the transfer, because the SPI slave and the registers are reset by ``rst_n`` only
   * - A domain reset during a frame
     - The frame is cut, see `Resets`_
   * - A reset of either side of a dual-clock FIFO while samples are in it or a pointer is crossing
     - Both sides are cleared and the samples are discarded. No sample written before the reset is read after it.

Resets
------

``rst_n`` resets the whole chip. The RESET register holds one of five clock domains in reset while its bit is 1. A
reset is asserted at once and released in step with the domain's clock. The SPI slave and every register are reset
by ``rst_n`` only, so registers and counters keep their values through a domain reset, except the fields that come
from the domain itself (STATUS, the fills, JUSTIFICATION, RX_TELEMETRY and LOOP_INTEGRATOR).

Each dual-clock FIFO (ingress, egress and the line-in FIFO) is reset as one unit. While the reset of either side is
asserted, both sides are cleared at once. After the release each side stays clear until the other side's release
has passed a two-flop synchronizer in its own clock. The FIFO is ready, and either side moves data, only after both
sides are out of reset and each has seen the other's release. Each side is ready within 8 of its own clock cycles
after the later of the two releases. The ADC side of the ingress FIFO then waits in addition for the framer's start
(see `Uplink frame`_). A port never accepts a transfer while the logic behind it is in reset: ADC samples and line
words are dropped, and no SPI access is taken while ``rst_n`` is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Ports meanwhile
     - After release
   * - ``rst_n``
     - Everything, registers to their reset values
     - ``lo_clk`` low, ``lo_data``, ``dac_data``, ``dac_frame``, ``spi_miso``, ``irq``, ``lock`` and ``vcxo_ctl``
       0. ``dac_clk`` follows ``vcxo_clk``.
     - The first frame carries 544 zero samples and samples are sent from the second frame on. The downlink
       hunts, and the VCXO loop holds its integrator at 0x8000 until lock.
   * - RESET.UPLINK
     - Framer, encoder, interleaver, output word register, ingress FIFO (with its ADC side)
     - ``lo_clk`` runs, ``lo_data`` 0, ADC samples dropped, TX_FRAMES stops
     - The first frame starts on the next ``lo_clk`` rising-edge phase and leaves the interleaver after its fixed
       residency. ``lo_data`` is 0 until then. The first frame carries 544 zero samples and samples are sent from
       the second frame on.
   * - RESET.DOWNLINK
     - Line-in read side (with the line-in FIFO), aligner (offset 0), frame sync (HUNT), deinterleaver, decoder,
       destuffer, egress FIFO (with its DAC side), VCXO loop (integrator 0x8000)
     - ``lock`` 0, ``vcxo_ctl`` 0, ``dac_data`` 0 after at most two ``vcxo_clk`` periods, line words dropped
     - Hunting starts, and the VCXO loop holds its integrator at 0x8000 until lock. Playback starts at 128
       samples.
   * - RESET.LINE_IN
     - Line-in capture side (with the line-in FIFO)
     - Line words dropped, no bytes reach the frame sync
     - Bytes flow again, the frame sync normally loses lock after four frames and relocks with the same latency.
       The VCXO loop holds while lock is lost.
   * - RESET.ADC
     - ADC capture side (with the ingress FIFO)
     - ADC samples dropped. The frame in flight keeps its sample count and carries zero in its remaining slots.
       Later frames carry 544 zero samples.
     - Samples are sent again from the first frame that starts at least 493 core cycles after the ingress FIFO is
       ready, 4.3 to 22 us after it
   * - RESET.VCXO
     - DAC side (with the egress FIFO)
     - ``dac_data`` and ``dac_frame`` 0, decoded samples dropped, VCXO loop held
     - Playback starts at 128 samples

Every slot of a frame cut by an ADC reset carries a whole sample or zero. A sample already read from the ingress
FIFO when the reset comes is sent whole, and the slots after it carry zero.

After ``rst_n``, RESET.UPLINK and RESET.ADC alike the framer starts the ADC side again as described under
`Uplink frame`_, so the first frame that reads finds 127 or 128 samples. The start-up therefore drops no sample at a
full FIFO, reads none from an empty one and sets no INGRESS_XRUN. After ``rst_n`` and RESET.UPLINK the FIFO is ready
long before the start is due in the first frame, 1547 core cycles after that frame starts, unless ``adc_clk`` is
stopped.

Interrupt events at a reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^

IRQ_STATUS is reset by ``rst_n`` only, so a domain reset never clears a bit that is already set. IRQ_STATUS takes
events at the edges of the core clock, and a RESET write takes effect at one of those edges. An event that IRQ_STATUS
takes at that edge or earlier is kept. The units that the reset clears raise no event from then until the release,
and an event that one of them had raised but that has not reached IRQ_STATUS by that edge is lost. The table gives
the events that each reset loses in this way. To see the edge at which an event reaches IRQ_STATUS, enable it and
watch ``irq``, which rises one core cycle later.

.. list-table::
   :header-rows: 1

   * - Reset
     - Events lost after the edge at which the bit is set
   * - RESET.UPLINK
     - INGRESS_XRUN of a framer read
   * - RESET.DOWNLINK
     - LOCK_LOST, LOCK_GAINED, UNCORRECTABLE, JUSTIFICATION_ERROR, LINE_FIFO_ERROR, EGRESS_XRUN of a decoded sample
   * - RESET.LINE_IN
     - LINE_FIFO_ERROR, from the second edge on
   * - RESET.ADC
     - INGRESS_XRUN of a framer read, and every ADC-side event
   * - RESET.VCXO
     - EGRESS_XRUN of a decoded sample, and every DAC-side event

RESET.LINE_IN clears the line-in FIFO, but the error flag between the FIFO and IRQ_STATUS is on the downlink side. An
overflow or underflow that would reach IRQ_STATUS at the edge after the one at which RESET.LINE_IN is set therefore
still sets LINE_FIFO_ERROR. When RESET.LINE_IN and RESET.DOWNLINK are set in the same write, the downlink rule holds.

ADC_FRAME_ERROR, an ADC sample dropped at a full ingress FIFO and a DAC read of an empty egress FIFO are raised on
``adc_clk`` or ``vcxo_clk`` and pass a synchronizer into the core, so their core cycle is not defined. If such an
event happens less than two cycles of its own clock and four core cycles before the edge at which a reset that
clears its source is set (RESET.ADC, RESET.UPLINK, RESET.VCXO or RESET.DOWNLINK), the order is free and the event
may be kept or lost. An earlier one is kept. The reset raises none of these events while it is held or at its
release.

Reset lengths
^^^^^^^^^^^^^

The logic needs no minimum reset length. Every register is cleared as soon as its reset is asserted, whether or not
its clock runs, and the FIFO handshake above leaves no stale pointer or word after a reset of any length. What the
logic does need is each domain's clock after the release. A domain leaves reset on the second rising edge of its own
clock after the release of ``rst_n`` or of its RESET bit. A domain whose clock is stopped therefore stays in reset,
and every FIFO that it shares stays not ready until that clock runs.

Keep ``rst_n`` low for at least 65.1 ns, two periods of ``adc_clk`` and ``vcxo_clk`` (30.72 MHz), the slowest clocks
that run. No clock needs to run meanwhile. This minimum is set by the pin rather than by the logic. ``rst_n`` passes
through its input pad and the reset tree to the asynchronous clears of the reset synchronizers and of the SPI slave,
and a shorter pulse may reach them narrower than their minimum pulse width. Some flip-flops could then clear and
others not, or go metastable, which leaves the chip's state undefined.

A RESET bit needs no minimum time at 1 and may be cleared by the next write. Several RESET bits may be set and
cleared in one write.

The first SPI transfer may begin 50 ns after ``rst_n`` rises.

Test mode
---------

In operation ``test_mode`` and ``scan_en`` must be 0. With ``test_mode`` = 1 every clock mux selects the
``clk_core`` pin, the divide-by-3 is bypassed and every domain reset follows the ``rst_n`` pin directly, bypassing
the synchronizers, the RESET register and ``spi_cs_n``. Eight scan chains run from ``adc_data[7:0]`` (chain i from
``adc_data[i]``) to ``lo_data[7:0]`` (chain i to ``lo_data[i]``).

Every line-out pin and ``lo_clk`` pass through the same kind of test multiplexer ahead of their pads, so that they
keep their skew to ``lo_clk`` in operation. In test mode the multiplexers of ``lo_data[7:0]`` select the scan
outputs. Those of ``lo_data[11:8]`` and ``lo_clk`` keep their functions, so ``lo_data[11:8]`` carry the line-out
data and ``lo_clk`` follows ``clk_core``, because the divide-by-3 is bypassed.

* Shift: ``test_mode`` = 1, ``scan_en`` = 1, ``rst_n`` held high, ``clk_core`` at up to 25 MHz.
* Capture: ``test_mode`` = 1, ``scan_en`` = 0, one ``clk_core`` pulse. Every register is then clocked by the scan
  clock. ``rst_n`` stays high, every input changes 0 to 8.0 ns after the rising ``clk_core`` edge, and ``li_data``
  only 8.0 ns after it.

Clock gates are held open while ``scan_en`` = 1.
