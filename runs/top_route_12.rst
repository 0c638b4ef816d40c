top_route_12: the chip top with the routed repair mended
========================================================

This run lays out the chip top of release 1.5 again, on the same RTL, constraints, partition (``rsdec_route_7``),
placement and clock tree. Only the repair stage on the routed layout changes. On ``top_route_11`` that stage left
one clock net over the slew limit, one SRAM clock lead over its bound, and 559 hold cells.

What the release 1.5 layout showed
----------------------------------

The clock-slew check failed at the slow corner at one tree driver, ``clkbuf_4_4__f__00304_`` (``sg13g2_buf_2``),
and the six leaf delay buffers that the spread repair had put on its net (0.185 ns against 0.150 ns). The repair
sizes up the tree's drivers right after the spread repair, but the nets that the spread repair changes have no
wires at that point, and the timer read them with their pins alone. The same stage read the egress FIFO's core-side
SRAM lead under 0.30 ns, where sign-off's extraction of the final routes gave 0.315 ns.

``make hold-cells`` on the first layout of ``top_route_11`` (the spread aim at 0.31 ns, with the whole run's
parasitics) sorted its 547 hold cells by the session that needs most of each cell's chain: 136 were needed by no
mode and corner beyond the margin, 72 of them from the 173 that the routed hold repair had added. That repair's log
on the release layout reports 66 ends that met the margin narrowly and were padded: the router's hold repair pads
ends that already meet the margin, unless it is told to repair only the ends that miss it.

Changes
-------

- After the repair is routed, filled and extracted, the stage takes the tree's drivers and the SRAM leads again on
  those wires: each driver whose edge passes 0.140 ns is sized up one step, each SRAM pin led by more than 0.28 ns
  gets a buffer beside it (up to three in all), and the changes are routed, up to two rounds.
- The lead repair's bound is 0.28 ns, keeping 0.02 ns of the plan's 0.30 ns in hand for sign-off's reading.
- The routed hold repair repairs only the ends under its margin. With the margin at 0.05 ns the first layout had
  396 hold cells, and the quick sign-off (slack and electrical) read hold at +0.037 ns at the fast corner, at the
  deinterleaver's bank-1 SRAM data inputs from the pack registers, where the repair had read +0.05 ns::

      (0.037, 'u_core.u_deinterleaver.pack[13]$_DFF_PN0_', 'u_core.u_deinterleaver.u_bank1.u_macro')
      (0.04,  'u_core.u_deinterleaver.pack[11]$_DFF_PN0_', 'u_core.u_deinterleaver.u_bank1.u_macro')

  The margin is now 0.07 ns, which gave 412 hold cells and +0.055 ns.
- On that second layout the clock-slew check passed, but its worst pin read 0.148 ns at the slow corner, at the far
  end of a leaf net (``clkbuf_leaf_21__00305_/A``) whose driver's own output read under 0.140 ns. A driver's edge is
  now the slowest at its output and at the standard cells that it drives; the repair then sized up that leaf net's
  driver (``sg13g2_buf_8`` to ``sg13g2_buf_16``) before routing, and three drivers behind the spread repair's delay
  buffers after it. The worst pin then read 0.141 ns.

The repair still delays 118 leaves in its first round and 17 in its second, as on ``top_route_11``.

Figures
-------

The whole sign-off of the third layout ran in the working tree with ``--record`` (the lock included), and then the
project's own checks of the top as ``make signoff-matariki_ifl`` lists them::

    SIGNOFF PASS matariki_ifl: 31 passed; not applicable: frozen, faults, record

Own checks: 23 passed, 0 pending, 0 failed, among them ``phys-clock-slew-matariki_ifl`` (6 of 6 sessions, worst
0.141 ns at the slow corner, by the check of that time; see the last section), ``phys-sram-lead`` (both levels and corners) and ``bus-plan-check``. The supply drop
split over both levels then passed (``make phys-drop``: 0.284% on VDD and 0.306% on VSS against 3%). The
whole run's slow-corner timing table equals the quick run's, from which the bus plan page was written.

``make signoff`` then ran on a clean checkout of commit 466344f with an empty build folder and HOME. It rebuilt both
levels' routed DEFs byte for byte equal to the working tree's, and ended::

    ifl_rsdec: SIGNOFF PASS ifl_rsdec: 29 passed; not applicable: lock, frozen, levels, goals, faults; own checks: 8 passed, 0 pending, 0 failed
    matariki_ifl: SIGNOFF PASS matariki_ifl: 31 passed; not applicable: lock, frozen, faults; own checks: 23 passed, 0 pending, 0 failed
    signoff: 0 of 3 steps failed

