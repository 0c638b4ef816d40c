Release 1.6
===========

Release 1.6, commit 466344f, is the Matariki-IFL chip of release 1.5 with the top laid out again by a mended routed
repair: every clock tree pin of the cells and SRAMs within 0.150 ns, every SRAM clock lead within 0.02 to 0.30 ns at
both corners and 412 hold cells at the top, under the bar of 470. The top is not signed off: at the slow corner the
receivers of the five clock pads are over the clock-path slew limit, which no layout meets with the kit's pads (Known
issues, below), and ``make signoff`` ends with the own check ``phys-clock-slew-matariki_ifl`` failed on them. The RTL,
the constraints, the partition's layout (run ``rsdec_route_7``) and the top's placement and clock tree are those of
release 1.5. A clean checkout's ``make signoff`` of commit 0ba515f rebuilt both routed layouts byte for byte and gave
SIGNOFF PASS at both levels; the partition's 8 own checks passed, the top's own checks gave 22 passed and 1 failed
(``phys-clock-slew-matariki_ifl``) and the supply drop split passed, so ``make signoff`` failed. The README gives the
targets against the measured figures and the commit they come from. Releases 1.0 (commit b9515fb), 1.1 (commit
4e52951), 1.2 (commit 1600276), 1.3 (commit 2583ed3), 1.4 (commit 24eab71) and 1.5 (commit 30f869f) stay buildable
from their commits.

Changes since release 1.5
-------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Report or run behind it
   * - After its own changes are routed and extracted, the routed repair sizes up each clock tree driver whose
       edge passes 0.140 ns and delays each SRAM clock pin led by more than 0.28 ns, and routes those changes, up to
       two rounds. It sized up two drivers of the core clock's tree (``runs/top_route_12.rst``).
     - Release 1.5's layout: one tree driver, loaded by six leaf delay buffers whose nets had no wires when the
       drivers were sized, reached 0.185 ns against 0.150 ns at the slow corner
   * - The routed repair holds each SRAM clock lead to 0.28 ns, keeping 0.02 ns of the plan's 0.30 ns in hand.
     - Release 1.5's layout: sign-off's extraction put the egress FIFO's core-side lead at 0.315 ns where the
       repair had read it under 0.30 ns
   * - The routed hold repair repairs only the ends under its margin, now 0.07 ns, and pads none that meet it.
     - Release 1.5's top run: the repair padded 66 ends that met its margin, and on the run's first layout
       sign-off's extraction found 72 of the 173 cells that it had added needed by no mode and corner; 559 hold
       cells became 412. With a margin of 0.05 ns, sign-off read hold at +0.037 ns, at the deinterleaver's SRAM data
       inputs (``runs/top_route_12.rst``)
   * - The hand-off views, the bus plan and the picture are written again from the new layout.
     - Sign-off's ``rebuilt`` check and ``make bus-plan-check``

Open items
----------

These hold for release 1.6.

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - Locked latency bench
     - The latency bench of release 1.1 (``make latency-rtl``) reads one SRAM word for every byte and fails on the
       word-wide banks, first at ``interleaver read 1 at word 64, expected 63``. The bench for word-wide banks
       measures the same budgets and is the one that CI and sign-off run.
   * - Thin margins
     - Setup at the line-out port is +0.110 ns against the release's +0.10 ns, and hold at the fast corner
       +0.055 ns against +0.05 ns.
   * - Decoder's miscorrection
     - No test word is miscorrected by the model, so a codeword with 9 or more wrong bytes that the decoder turns
       into another codeword and counts as corrected is checked only as the model answers it.
   * - Loop start-up and loop figures not modelled
     - As in release 1.4: the loop's start-up at lock, with the egress FIFO still filling, was not simulated at the
       reset gains, and the VCXO's noise, drift and gain tolerance are not in the model.
   * - Recommended pad rules (Pad.fR)
     - The top's DRC does not count the kit's recommended-rule markers inside the black boxes where a bond pad meets
       its I/O cell.
   * - Mutant survivors
     - The release's runs caught 27 of 30 and 16 of 20 at the top with its three extra benches, and 25 of 30 and 15
       of 20 by the chip bench alone, which is what binds at a release, and 29 of 30 and 19 of 20 in the partition.
       The survivors are those of release 1.4 (``runs/mutants_4.rst``).
   * - Cell count
     - 23,959 cells at synthesis against the requirements' estimate of about 32,000. The count is reported as it is.

