mutants_2: mutant survivors with 25 processing elements
=======================================================

Setting the solver to 25 processing elements (commit 694a5dc) changed the RTL that the mutant check draws from,
and the chip top then failed it. The check was run at both levels on commit f3fe88a, each with its own output
folder::

    signoff run signoff/matariki_ifl.toml --only mutants --out build/mut_top_before -j 2
    signoff run signoff/ifl_rsdec.toml --only mutants --out build/mut_rsdec_before -j 2

The chip top caught 25 of 30 over all modules (83.3%, bar 85%) and 16 of 20 in control logic (80%, bar 70%). The
partition caught 28 of 30 (93.3%) and 19 of 20 (95%). Two of the chip's nine survivors were new, in the solver and
the syndrome unit, and the seven named in ``top_route_4`` were drawn and survived again.

Each survivor was read in the RTL and judged against the specification. Four were answered with a better test in
the chip bench, three were proved equal to the design by a formal run, and five are left with an argument below.

New tests
---------

Errors that add up to zero
    The errors run now gives the odd codewords of each frame errors whose values add up to zero (``inject_mode`` 1
    in ``tb/ifl_tb_cable.sv``). Their first syndrome is then zero, so the solver sees a zero discrepancy in its
    first step and its order rises past zero before the first swap. Random error values do this in about one
    codeword of 256, and the bench had never met it. With 7 or 8 such errors both solver mutants miscorrect::

        170474.0 ns ERROR: irq rose
        172829.8 ns ERROR: DAC sample 43e2b4, expected 66e2b4

SYNC_ERRORS past 64
    After its eight frames of decoder errors, the errors run sends 60 frames with one or two wrong sync bytes
    (``inject_mode`` 4), so SYNC_ERRORS counts 68 and bit 6 must be set::

        1441335.4 ns ERROR: register 0b reads 0004, expected 0044 (mask ffff)

Scan outputs in test mode
    The SPI run starts in test mode with ``rst_n`` low and now checks all of ``lo_data``, not only bits 11:8. In
    test mode ``lo_data[7:0]`` carry the eight scan chains, and each chain ends in a register that ``rst_n`` clears,
    so they read 0 on the RTL (tie cells) and on the stitched netlist. The final netlist of ``top_route_4`` was
    read to confirm that every chain ends in a ``sg13g2_sdfrbpq`` flip-flop with an asynchronous clear::

        22.7 ns ERROR: lo_data is 1, expected 0, in test mode with rst_n low

The errors run now simulates 1.56 ms instead of 0.50 ms and takes about 10 s instead of 2.6 s. The seven chip
bench runs together take about 34 s on RTL.

Proofs
------

``make mutant-proofs`` writes each mutant as a copy of its module (``tb/mutants/mutate.py``) and proves the miter
of module and mutant by k-induction (``tb/mutants/mutants.sby``, SymbiYosys with Yices). The miter asserts equal
outputs in every cycle and strengthens the induction with the state of both copies: the registers that the
mutant changes may differ only while no valid stage holds them. ``make mutant-proofs-fault`` runs the same miter
on an observable mutant (``stage1_valid`` stuck at 1) and must fail. Both targets are part of ``make own-sims``. Each proof takes about 10 s.

The syndrome mutant inverts bit 6 of syndrome 6 at its register's output, so every byte adds 0x40 to the running
value once more. After the 255 bytes of a codeword the difference is 0x40 times the sum of alpha^6k for k from 0
to 254, which is zero, and the solver loads the syndromes only on ``syndrome_valid``. Its miter compares the
syndromes only then, and holds the difference to a table by byte position while a codeword is collected.

Result
------

The check was run again on the changed bench::

    signoff run signoff/matariki_ifl.toml --only mutants --out build/mut_top_after -j 2
    signoff run signoff/ifl_rsdec.toml --only mutants --out build/mut_rsdec_after -j 1

======================  ==============  ==============
Level and draw          Before          After
======================  ==============  ==============
Chip top, all           25 of 30 (83%)  27 of 30 (90%)
Chip top, control       16 of 20 (80%)  17 of 20 (85%)
Partition, all          28 of 30 (93%)  29 of 30 (97%)
Partition, control      19 of 20 (95%)  19 of 20 (95%)
======================  ==============  ==============

``signoff run ... --only bench`` passes at both levels with the changed bench.

