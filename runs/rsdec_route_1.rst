rsdec_route_1: first routed partition and its first whole sign-off
==================================================================

The placed partition of ``rsdec_place_2`` (24 processing elements, now the RTL's default)
was taken through the clock tree, timing repair, global and detailed routing, fill and
the GDS stream (``make rsdec-final``), and the whole sign-off was run on it
(``signoff run signoff/ifl_rsdec.toml``).

Clock tree and repair
---------------------

The tree was built with at most 8 sinks a leaf, since the kit's fanout limit of 8 also
binds clock nets, and with skew bounded to 150 ps. It holds 351 buffers on 8 levels for
1,516 sinks, with a latency of 1.33 to 1.43 ns at the slow corner and 103 ps of skew. The
codeword buffer's clock pin is reached at 1.26 to 1.40 ns, so it is early by less than the
0.3 ns that its input hold allows.

After the tree the constraints were read again with ``clock_tree_built`` set, so that the
port budgets count from the registers' mean clock arrival. Hold then failed only at the
buffer's data and address pins::

    behind the tree: setup WNS 0.000 ns, TNS 0.000 ns, hold WNS -0.420 ns, TNS -12.236 ns

Repair at the slow and fast corners together, with a hold margin of 0.1 ns, added 119
hold buffers and met both checks. Global routing ended without overflow (Metal2 36% used),
and detailed routing ended with no marker.

Sign-off
--------

The run ended in ``SIGNOFF FAIL``. These were the project's to mend::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 13 ports meet logic with no buffer or pad between: enable, in_cw_start, in_sof, in_valid, out_byte[0] and 8 more
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for ifl_rsdec: run once with --record, and commit it

The partition's ``test_mode`` port is part of the chip's test interface, but the decoder's
clock gates open on ``scan_en`` alone, so the port is listed under ``[[allow]]`` with that
reason. Repair after global placement only buffers nets that break a limit, so the port
nets stayed on inner logic: the flow now puts a buffer (``sg13g2_buf_2``) on every data
port after scan stitching. The figures are recorded by the next run.

Coverage (74.4% of lines, 78.3% of branches), mutants (11 of 30 caught) and gatesim
(``spi_miso`` errors from one random start, in the SPI slave outside the partition)
belong to the chip bench, and are listed in the pending list. DRC, LVS, routing,
antennas, equivalence, slack at every corner and mode, clocks and IR drop passed.

==========================  ====================  ====================
Figure                      Placed (rsdec_place_2)  Routed
==========================  ====================  ====================
Setup slack, slow corner    +2.12 ns (estimate)   +2.53 ns (sign-off)
Hold slack                  -0.487 ns (ideal)     +0.043 ns (sign-off)
Global route overflow       not routed            0
Router markers              not routed            0
Standard cell area          236,480 um2           241,980 um2
Power                       not run               7.24 mW
==========================  ====================  ====================

The layout files changed while this run was still reading them, because a rebuild of the
flow started in the middle of it, so its later checks do not all describe one layout. Its
figures are kept here only for the changes that it decided.