Known issues
------------

These break the project's own limits on the release 1.6 layout. Each is named as the sign-off report names its item,
and none is in ``tb/pending``. The sign-off command here passes these items and names no pin in them
(``0 pins over``, with no worst pin); the own check ``phys-clock-slew-matariki_ifl``, which reads every clock-tree
pin as the timer does, fails on the same pins, so ``make signoff`` fails and the top is not signed off. The figures
are the own check's, from ``make signoff`` on a clean checkout of commit 0ba515f, layout of ``top_route_12``.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure at the slow corner (1.08 V, 125 C), in the pad library's measure
   * - ``matariki_ifl:electrical:slew/func/slow_1p08V_125C``
     - 5 pins over 0.150 ns, the SDC's limit on clock paths: the core-side pins (``p2c``) of the pads of
       ``li_clk`` 0.1886 ns, ``adc_clk`` 0.1880 ns, ``vcxo_clk`` 0.1880 ns, ``clk_core`` 0.1870 ns and
       ``spi_sclk`` 0.1818 ns, each a falling edge
   * - ``matariki_ifl:electrical:slew/shift/slow_1p08V_125C``
     - 1 pin over 0.150 ns: ``u_pad_clk_core.u_pad/p2c`` 0.1870 ns
   * - ``matariki_ifl:electrical:slew/capture/slow_1p08V_125C``
     - 1 pin over 0.150 ns: ``u_pad_clk_core.u_pad/p2c`` 0.1870 ns

The timer compares the limit with each pin's slew in its own library's measure, and the pad library measures from
10% to 90% of the swing; in the standard cells' 20% to 80% these edges are 0.136 to 0.141 ns. No load or placement
brings them under 0.150 ns: the kit's I/O library for the slow corner gives the input pad's core-side falling edge
as 0.208 ns at its smallest tabulated load, 0.024 pF, and the timer extends that table to 0.168 ns with no load at
all. Each receiver drives one buffer beside its pad. Every input and bidirectional pad of the kit tabulates the
same edge, within 1 ps. At the typical corner these pins read at most 0.120 ns, and at the fast corner 0.077 ns.

Release 1.5
-----------

Release 1.5, commit 30f869f, is the Matariki-IFL chip with a decoder that flags every codeword it cannot correct and
SPI inputs timed as the interface specification states. Both levels are routed to GDS in IHP SG13G2. A clean
checkout rebuilt both routed layouts byte for byte and signed off the partition whole; the top's whole sign-off ran
in the working tree on the same layout, since the clean run was stopped for time. The ports, the registers and the latencies are those of release 1.4. The
README gives the targets against the measured figures and the commit they come from. Releases 1.0 (commit b9515fb),
1.1 (commit 4e52951), 1.2 (commit 1600276), 1.3 (commit 2583ed3) and 1.4 (commit 24eab71) stay buildable from their
commits.

Changes since release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Report or run behind it
   * - The decoder flags a codeword as uncorrectable unless the locator's degree equals the key-equation solver's
       register length L and the locator has that many roots. The solver passes L from its order register.
     - A word whose locator degree lay below L passed as clean or as falsely corrected: the all-zero codeword with
       every byte inverted, and so a frame inverted on the line, any word with one non-zero syndrome but S_15, and
       many with two to four (``runs/rsdec_route_7.rst``)
   * - The partition's unit bench runs 640 words from the reference model at PE_COUNT 25 and 9, each checked
       against the model (``make rsdec-unit``, in CI), and refuses a copy without the length test
       (``make rsdec-unit-fault``). The chip bench's errors test inverts every line bit of a locked frame of 544 and
       of 543 samples, and checks UNCORRECTABLE, IRQ_STATUS, ``irq``, lock and the DAC samples.
     - The same
   * - ``spi_mosi`` is timed with up to 40 ns and ``spi_cs_n`` with up to 25 ns after the rising ``spi_sclk`` edge,
       from 10 ns for both. The MISO register's release from ``spi_cs_n`` is timed against the falling edge after the
       first rising one, and the chip bench asserts the mode-0 start that this rests on.
     - The SPI timing table: MOSI changes up to 10 ns after a falling edge, which can come 30 ns after the rising
       one, and ``spi_cs_n`` falls at least 25 ns before the first rising edge
   * - The clock tree stage buffers the nets of constant ports, and the routed repair aims the core clock's spread at
       0.25 ns (``runs/top_route_11.rst``).
     - The ``test_mode`` net crossed the die unbuffered (slew 1.25 ns against 1.2 ns), and sign-off's extraction
       put the deinterleaver's gated registers 0.1 ns later than the repair's, for a spread of 0.367 ns
   * - The interface specification and the integration notes state the DAC outputs in the VCXO domain's reset,
       STATUS.HUNTING, the lock pin's clear, the counters' timing, the capture conditions of scan test and the
       partition's protocol at its pins.
     - The documents' own gaps, closed with what the RTL does
   * - The hand-off views, the bus plan and the picture are written again from the new layouts.
     - Sign-off's ``rebuilt`` check and ``make bus-plan-check``

