top_route_10: the chip top on the release 1.4 RTL
=================================================

This run builds the chip top for release 1.4 on the partition of ``rsdec_route_6``, whose layout does not change.
The RTL differs from release 1.3 in the VCXO loop, the register block's LOOP_GAIN and the DAC side's read request
(``runs/loop_model_1.rst``). The top's flow was rerun from synthesis rather than patched by a functional ECO on the
routed database: the loop gains 73 registers and about 900 cells, with a 41-bit adder and two barrel shifters, which
is more than the spare cells can build, and the flow takes under two minutes. The constraints, budgets and
floorplan are those of ``top_route_9``.

Synthesis
---------

The top maps 10,163 cells by sign-off's count (2,576 registers), against 9,286 in ``top_route_9``. The loop alone
went from 72 to 145 registers.

Routed clock repair
-------------------

The first layouts on the new RTL failed in the repair stage on the routed database, for three reasons in the
repair's own scripts.

* The spread repair picked a leaf behind a clock gate's buffer, which the tree stage keeps untouched, and the
  buffer insertion stopped the stage (``RSZ-3017 ... is under dont_touch``). The repair now lifts the leaf's
  protection for the insertion and puts it back.
* The halves' repair delayed all four of the south half's qualifying branches at once. That carried the south half
  from 42 ps early to 79 ps late, and, since the branch list was fixed at the start, the next three rounds widened
  the gap to 0.41 ns. With the capture clock that late, twelve scan and crossing paths into the core clock missed
  hold by up to 0.23 ns in the test modes::

      fail hold/capture/slow_1p08V_125C: -0.23251 ns (at least 0),
        u_core.u_egress_fifo.rd_pointer_gray[4]$_DFF_PN0_/Q to u_core.u_egress_fifo.u_rd_pointer_sync.stage1[4]$_DFF_PN0_/D

  The repair now takes the branches largest first and one at a time, measures the halves after each, and skips a
  branch whose share of one buffer's delay (0.14 ns) would carry the half past the aim.
* One buffer per leaf and per SRAM clock pin was not always enough. A leaf that the halves' repair had left 0.45 ns
  under the latest register stayed 0.36 ns under it, and the ingress FIFO's core-side clock pin led its registers by
  0.36 ns. Both repairs now add a second or third buffer while the bound is still passed.

With these, the repair delays one branch (196 registers) and 168 leaves, and gives the ingress FIFO's clock pin a
second buffer::

    clock halves: north 2.981 ns, south 2.936 ns before
    clock halves: branch clkbuf_8_1_0__00305_ (south 196) delayed by a buffer, round 1: north 2.979 ns, south 2.965 ns
    clock spread: 164 leaves delayed in round 1, registers now 2.875 to 3.241 ns
    clock spread: 4 leaves delayed in round 2, registers now 2.933 to 3.241 ns
    clock lead: u_core.u_ingress_fifo.u_ram.u_macro/B_CLK led by 0.360 ns slow and 0.140 ns fast when routed, buffer 2 beside it

``make clock-spread`` with sign-off's parasitics, slow corner::

    clock spread: top, north half, rising edge        1219 sinks, 3.000 to 3.325 ns, mean 3.120, spread 0.326 ns
    clock spread: top, south half, rising edge         812 sinks, 3.004 to 3.201 ns, mean 3.112, spread 0.197 ns
    clock spread: memory clock pins                      6 sinks, 2.736 to 2.950 ns, mean 2.878, spread 0.214 ns

The rising-edge registers of both halves lie within 0.326 ns (3.000 to 3.325 ns), and the halves' means are 8 ps
apart. The earliest registers are the deinterleaver's slot 7 gather registers and the latest the register block's
telemetry to send, each behind its own clock gate. ``make phys-sram-lead`` finds every SRAM clock lead within 0.02 to
0.30 ns at both corners.

The layout is the same at 4 and at 8 threads (the routed DEFs are equal byte for byte), and the sign-off runs below
used 4.