.. list-table::
   :header-rows: 1
   :widths: 60 10 30

   * - Mutant (level, number)
     - Before
     - After
   * - ``ifl_rs_pe.sv:16``, element 24's ``theta_new[0]`` stuck at 0 (top 24)
     - survived
     - caught by errors (zero-sum errors)
   * - ``ifl_rs_kes.sv:145``, bit 2 of ``-order`` stuck at 0 (partition 26)
     - survived
     - caught by errors (zero-sum errors)
   * - ``ifl_regs.sv:185``, bit 6 of the SYNC_ERRORS count stuck at 0 (top 91)
     - survived
     - caught by errors (68 sync errors)
   * - ``ifl_scan_tail.sv:14``, the scan tail's tie inverted (top 30)
     - survived
     - caught by spi (``lo_data`` in test mode)
   * - ``ifl_rs_chien_forney.sv:197``, ``output_active`` stuck at 1 in the locator terms (top 104)
     - survived
     - proved equal (``chien_lambda_term``)
   * - ``ifl_rs_chien_forney.sv:210``, ``output_active`` stuck at 1 in the evaluator terms (top 100)
     - survived
     - proved equal (``chien_omega_term``)
   * - ``ifl_rs_syndrome.sv:49``, bit 6 of syndrome 6 inverted (partition 5)
     - survived
     - proved equal (``syndrome_q``)
   * - ``ifl_rs_chien_forney.sv:114``, saturated root count 13 instead of 15 (top 96)
     - survived
     - survives, equal by argument 1
   * - ``ifl_rsdec.sv:205``, ``out_cw_start`` never reset (partition 111)
     - survived
     - survives, equal at the pins by argument 2
   * - ``ifl_interleaver.sv:158``, ``stage2_valid`` stuck at 1 (top 3)
     - survived
     - survives, equal in specified use by argument 3
   * - ``ifl_rs_syndrome.sv:32``, ``collecting`` never cleared (top 22)
     - survived
     - survives, equal in specified use by argument 4
   * - ``ifl_li_rx.sv:194``, ``fifo_error`` never reset (top 18)
     - survived
     - survives, not testable from the specification (argument 5)

Arguments
---------

1. The root count saturates at 15 only after 15 roots. A locator that is not zero has degree 8 or less and at most
   8 roots among the 255 positions, and a zero locator flags the codeword uncorrectable with an error count of 0,
   whatever the count. The constant is therefore never used.

2. Without its reset, ``out_cw_start`` differs only from the moment a reset asserts to the next clock edge, which
   loads 0 because the Chien unit is held in reset. Its only reader, the destuffer, looks at it only with
   ``out_valid``, which is reset in both. The partition's own port differs in that window, but no chip pin does.

3. With ``stage2_valid`` at 1 the interleaver passes the read-data register's lane outside reads as well. That
   register is cleared by every uplink reset and loads only on a read, and once the first frame is read the banks
   are read without a pause, since frames follow each other with no gap. The line-out unit therefore receives 0
   outside reads as before. A pause could follow only from clearing UPLINK_EN while the uplink runs, after which
   the specification leaves the direction's state undefined until its next reset.

4. With ``collecting`` never cleared, the syndrome unit also accumulates bytes that arrive after a pause without a
   codeword start. The deinterleaver sends whole frames of eight 255-byte codewords without a pause, each marked at
   its first byte, so the decoder input pauses only between frames and resumes with a codeword start. A pause inside a codeword needs DOWNLINK_EN
   cleared while the downlink runs, which again leaves the state undefined.

5. Without its reset, ``fifo_error`` keeps a line FIFO error that happened in the cycle before a downlink reset
   asserts, and the register sets LINE_FIFO_ERROR one cycle later. The design loses that event. The
   specification says that every event sets its bit and does not say what a reset in the same cycle does, so no
   test built from it can fail the mutant and pass the design.

Gate level, coverage and what was not run
-----------------------------------------

No layout of 25 elements has been built yet, so the gate-level runs used the synthesized and final netlists of the
last signed-off layouts (24 elements), copied into the build folder. The bench does not depend on the element
count. With the changed bench both levels' gate-level checks passed on them::

    signoff run signoff/matariki_ifl.toml --only gatesim --out build/gatesim_top -j 3
    PASS  gatesim      14 of 14 items passed, 169 s
    signoff run signoff/ifl_rsdec.toml --only gatesim --out build/gatesim_rsdec -j 3
    PASS  gatesim      14 of 14 items passed, 164 s

The errors run took 8.8 s on the chip's final netlist. Coverage passed at both levels (``--only coverage``): 98.6%
of lines and 98.0% of branches at the chip top, 99.4% and 98.1% in the partition. The gate-level runs must be
repeated on the netlists of 25 elements once their layouts are built.