Open items
~~~~~~~~~~

These hold for release 1.5.

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - Locked latency bench
     - The latency bench of release 1.1 (``make latency-rtl``) reads one SRAM word for every byte and fails on the
       word-wide banks, first at ``interleaver read 1 at word 64, expected 63``. The bench for word-wide banks
       measures the same budgets and is the one that CI and sign-off run.
   * - Hold cells
     - 559 hold cells at the top against the bar of 470. The routed repair delays early clock leaves to hold the
       core clock's spread within 0.35 ns behind two late gated groups, and the delayed leaves need hold cells. The
       same layout with the repair aiming at 0.31 ns gave 547 cells and a spread of 0.367 ns
       (``runs/top_route_11.rst``). The item is in ``tb/pending``.
   * - Clock-path slew
     - One tree driver of the core clock (``clkbuf_4_4__f__00304_``, ``sg13g2_buf_2``) drives six leaf delay buffers
       that the routed repair added, and its net reaches 0.185 ns at the slow corner against 0.150 ns. Sizing the
       driver up is the fix, and it needs another whole sign-off (``runs/top_route_11.rst``). The item is in
       ``tb/pending``.
   * - SRAM clock lead
     - The egress FIFO's core-side clock pin leads the core clock's registers by 0.315 ns at the slow corner against
       the plan's 0.30 ns, because the tighter spread aim moved the registers' mean later. The item is in
       ``tb/pending``.
   * - Thin margins
     - Setup at the line-out port is +0.112 ns against the release's +0.10 ns, and hold at the fast corner
       +0.063 ns against +0.05 ns.
   * - Decoder's miscorrection
     - No test word is miscorrected by the model, so a codeword with 9 or more wrong bytes that the decoder turns
       into another codeword and counts as corrected is checked only as the model answers it.
   * - Loop start-up and loop figures not modelled
     - As in release 1.4: the loop's start-up at lock, with the egress FIFO still filling, was not simulated at the
       reset gains, and the VCXO's noise, drift and gain tolerance are not in the model.
   * - Recommended pad rules (Pad.fR)
     - The top's DRC does not count the kit's recommended-rule markers inside the black boxes where a bond pad meets
       its I/O cell.
   * - Mutant survivors
     - The release's runs caught 27 of 30 and 16 of 20 at the top with its three extra benches, and 25 of 30 and 15
       of 20 by the chip bench alone, which is what binds at a release, and 29 of 30 and 19 of 20 in the partition.
       The survivors are those of release 1.4 (``runs/mutants_4.rst``).
   * - Cell count
     - 23,959 cells at synthesis against the requirements' estimate of about 32,000. The count is reported as it is.
   * - Clean-checkout sign-off of the top
     - The clean checkout's ``make signoff`` was stopped in the top's GDS step for lack of time, after its partition
       part had passed. The top's whole sign-off ran in the working tree on the byte-identical routed layout.

Release 1.4
-----------

Release 1.4, commit 24eab71, is the Matariki-IFL chip with its VCXO loop closed on a stated board: the loop
that steers the board's VCXO now settles at its reset gains, and it has been run in closed loop in a model, in a unit
bench around its RTL and in a chip bench through the pins. Both levels are routed to GDS in IHP SG13G2 and run
through the whole sign-off from a clean checkout. The ports, the constraints' budgets and the latencies are those of
release 1.3. The register map changes only in LOOP_GAIN, which gains the field DWELL_SHIFT and resets to 0xFE06. The
decoder partition's layout is that of release 1.3 (run ``rsdec_route_6``). The README gives the targets against the
measured figures and the commit they come from. Releases 1.0 (commit b9515fb), 1.1 (commit 4e52951), 1.2 (commit
1600276) and 1.3 (commit 2583ed3) stay buildable from their commits.

