top_route_4: core outputs on an early clock branch, new fill, whole sign-off
============================================================================

``top_route_3`` left the chip top with three open timing items and two open checks: output setup at ``lock``
(-1.15 ns), ``vcxo_ctl`` and ``irq``, die density, and the mutant check, which did not build. Each was read on
its reports before it was changed, and each change was judged with ``signoff run --only slack,electrical`` (and
gatesim where the netlist changed) on a routed layout before the whole sign-off.

Core outputs
------------

The worst path in ``top_route_3`` shows the cause::

     2.6066 ^ u_core.u_frame_sync.state[1]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)
     3.0378 ^ u_core.u_frame_sync.state[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
     8.1444 ^ u_pad_lock.u_pad/pad (sg13g2_IOPadOut16mA)
     6.6945   data required time
    -1.4499   slack (VIOLATED)

The port is timed from the ``clk_core`` pin (pin timing, as the limits state), so the 2.6 ns of the tree counts in
full, and the pad takes 4.5 ns into 10 pF. The registers of these three outputs are now clocked from a chain of
``sg13g2_buf_16`` of their own from the clock pad, one buffer about every 700 um, down the channel east of the
partition, where the tree's own registers stay on the balanced tree. ``irq`` and ``vcxo_ctl`` already left from a
register. ``lock`` was the frame sync's state decode, so it now comes from a register on the free-running core
clock, one cycle after STATUS.LOCKED (an RTL change after the freeze, for this report). Sign-off lists the three
registers as clocked apart for pin timing, and the third review (U1 to U4) checked the change.

The first branch named each buffer's output net like the buffer. The sign-off's extraction wrote both names into
the SPEF's name map, and the timer then read every branch net at its pin load alone (16.2 fF for 400 um of wire),
so the branch looked 0.6 ns faster than it was and hold into the next scan flip-flop failed by 0.25 ns. The nets
have names of their own since. A straight branch from the pad also ran round the partition's blocked layers; it
now follows the channel.

Forwarded outputs
-----------------

With the chains changed, ``lo_data[7]`` missed its window by 43 ps: its DDR multiplexer stood at the line-out unit
and its test multiplexer at the chain's tail, 400 um from the pad. The multiplexers of every forwarded output are
now moved to their pad before legalization, and the legalizer puts them at the strip's face where a macro is in the
way. The window then met at every corner.

Netlist simulation
------------------

The first layout with these changes failed the gate-level runs of the final netlist (7 of 14), since the bench saw
``lo_data`` change 0.33 ns after a ``lo_clk`` edge. Repair had put ``sg13g2_dlygate4sd3_1`` cells on those paths,
and the project's simulation model gives that cell the ADC delay line's 0.33 ns. The top's repairs no longer use
that cell, and the runs pass (14 of 14).

Mutants
-------

The pending row's fault was tried again with the sign-off tool at 1.6d and was seen unchanged. Two things stopped
it: the mutated flat netlist joins top input ports to the pad model's inout pin, which the simulator refuses
(ASSIGNIN), and the simulator puts a byte written through a part-select with a variable base into lane 0. The pad
cells now simulate by the project's own models (``tb/ifl_tb_pad_models.v``), whose outside pins take the direction
of their use, and the two lane writes in ``ifl_interleaver`` and ``ifl_destuffer`` are spelled as one constant
part-select a lane (an RTL change after the freeze, for a failing check, with the same logic: the synthesized top
netlist did not change). The check then caught 26 of 30 (86.7%, bar 85%) and 16 of 20 in control logic (80%,
bar 70%). The survivors are listed as weaknesses of the bench:

- ``ifl_interleaver.sv:158``, ``stage2_valid`` stuck at 1
- ``ifl_li_rx.sv:194``, ``fifo_error`` never reset
- ``ifl_scan_tail.sv:14``, the scan tail's tie cell inverted (seen only in test mode)
- ``ifl_regs.sv:185``, bit 6 of the cleared SYNC_ERRORS count stuck at 0
- ``ifl_rs_chien_forney.sv:114``, bit 1 of the saturated root count's constant
- ``ifl_rs_chien_forney.sv:197`` and ``:210``, ``output_active`` stuck at 1 in the Chien and Forney term updates

Fill
----

The old top fill placed no Activ or GatPoly tile at all: its checkerboard squares were exactly one tile footprint
wide and did not start on the tiling lattice. It also kept 80 um from the die edge and put only large tiles on the
metals. The fill now starts 5 um inside the seal ring, places Activ and GatPoly tiles on an aligned checkerboard
clear of every cell outline, with smaller tiles in the rest, and adds 1 um metal tiles on two lattices. With the
small tiles on Metal5 too, Metal5 reached 62.6% of the die against the kit's maximum of 60%, so Metal5 takes large
tiles only. The kit's density deck on that GDS:

==========  ========  ========  =====================
Layer       Before    After     Kit's global limits
==========  ========  ========  =====================
Activ       33.1%     37.4%     35 to 55%
GatPoly     12.2%     16.2%     15% or more
Metal1      42.8%     53.3%     35 to 60%
Metal2      37.0%     51.7%     35 to 60%
Metal3      46.8%     58.3%     35 to 60%
Metal4      47.7%     58.2%     35 to 60%
Metal5      48.0%     58.6%     35 to 60%
==========  ========  ========  =====================

It reported no window below 25% or above 75% on any layer. The kit's filler and seal ring rule tables found no
violation on the same GDS.

Quick runs
----------

Each figure is the slow corner of ``signoff run --only slack,electrical`` on a routed layout.

=============================================  =========  =========  =========  ==========  =========
Layout                                         ``lock``   ``irq``    vcxo_ctl   forwarded   hold
=============================================  =========  =========  =========  ==========  =========
``top_route_3``                                -1.148     -0.579     -0.655     +0.109      +0.039
early branch, straight from the pad            met        met        met        -0.096      -0.246
branch down the channel, nets named apart      +0.404     +0.639     +0.424     -0.043      +0.035
multiplexers at their pads                     +0.410     +0.637     +0.426     +0.062      +0.043
no delay gates in repair                       +0.414     +0.636     +0.433     +0.081      +0.009
=============================================  =========  =========  =========  ==========  =========

Whole sign-off
--------------

The partition's whole sign-off was run again on the changed RTL (``make signoff-ifl_rsdec``, 8 minutes) and
ended SIGNOFF PASS, its record held. The top's whole sign-off then ran through ``make signoff-matariki_ifl`` with
``--record``.

Its checks, from the log::

    PASS  slack        60 of 60 items passed
    PASS  clocks       24 of 24 items passed
            note: 3 listed registers are not held to the mean arrival
    PASS  gatesim      14 of 14 items passed
    PASS  lvs          24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  drc          3 of 6 items passed
            fail pending/rule/AFil.g: nothing fails under the pending row matariki_ifl:drc:rule/AFil.g: remove the row
            note: not counted: 990 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    FAIL  levels       1 of 2 items passed
            fail pending/*: nothing fails under the pending row matariki_ifl:levels: remove the row
    SIGNOFF FAIL matariki_ifl (not signed off): 28 passed; failed: drc, levels; not applicable: frozen, rebuilt,
    faults, record
    matariki_ifl: ...; own checks: 12 passed, 0 pending, 0 failed

Every item failed only because its pending row no longer had anything to hold, so the rows were removed and
``tb/pending`` is empty. The run recorded the top's figures in ``runs/signoff.csv``:

==================  ============  ==============
Figure              top_route_3   top_route_4
==================  ============  ==============
Setup slack         -1.148 ns     +0.081 ns
Hold slack          +0.039 ns     +0.009 ns
Cells placed        not seen      14,036
Utilization         not seen      55.7%
Power               not seen      90.6 mW
Static IR drop      not seen      0.33%
==================  ============  ==============

The own checks all passed: TopMetal2 spacing (0 violations), clock slew (no clock-path limit in the SDC) and its
refused 1 ps limit, current density (84.2% of the limit at most), the flat clock report, the scan shift through
the eight chains, the four-state reset simulation, the final floorplan check, the lockup and reset faults, the
latency bench on the final netlists (9.50 and 12.00 cycles, constant) and flat timing (func at the slow corner +0.070 ns setup and +0.002 ns hold, every session met).

Release run
-----------

``make signoff THREADS=8`` then ran on a fresh clone of commit 6f26f6e with an empty build folder: both flows from
synthesis to GDS, both whole sign-offs and every own check, in 41 minutes. The top's figures matched the record::

    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS matariki_ifl: 30 passed; not applicable: lock, frozen, rebuilt, faults
    ifl_rsdec: SIGNOFF PASS ifl_rsdec: 28 passed; ...; own checks: 5 passed, 0 pending, 0 failed
    matariki_ifl: SIGNOFF PASS matariki_ifl: 30 passed; ...; own checks: 12 passed, 0 pending, 0 failed
    signoff: 0 of 3 steps failed

The lock check has nothing to compare in a clone outside the project's own folder; in the working tree it passes
for both levels. CI (``bash .ci/run``) on another fresh clone with an empty HOME ended ``17 passed, 0 failed``.
