rsdec_route_3: routed partition with metal fill, signed off
===========================================================

The chip's whole sign-off found Metal1 to Metal5 under the kit's 25% in the 800 um
windows over the partition, because the top leaves the partition's area to the
partition's own GDS, which had no fill. The layout of ``rsdec_route_2`` was kept, and
its GDS is now filled after the stream by ``flow/common/fill.py``. The database, DEF
and views are unchanged.

Fill
----

The fill adds tiles on the filler datatype, as plain shapes in the ``ifl_rsdec`` cell.
Each layer first takes 2 x 5 um tiles, long side along its routing direction, with
0.6 um between tiles and 0.45 um to the layer's own shapes. Tiles of 1 x 1 um then take
the gaps between wires, on four lattices shifted by 0.75 um. Every lattice starts on the
kit's 5 nm grid. The codeword buffer draws on Metal1 to Metal4, so those layers stay off
its outline, while Metal5 covers it.

=======  ================  ===============  ==============================
Layer    Partition before  Partition after  Lowest 300 x 800 um slice after
=======  ================  ===============  ==============================
Metal1   29.6%             34.8%            33.9%
Metal2   12.6%             22.9%            18.8%
Metal3   14.0%             25.2%            21.4%
Metal4   14.7%             28.5%            23.0%
Metal5   2.5%              43.9%            40.5%
=======  ================  ===============  ==============================

Metal2 stays lowest because the router uses 36% of its tracks, and wires on tracks 0.42 or
0.48 um apart leave few gaps of the 1.9 um that a 1 um tile needs. An 800 um window that holds
the partition's densest 300 um therefore needs about 29% Metal2 over the other 500 um,
which the top's fill must give.

Activ and GatPoly are not filled. Filler cells fill every row, so no gap between cells
is wide enough for a tile, and the partition already holds 35.7% Activ and 21.1%
GatPoly.

Sign-off
--------

``make signoff-ifl_rsdec`` ran on a clean checkout of the committed tree, with
``--record``, in 16 minutes::

    PASS  lvs          10 of 10 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      14 of 14 items passed
    SIGNOFF PASS ifl_rsdec: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    ifl_rsdec: ...; own checks: 5 passed, 0 pending, 0 failed

The same GDS was signed off once more without ``--record``, on the chip bench with the
forwarded outputs' edge assertions, and held to the recorded figures in 13 minutes::

    PASS  gatesim      14 of 14 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS ifl_rsdec: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

A first run read a chip bench that was being edited, and stopped with ERROR on coverage
(the SPI run), so its result was not used.

=============================  ===============  ===============
Figure (sign-off)              rsdec_route_2    rsdec_route_3
=============================  ===============  ===============
Verdict                        OPEN (gatesim)   PASS
Gatesim items                  2 of 14          14 of 14
Setup slack, func slow         +2.51 ns         +2.51 ns
Hold slack, worst (fast)       +0.065 ns        +0.065 ns
Power                          7.24 mW          7.22 mW
DRC, LVS, routing              pass             pass, with fill
=============================  ===============  ===============

The partition's run does not check density (``density was not checked`` in its DRC
notes), so the windows are judged only in the chip's run.