Hold cells
----------

``make hold-cells`` counts 529 hold cells at the top, against the release's bar of 470 and 455 in ``top_route_9``:
347 at SRAM inputs, 70 at flip-flop data inputs, 103 at scan inputs and 9 others. The routed repair inserted 178 of
them, against 107 in ``top_route_9``, and the scan inputs doubled. The cause is the spread repair: the register
block's 128 telemetry registers, behind their own clock gate, arrive at 3.26 to 3.33 ns at the slow corner while the
other 1,903 rising-edge registers arrive by 3.22 ns. Their gate stands 300 um west of most of them, beside its
enable logic, and the tree behind it runs back east. To hold the spread within 0.35 ns the repair delays every leaf
more than 0.31 ns under the latest register, 168 of them, and the paths into the delayed registers need hold cells.

Two further layouts were tried, each from the flow's scripts, and neither met the bar with the other targets held:

.. list-table::
   :header-rows: 1

   * - Layout
     - Hold cells
     - Setup / hold (ns)
     - Rising-edge spread (ns)
   * - This run
     - 529
     - +0.101 / +0.059
     - 0.326
   * - Clock gates of compact register groups moved to the middle of their registers before the tree is built
     - 552
     - +0.094 / +0.026
     - 0.343
   * - The latest registers' own tree cells sized up one step before the spread repair
     - 524
     - +0.103 / +0.057
     - 0.398

The second moved four gates (not the telemetry gate, whose registers lie in two clusters 355 um apart), and the tree
built from the new places missed both timing bars. The third cut the leaf delays from 168 to 25 on the flow's
extraction, but sign-off still found the telemetry registers at 3.305 ns, so the spread grew. This run's layout is
kept and the count stays open in ``tb/pending``.

Sign-off
--------

``make signoff-ifl_rsdec`` and then ``make signoff-matariki_ifl``, each with ``SIGNOFF_FLAGS=--record``, in the working
tree::

    SIGNOFF PASS ifl_rsdec: 29 passed; not applicable: frozen, levels, goals, faults, record; own checks: 8 passed
    SIGNOFF PASS matariki_ifl: 31 passed; not applicable: frozen, faults, record; own checks: 23 passed, 0 pending, 0 failed

An earlier top run, started while the partition's run was still going, found the partition's report missing at its
start. Its DRC then checked the kit SRAM inside the partition, whose pin shapes lie off the 5 nm grid (512
``metal1_pin_Offgrid`` markers), and its levels check and power left the partition out. The top's run must start
after the partition's has passed, as ``make signoff`` orders them.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_route_9``
     - ``top_route_10``
   * - Setup, slow corner (ns)
     - +0.119
     - +0.101
   * - Hold, every mode and corner (ns)
     - +0.059
     - +0.059
   * - Rising-edge spread of ``clk_core``, slow corner (ns)
     - 0.300
     - 0.326
   * - Halves' means apart (ps)
     - 2
     - 8
   * - Hold cells
     - 455
     - 529
   * - Core side power, every SRAM access counted (mW)
     - 27.29
     - 28.50
   * - IR drop (%)
     - 0.27
     - 0.28
   * - Supply current, highest use of the limit (%)
     - 65.8
     - 68.6
   * - Clock-path slew, worst (ns)
     - 0.141
     - 0.144
   * - Cells at synthesis, top
     - 9,286
     - 10,163
   * - Mutants, top, all / control
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20

The thinnest setup margin is the line-out port's. The committed SRAM power values equal the fresh count
(``make power-report``), the bus plan was written again from this run's timing table and matches the routed layout,
both latencies stay constant at 9.50 and 12.00 cycles on the final netlist, and the chip loop bench passes on the
final netlist in 97 s (53,081 DAC samples, EGRESS_XRUN raised only in its forced underrun). The mutant survivors are
in ``runs/mutants_4.rst``.
