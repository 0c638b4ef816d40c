mutants_4: the release 1.4 RTL, with the chip loop bench
========================================================

The mutant check was run at both levels on the release 1.4 RTL, inside the whole sign-off runs of ``rsdec_route_6``
and ``top_route_10``. At the top the chip bench runs with three extra benches: the reset event bench, the
justification bench and the new chip loop bench (``tb/ifl_loop_tb.sv``). The draw follows each expression's text,
so the rewritten VCXO loop brought new mutants into it.

==============  ======================  ======================  ======================
Draw            Partition               Top, release 1.3        Top, release 1.4
==============  ======================  ======================  ======================
All modules     29 of 30 (96.7%)        27 of 30 (90%)          27 of 30 (90%)
Control logic   19 of 20 (95%)          16 of 20 (80%)          16 of 20 (80%)
==============  ======================  ======================  ======================

The bars are 26 of 30 and 14 of 20. TOP_NOTE

Survivors at the top
--------------------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Mutant (draw, number)
     - Verdict
   * - ``ifl_vcxo_loop.sv:127``, bit 4 of the integrator's upper bound inverted, so that sums within 16 fraction
       bits of the top saturate (all, 0)
     - caught by the unit bench (``make loop-unit``), see below
   * - ``ifl_vcxo_loop.sv:81``, ``window_count`` never reset (control, 102)
     - equal in specified use, see below; the unit bench refuses a copy without the reset
   * - ``ifl_spi_slave.sv:143``, ``reg_write_data[2]`` set between requests (all, 22)
     - equal in specified use, argument 6 of ``mutants_3``
   * - ``ifl_rs_syndrome.sv:32``, ``collecting`` never cleared (all, 24)
     - equal in specified use, argument 4 of ``mutants_2``
   * - ``ifl_rs_chien_forney.sv:114``, saturated root count 13 instead of 15 (control, 96)
     - equal, argument 1 of ``mutants_2``
   * - ``ifl_rs_chien_forney.sv:210``, ``output_active`` stuck at 1 in the evaluator terms (control, 100)
     - proved equal (``chien_omega_term``)
   * - ``ifl_rs_chien_forney.sv:197``, ``output_active`` stuck at 1 in the locator terms (control, 108)
     - proved equal (``chien_lambda_term``)

The destuffer's two mutants that release 1.3's chip bench missed (11 and 93 of ``mutants_3``) are caught by the
justification bench in this run.

The loop's integrator bound
---------------------------

Mutant 0 changes only sums that land within 16 fraction bits (2^-19 of a control step) under the integrator's top,
which a chip bench cannot aim at through the fill. The unit bench now saturates the integrator, enters the tracking
gear at KI_SHIFT 15, where a window's sum moves the integrator by single fraction bits, and steps it to 10,000, 1 and
2 fraction bits under the top. A copy of the loop with the mutant fails four windows there::

    FAIL: window 301, tracking kp 0 ki 15, S 9999: integrator 7fffffffff control ffff tracking, reference 7ffffffffe ffff tracking
    FAIL: window 302, tracking kp 0 ki 15, S -15: integrator 7fffffffff control fff0 tracking, reference 7fffffffef fff0 tracking

The mutant check itself runs only the chip's benches, so its figure does not count this test.

The loop's window counter reset
-------------------------------

Mutant 102 removes the reset of ``window_count``. The counter is cleared in every cycle of a hold, and the loop is
held from reset until the frame sync has locked, because ``loop_hold`` includes ``~locked`` and the frame sync needs
two frames to lock. No window can therefore end before the first hold clears the counter, and the counter's reset
value never reaches an output in specified use. The unit bench drives the loop's ports directly, resets it in
mid-window with the hold low, and refuses a copy without the reset in 326 compared cycles (``integrator 804f``
against ``8000`` after the reset). Sign-off's proof, which starts from zeros, cannot show the chip equal, since the
argument needs the frame sync's lock time.

What was not run
----------------

Gate-level mutant runs were not made. The chip loop bench covers the acquisition and tracking gears at gains far
above the reset gains, so mutants that change only the loop's behaviour at the reset gains or in long runs are left
to the unit benches, which the mutant check does not run.
