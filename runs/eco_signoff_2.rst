eco_signoff_2: inverter-pair ECO variants of release 1.3 signed off whole
========================================================================

Release 1.2 signed off a metal-only ECO variant of each level whole on the release 1.1 layouts only
(``runs/eco_signoff_1.rst``). This run does the same once on the release 1.3 layouts, ``rsdec_route_6`` and
``top_route_9``, with the change lists of that run, which neither changes:

- ``tests/cases/eco/ifl_rsdec_inverter_pair.eco``: two spare inverters of one group in series ahead of the data
  input of ``u_kes.gamma_copy[0][4]``.
- ``tests/cases/eco/matariki_ifl_inverter_pair.eco``: the same ahead of ``u_core.u_destuffer.copy1[1]``, which now
  stands behind the destuffer's justification clock gate.

Stage and masks
---------------

The variants were built by ``make eco-pair-ifl_rsdec`` and ``make eco-pair-matariki_ifl``, which also run the
base-layer check and the mask report against the released GDS. At both levels the stage routed the four changed nets
again on Metal2 and Metal3, with no router violation, and the variant changes four of the 13 masks::

    eco: 4 nets routed again on Metal2-Metal3 (derived), 0 router violations
    masks changed: Via1, Metal2, Via2, Metal3 (4 of 13)
    mask report: PASS (4 masks changed)

Sign-off
--------

Each variant ran once whole with its level's ECO configuration, which is the level's own with the ``[frozen]``
table against the released DEF, and with ``--record``, so that the record check had nothing to compare and wrote
the variant's rows into ``runs/signoff.csv``::

    signoff run signoff/ifl_rsdec_eco.toml -D layout=build/ifl_rsdec/eco/inverter_pair --record --out build/signoff/ifl_rsdec_eco_whole -j 3
    SIGNOFF PASS ifl_rsdec-eco: 30 passed; not applicable: levels, goals, faults, record

    signoff run signoff/matariki_ifl_eco.toml -D layout=build/matariki_ifl/eco/inverter_pair --record --out build/signoff/matariki_ifl_eco_whole -j 4
    SIGNOFF PASS matariki_ifl-eco: 32 passed; not applicable: faults, record

Each variant kept its placement (``frozen`` 5 of 5 at both levels), passed ``drc`` and ``lvs``, and timed as its
released layout does: setup +2.628 ns and hold +0.077 ns in the partition, +0.119 ns and +0.059 ns at the top. The
top's ``levels`` check passed on the partition run of ``make signoff``.

A first run of the top's variant, in a build folder whose partition run had ended SIGNOFF FAIL on its record check
(that folder's partition run had no ``--record``, and its power of 7.07 mW differed from the committed 6.18 mW), passed
every check but ``levels``, which requires the partition's own run to say PASS. The run above is the one of record.

Not checked
-----------

Neither variant went through gate-level simulation beyond sign-off's own ``gatesim``, and no variant other than the
inverter pair was signed off whole.