Changes since release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Report or run behind it
   * - The VCXO loop sums the fill error over a window of 2040 core cycles (one frame length) instead of sampling it
       once every 2048 cycles, keeps 23 fraction bits in a 39-bit integrator, and runs an acquisition gear with
       eight times the tracking gear's natural frequency until the loop has been quiet for 2^DWELL_SHIFT windows.
       LOOP_GAIN resets to 0xFE06 (KP_SHIFT 6, KI_SHIFT 14, DWELL_SHIFT 15). The interface specification's VCXO loop
       section states the arithmetic, the reason for each part and the loop figures as requirements, and the plan's
       RTL freeze section gives the reason for the change.
     - The closed-loop model on release 1.3's loop (``runs/loop_model_1.rst``): unstable at the reset gains, in a
       limit cycle of +-32 to +-41 ppm on the DAC clock with the fill between 110 and 170; the damped gain settings
       hold the fill 14 to 61 samples high or overflow it
   * - The integration notes state the board: a 30.72 MHz VCXO pulled +-50 ppm, behind a first-order RC filter with
       a 30 Hz corner, with the reason for the corner, and a LOOP_GAIN setting for pulls of +-10, +-25, +-50 and
       +-100 ppm.
     - The same run, whose release 1.4 cases meet every target of the specification at each setting
   * - A closed-loop model (``model/ifl_model/closed_loop.py``, ``model/loop_cases.py``) runs the loop's arithmetic
       bit-exact with the RTL against the frame's write pattern, the far end's justification, the filter and the
       VCXO, and gives each case's damping ratio, overshoot, settling time, mean fill and DAC clock wander.
     - Release 1.3's loop had never run in closed loop
   * - A unit bench closes the loop around its RTL with its own plant and compares every case with the model
       (``tb/loop/``, ``make loop-closed``; the short form runs in CI). All 19 cases agree within the stated
       tolerances, and copies with release 1.3's arithmetic and with the density inverted are refused. The loop's
       step-by-step unit bench is rewritten for the new arithmetic and runs from make (``make loop-unit``).
     - The same
   * - A chip bench closes the loop through the pins (``tb/ifl_loop_tb.sv``, ``make loop-chip``, an extra bench of
       the top's sign-off, and ``make loop-chip-netlist`` among the own checks on the final netlist): a far end
       1000 ppm fast, a VCXO pulled +-8% behind a 20 kHz filter, gains written over SPI. ``dac_clk`` comes within
       300 ppm of the far end's rate per frame 0.54 ms after the first DAC sample and averages 15.7 ppm off it,
       every one of 53,081 DAC samples is correct, and no interrupt is raised.
     - The same
   * - The DAC side requests a sample in every running cycle, so that an empty egress FIFO raises EGRESS_XRUN.
       The chip loop bench ends by forcing the VCXO 10% fast and checks that EGRESS_XRUN and ``irq`` rise.
     - The chip loop bench found that EGRESS_XRUN never rose when the DAC side ran the FIFO empty, because the
       request was gated by the empty flag, so no bench could have seen an underrun
   * - The routed repair balances the core clock's halves one buffer at a time, gives a leaf or an SRAM clock pin a
       second buffer where one leaves it past its bound, and lifts a leaf's protection around the insertion
       (``runs/top_route_10.rst``).
     - On the release 1.4 RTL the repair delayed four branches at once, carried the south half past the north, and
       widened the gap to 0.41 ns over three more rounds; one buffer left the ingress FIFO's clock pin leading by
       0.36 ns
   * - The chip's timing models are written again from the new layout (``views/``).
     - The sign-off's ``rebuilt`` check on the new layout

Open items of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

These held for release 1.4.

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - Locked latency bench
     - The latency bench of release 1.1 (``make latency-rtl``) reads one SRAM word for every byte and fails on the
       word-wide banks, first at ``interleaver read 1 at word 64, expected 63``. The bench for word-wide banks
       measures the same budgets and is the one that CI and sign-off run.
   * - Hold cells
     - 529 hold cells at the top against the bar of 470 that release 1.3 met with 455. The routed repair delays 168
       early clock leaves to hold the core clock's spread within 0.35 ns behind the register block's telemetry
       group, which arrives 0.1 ns after the rest. Two further layouts gave 552 and 524 cells, each with another
       target missed (``runs/top_route_10.rst``). The item is in ``tb/pending``.
   * - Thin margins
     - Setup at the line-out port is +0.101 ns against the release's +0.10 ns, and hold at the fast corner +0.059 ns
       against +0.05 ns. The routed repair keeps only 0.05 ns of hold in hand, to hold the cell count down.
   * - Loop start-up
     - At lock the loop starts while the egress FIFO is still filling towards 128, so the first windows sum errors
       down to -128 samples a cycle. From the arithmetic, at the reset gains this lowers the VCXO by up to about 0.2 ppm,
       which decays with the board filter's 5 ms; this was not simulated. The chip loop bench, with its much larger
       gains, sees the control at 0 for two windows. The model and the unit bench start with the FIFO at 128.
   * - Loop figures not modelled
     - The VCXO's own noise and drift, temperature ramps of the remote rate, and a VCXO gain off its nominal value
       are not in the model. The gear cannot be read at the pins, so the chip bench infers the tracking gear from
       the integrator's steps.
   * - Timing correlation
     - On the routed layout the flow's extraction gives clock nets about 8% more capacitance than sign-off's
       (``runs/correlation_1.rst``). The routed repair stage balances the halves on the flow's extraction.
   * - Recommended pad rules (Pad.fR)
     - The top's DRC does not count the kit's recommended-rule markers inside the black boxes where a bond pad meets
       its I/O cell.
   * - Mutant survivors
     - The release's run caught 27 of 30 and 16 of 20 at the top with its three extra benches, and 25 of 30 and 15
       of 20 by the chip bench alone, which is what binds at a release (26 of 30 in release 1.3). Two survivors are
       in the new loop: one is caught by the unit bench, which the mutant check does not run, and the other is equal
       in specified use (``runs/mutants_4.rst``).
   * - Cell count
     - 23,780 cells at synthesis against the requirements' estimate of about 32,000. The count is reported as it is.

Release 1.3
-----------

Release 1.3, commit 2583ed3, is the Matariki-IFL chip with a signed-off power figure that counts every SRAM access,
clock gates on the registers that hold their value, and a core clock within the plan's spread: both levels routed
to GDS in IHP SG13G2 and run through the whole sign-off from a clean checkout. Its ports, registers, constraints'
budgets and latencies are those of release 1.2.

Changes since release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

Each change answers a report of release 1.2, named in the table.

.. list-table::
   :header-rows: 1

   * - Change
     - Report that called for it
   * - Sign-off counts each SRAM at no less than its counted reads and writes. Each level's configuration includes
       a generated ``[power]`` table whose ``macro_mw`` adds to every instance of a macro the largest amount by which
       an instance's counted accesses, at the Liberty energies, exceed sign-off's own internal power of it (0.813 mW
       for each interleaver bank, 0.691 mW for each sample FIFO, 0.889 mW for the decoder's buffer).
       ``make power-macro-update`` writes the table from the power report, and ``make power-report`` fails when the
       committed value and a fresh count of the run differ by more than 0.05 mW. The IR and current checks run at
       that power.
     - ``make power-report`` on release 1.2 (``runs/top_route_8.rst``): the SRAMs' counted accesses take 8.97 mW where
       sign-off gave 3.80 mW
   * - Register groups that load in few cycles are clocked through the clock gate wrapper, with ``scan_en`` as test
       enable: in the register block, the destuffer, the SRAM read captures, the deinterleaver's word register, the
       line-in FIFO and the framer (22 gates, 924 registers). The encoder's parity register loads in 99.5% of the
       cycles and keeps its clock. ``make load-duty`` counts every gate's and every kept group's load duty on the
       workload (``runs/clock_gates_1.rst``).
     - The same report: the register block, the destuffer and the encoder clocked every register in every cycle
       (3.86 mW)
   * - Each interleaver and deinterleaver slot's clock gate and registers are placed in a box of their own beside
       the unit's banks, and the slot's tree buffers join it (``runs/clock_place_1.rst``).
     - The core clock's spread in release 1.2 (``runs/top_route_8.rst``): 0.47 ns, with the slot leaves 0.28 ns late
   * - The repair stage on the routed top delays the early half's largest branches until the halves' means lie
       within 30 ps, and each leaf that lies over 0.31 ns below the latest register, by one buffer each; it also
       delays an SRAM clock pin that the routed wires led past 0.3 ns (``runs/top_route_9.rst``).
     - With the clock gates, the south trunk read 0.09 ns faster routed than on the placement's estimate, and the
       halves stood 129 ps apart
   * - The capture mode's hold repair keeps 0.08 ns in hand, from 0.06 ns.
     - A scan lockup latch's link into ``spi_miso`` kept 0.027 ns once routed (``runs/clock_place_1.rst``)
   * - The interface specification says what an event does to its IRQ_STATUS bit at the edge of a domain reset and
       before it, and where the order is free. A new bench (``tb/ifl_reset_event_tb.sv``, ``make reset-event``,
       and an extra bench of the top's sign-off) tests the line FIFO error at a downlink and a line-in reset.
     - Mutant survivor argument 5 of ``runs/mutants_2.rst``: the line FIFO error flag without its reset survived,
       because the specification left that case open
   * - The locked latency bench of release 1.1 is listed in ``tb/pending`` as a miss with its first failure line.
     - The README calls ``tb/pending`` the list of every open item, and it did not name that bench
   * - One inverter-pair ECO variant of each level's release 1.3 layout was signed off whole
       (``runs/eco_signoff_2.rst``).
     - Release 1.2 had signed off variants of release 1.1's layouts only

Open items of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

These held for release 1.3.

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - Locked latency bench
     - The latency bench of release 1.1 (``make latency-rtl``) reads one SRAM word for every byte and fails on the
       word-wide banks, first at ``interleaver read 1 at word 64, expected 63``. The bench for word-wide banks
       measures the same budgets and is the one that CI and sign-off run.
   * - Thin margins
     - Hold at the fast corner is +0.059 ns at the top, on a scan link, against the release's +0.05 ns, and setup at
       the line-out port is +0.119 ns against +0.10 ns. The routed repair keeps only 0.05 ns of hold in hand, to hold
       the cell count down.
   * - Timing correlation
     - On the routed layout the flow's extraction gives clock nets about 8% more capacitance than sign-off's
       (``runs/correlation_1.rst``), and the placement's estimate, on which the tree is balanced, read the south
       trunk 0.09 ns slower than routed. The routed repair stage balances the halves on the flow's extraction.
   * - Recommended pad rules (Pad.fR)
     - The top's DRC does not count the kit's recommended-rule markers inside the black boxes where a bond pad meets
       its I/O cell.
   * - Mutant survivors
     - The release's own run caught 27 of 30 and 16 of 20 at the top. The new clock gate on the destuffer's
       justification registers hid two mutants from the chip bench, whose frames carry three equal copies. A bench
       added after the release commit (``tb/ifl_justification_tb.sv``, ``make justification``) catches both, for
       28 of 30 and 17 of 20. By the chip bench alone, which binds at a release, the top catches 26 of 30, because
       extra benches do not count there. The other survivors are argued or proved equal in ``runs/mutants_3.rst``.
   * - Cell count
     - 22,903 cells at synthesis against the requirements' estimate of about 32,000. The count is reported as it is.

Release 1.2
-----------

Release 1.2, commit 1600276, is the Matariki-IFL chip with its core-side power and hold cells cut down: both levels
routed to GDS in IHP SG13G2 and run through the whole sign-off from a clean checkout. Its function, ports, registers,
constraints' budgets and latencies are those of release 1.1, and it keeps the spare cells and the metal-only ECO
stage. The README gives the targets against the measured figures and the commit they come from. Releases 1.0
(commit b9515fb) and 1.1 (commit 4e52951) stay buildable from their commits.

Changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

Each change answers a report of release 1.1, named in the table.

.. list-table::
   :header-rows: 1

   * - Change
     - Report that called for it
   * - The interleaver and the deinterleaver read and write each SRAM word once a frame (512 reads and 512 writes a
       bank, where 2,040 reads and 510 writes were made). The line-order side keeps a 24-bit slot a codeword behind
       a clock gate of its own. The single-port SRAMs' read enable follows their macro enable.
     - ``make power-report`` on release 1.1 (``runs/power_baseline.rst``): 8.8 mW of the 33.6 mW core side in the
       four interleaver banks, most of it in one read a byte
   * - The ADC input delay lines have 13 stages in place of seven.
     - The hold-cell review of release 1.1 (``runs/top_route_7.rst``): a stage gives 0.233 ns at the fast corner
       where the RTL assumed 0.35 ns, and about 140 hold cells stood on the ADC inputs
   * - Every SRAM clock pin leads the mean of its clock's registers by 0.2 ns at the slow corner, within the plan's
       0.3 ns at both corners, and ``make phys-sram-lead`` measures the lead on the final layout.
     - The same review: 457 hold cells on SRAM inputs, with the SRAM clocks not early
   * - The line-out divider's rising-edge registers lead the core clock's tree by about 0.5 ns, so that ``clk_lo``
       reaches the line-out DDR registers closer to the word registers' clock. A later clock for the word registers
       themselves moved the hold cells onto their input paths and was not kept.
     - The same review: 69 hold cells on the word-to-DDR paths
   * - The functional mode takes the chain heads' scan inputs on the ADC pads out of its hold check, and
       ``make scan-enable-check`` proves on the final netlists that every scan enable pin follows the ``scan_en``
       pad through buffers alone.
     - The same review: 23 hold cells at one scan input timed against the ADC budget
   * - Hold repair may use the delay lines' longest delay gate, and keeps 0.05 ns in hand, where it kept 0.15 ns on
       the placement's estimate.
     - The same review: margin-only cells in every class
   * - The routed repair stage times the router's extraction read as sign-off reads it, where it timed the
       placement's estimate, and ``make timing-correlation`` records both timers at placement, tree and route.
     - The correlation study (``runs/correlation_1.rst``): the extraction handed to the timer whole read the clock
       latency 0.8 ns high, mostly from 1.6 pF of pad pin shapes on each port's net
   * - The metal-only ECO stage routes a change on the layers it needs and reports the masks it remakes. An
       inverter-pair variant of each level's release 1.1 layout was signed off whole once (``runs/eco_signoff_1.rst``),
       and on the release 1.2 layouts the stage runs in the own checks of ``make signoff``.
     - The open item of release 1.1 on ECO variants
   * - ``make power-report`` breaks sign-off's workload power down by unit, cell class and SRAM.
     - Release 1.2's power target
   * - The latency bench for word-wide banks (``tb/latency/ifl_latency_word_tb.sv``) measures the latencies at the
       macro pins of the new banks. The locked bench of release 1.1 assumes one read a byte and fails on them.
     - The new SRAM organization

Open items of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

These hold for release 1.2.

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - Core clock spread
     - The rising-edge registers of ``clk_core`` spread over 0.47 ns at the slow corner against the plan's 0.35 ns
       (0.27 ns in release 1.1), while the means of the north and south halves lie 36 ps apart, inside the plan's
       50 ps. The interleaver's slot registers, behind their own clock gates at the east strip, arrive up to 0.28 ns
       after the mean on the routed wires, where the placement's estimate put them within 0.04 ns. Moving the slot
       gates up the tree on the estimate made the north half 96 ps late, and moving them on the routed arrivals
       loaded the uplink branch and made it later still (``runs/top_route_8.rst``).
   * - Core-side power by counted accesses
     - Sign-off gives 25.58 mW for the core side, within the release's 30.0 mW. It prices an SRAM's access states by
       the product of its enable pins' own probabilities, which counts far fewer reads than the banks make once the
       read enable follows the macro enable. Priced at the Liberty energies by the accesses that ``make power-report``
       counts, the seven SRAMs take 8.97 mW where sign-off gives 3.80 mW, and the core side is 30.74 mW, 0.74 mW
       over. The clock trees (4.81 mW at the top) and the registers without clock gates are what is left to cut.
   * - Thin hold margins
     - Hold at the fast corner is +0.052 ns at the top, against the release's +0.05 ns, because the routed repair keeps
       only 0.05 ns in hand to hold the cell count down.
   * - Timing correlation
     - On the routed layout the flow's extraction gives clock nets about 8% more capacitance than sign-off's, so the
       flow reads the core clock 0.06 ns later at the slow corner (``make timing-correlation``,
       ``runs/correlation_1.rst``).
   * - Locked latency bench
     - The latency bench of release 1.1 reads one SRAM word for every byte and fails on the word-wide banks. The bench
       for word-wide banks measures the same budgets and is the one that CI and sign-off run.
   * - Recommended pad rules (Pad.fR)
     - The top's DRC does not count the kit's recommended-rule markers inside the black boxes where a bond pad meets
       its I/O cell.
   * - Mutant survivors
     - Each survivor is argued in ``runs/mutants_2.rst``. One of them stays untestable until the specification says what
       a line FIFO error in the cycle before a downlink reset does.
   * - Cell count
     - About 23,990 cells at synthesis against the requirements' estimate of about 32,000. The count is reported
       as it is.

Release 1.1
-----------

Release 1.1, commit 4e52951, kept the function, the constraints and the targets of release 1.0. The layouts changed:

- Both levels carry spare cells for metal-only ECOs, 20 groups in the partition and 65 at the top, each of four
  tie-low cells, two inverters, two NAND2, two NOR2, an XOR2, an XNOR2, a two-input multiplexer, an AOI21, an OAI21,
  a buffer and a scan flip-flop with reset. They are placed after the power grid as fixed cells, kept from every
  later removal and resize, and counted at the end of each stage. The implementation plan, section Spare cells,
  gives their rule and area.
- A metal-only ECO stage for each level applies a change list to the routed database with the spare and tie cells
  already placed, routes the touched nets again, and writes a variant's database, DEF, netlist and GDS under
  ``build/LEVEL/eco/``. A base-layer check compares the variant's GDS with the released one on every layer outside
  the metal stack, and sign-off's frozen table checks its placement. The integration notes, section Spare cells and
  metal-only ECOs, tell you how to write, run and check an ECO and what it cannot do.
- ``make handoff`` writes the spare list of each level, committed in ``views/``.
- The partition's clock tree stage puts a buffer beside a slow clock gate, and the top's beside a slow clock
  multiplexer, since with the spare cells in place the tree builder had hung large root buffers far from them.
- The top keeps its scan-mode hold cells from the functional repairs that follow, which had sized some down to a
  hold miss at the ADC pads.
- The floorplan check, the scan chain check and the core clock report keep the spare flip-flops apart from the
  functional ones.

Release 1.0
-----------

The rest of this note describes release 1.0, commit b9515fb, which the later releases contain.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL of both levels, one module per file
     - ``rtl/``
   * - Chip testbench, unit benches, latency, scan and reset benches, mutant proofs
     - ``tb/``
   * - Reference model and its tests
     - ``model/``
   * - Constraints of every mode at both levels
     - ``constraints/``
   * - Layout flows, one script a stage, with the repair stage on the routed top and the metal-only ECO stage
     - ``flow/``, change lists in ``eco/``
   * - Sign-off configurations and the locked limits
     - ``signoff/``
   * - Hand-off views: GDS, netlists, abstracts, timing models, parasitics, constraints, the pad list and the spare
       cell lists
     - ``make handoff``, with the text views committed in ``views/``
   * - Interface specification, implementation plan, design review, integration notes, bus plan
     - ``doc/``
   * - Run records
     - ``runs/``

Changes since the RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three RTL changes were made after the freeze, each for a report or a failing check:

- The ``lock`` pin comes from a register on the free-running core clock, so that all three core outputs leave from a
  register on the early clock branch. The pin follows STATUS.LOCKED one core cycle later.
- The interleaver's packing lanes and the destuffer's telemetry lanes are written one constant part-select a lane,
  because the mutant check's simulator misread a write through a variable base. The netlist did not change.
- The solver has 25 processing elements, the requirements' planned value, in place of 24, which kept register banks
  for 23 elements without a function. The decoder's latency falls from 549 to 533 core cycles.

The layouts changed as well. Every constant load has a tie cell of its own, and cells that drive nothing are taken
out. The clock-path slew is limited to 150 ps in every mode's constraints and the trees are built to it, without
skew on purpose. Each clock pad's receiver drives one cell close to the pad, and the slew check compares every pin
in the standard cells' measure (20% to 80% of the swing), into which the timer converts the pads' and the SRAMs'
own measures. The scan enable is buffered as a tree, and the top has a repair stage on the routed layout. The bus plan is organized by the planned buses and held to the routed layout, and the hand-off views are
built by make.