Its record check compared the top's figures with those recorded by ``top_route_11`` and found them within 2%.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_route_11``
     - ``top_route_12``, second layout
     - ``top_route_12``, third layout
   * - Setup, slow corner (ns)
     - +0.112
     - +0.112
     - +0.110
   * - Hold, every mode and corner (ns)
     - +0.063
     - +0.055
     - +0.055
   * - Hold cells
     - 559
     - 412
     - 412
   * - Clock-path slew, worst at the slow corner, every pin in the cells' measure (ns)
     - 0.185
     - 0.148
     - 0.141
   * - SRAM clock leads, slow / fast corner (ns)
     - 0.19 to 0.315 / 0.06 to 0.12
     - 0.19 to 0.23 / 0.07 to 0.10
     - 0.19 to 0.23 / 0.07 to 0.10
   * - Rising-edge spread of ``clk_core``, slow corner (ns)
     - 0.300
     - 0.298
     - 0.298
   * - Halves' means apart (ps)
     - 40
     - 36
     - 37
   * - Whole chip power, sign-off (mW)
     - 84.61
     - not run
     - 84.60
   * - Core side power, every SRAM access counted (mW)
     - 28.24
     - not run
     - 28.23
   * - IR drop (%)
     - 0.28
     - not run
     - 0.27
   * - Supply current, highest use of the limit
     - 67.4%
     - not run
     - 67.3%
   * - Cells placed, top
     - 15,858
     - not counted
     - 15,712
   * - Coverage, lines / branches
     - 98.9% / 98.4%
     - not run
     - 98.9% / 98.4%
   * - Mutants, top, all / control
     - 27 of 30, 16 of 20
     - not run
     - 27 of 30, 16 of 20

The second layout's figures come from its quick sign-off and the own checks on that run's parasitics. The first
layout, with the hold margin at 0.05 ns, is given under Changes. The mutant survivors are those of
``runs/mutants_4.rst``.

The clock pads' receivers, read again
-------------------------------------

The clock-slew check of this run converted every pin's slew to the standard cells' 20% to 80% measure before it
compared it with the limit, and so passed the receivers (``p2c``) of the five clock pads, which the pad library
measures from 10% to 90%. The timer compares the SDC's limit with each pin in its own library's measure. Since
commit 971e494 the check does the same, and reads the scan capture mode as well as the functional and shift modes.
The layout, rebuilt from commit 43ac384 (``final.def`` byte for byte that of this run), was read again by
``make phys-clock-slew-matariki_ifl`` with the parasitics of the whole top sign-off, as one of the own checks of ``make signoff-matariki_ifl`` in the working tree at that commit (a quick sign-off's parasitics gave the same figures). It failed 3 of 9 sessions, all at the slow corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Pin (falling edge)
     - Pad library's measure (ns)
     - Standard cells' measure (ns)
   * - func
     - ``u_pad_li_clk.u_pad/p2c``
     - 0.1886
     - 0.141
   * - func
     - ``u_pad_adc_clk.u_pad/p2c``
     - 0.1880
     - 0.141
   * - func
     - ``u_pad_vcxo_clk.u_pad/p2c``
     - 0.1880
     - 0.141
   * - func
     - ``u_pad_clk_core.u_pad/p2c``
     - 0.1870
     - 0.140
   * - func
     - ``u_pad_spi_sclk.u_pad/p2c``
     - 0.1818
     - 0.136
   * - shift
     - ``u_pad_clk_core.u_pad/p2c``
     - 0.1870
     - 0.140
   * - capture
     - ``u_pad_clk_core.u_pad/p2c``
     - 0.1870
     - 0.140

Every other tree pin passed, worst 0.141 ns at the slow corner; at the typical corner the receivers read at most
0.120 ns and at the fast corner 0.077 ns. The kit's I/O library for the slow corner gives the receiver's falling
edge as 0.208 ns at 0.024 pF, its smallest tabulated load, and the timer extends the table to 0.168 ns with no
load, so no layout brings these pins under 0.150 ns. They are the known issues of the README and the release note.
The partition's check, with the same change, passed 6 of 6 sessions, worst 0.111 ns.

In that run sign-off ended ``SIGNOFF PASS matariki_ifl: 32 passed; not applicable: frozen, faults`` (the lock
included), and the own checks 21 passed, 0 pending, 2 failed: this check, and ``bus-plan-check``, whose page holds a
digest of sign-off's timing table. That table names each exception by its line in the constraints, and the comment
added to them in commit 43ac384 moved those lines. The page was written again (commit ac4d0a1, the digest alone
changed) and ``make bus-plan-check`` then passed. ``make phys-drop`` passed (0.284% on VDD, 0.306% on VSS). The
partition's whole sign-off before it ended ``SIGNOFF PASS ifl_rsdec: 30 passed``, own checks 8 of 8.

On a clean checkout
-------------------

``make signoff`` ran on a clean checkout of commit 0ba515f, with an empty build folder and HOME and no limits lock
beside it, at the default of 4 threads. It rebuilt both layouts byte for byte (the top's ``final.def`` md5 6a3c688b)
and ended:

.. code-block:: text

    ifl_rsdec: SIGNOFF PASS ifl_rsdec: 29 passed; not applicable: lock, frozen, levels, goals, faults; own checks: 8 passed, 0 pending, 0 failed
    own: phys-clock-slew-matariki_ifl FAILED
    matariki_ifl: SIGNOFF PASS matariki_ifl: 31 passed; not applicable: lock, frozen, faults; own checks: 22 passed, 0 pending, 1 failed
    drop VDD over all levels: 0.284% of the supply, limit 3.000%
    drop VSS over all levels: 0.306% of the supply, limit 3.000%
    signoff: 1 of 3 steps failed

The clock-slew check passed 6 of 9 sessions and failed on the same seven pins in the three at the slow corner, with
the figures above; its 1 ps fault cases were refused. The sign-off report's items
``matariki_ifl:electrical:slew/func/slow_1p08V_125C``, ``.../shift/...`` and ``.../capture/...`` passed in the same
run with ``0 pins over`` and no worst pin named. The top is not signed off while these pins are over the limit.
