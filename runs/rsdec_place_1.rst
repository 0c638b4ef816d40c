rsdec_place_1: first placement of the decoder partition
=======================================================

The partition was taken from synthesis (``rsdec_synth_1``, ``PE_COUNT`` 25) through
floorplan, buffer placement, scan swap, power grid, grid check, global placement with
scan stitching and repair of slew and load, and detailed placement (``make rsdec-place``).

The die is 300 x 1520 um, the partition's slot in the top. The codeword buffer is turned
by 90 degrees against the west edge at the south end, with its pins facing east into the
logic. Inputs are on the east edge and outputs on the west edge, both between y 300 and
700 um, and clock and control are on the north edge. TopMetal1 straps run north-south at
a pitch of 37.8 um per net across the whole die and over the buffer, where stacked vias
reach its east-west Metal4 supply bars. The grid check found every supply shape and all
three buffer supply pins connected.

All 1,147 flip-flops were swapped for scan flip-flops and stitched into four chains of
286 and 287 by location. The placed netlist was proved equal to the RTL with ``scan_en``
at 0 and the scan outputs taken off.

Results
-------

Slow corner, 5% derates on cells and nets, ideal clock, wires estimated from placement.

=========================  ===============
Figure                     Value
=========================  ===============
Cells                      14,647
Standard cell area         206,090 um2
Utilization (with buffer)  57.3%
Setup WNS                  0.000 ns (worst slack +2.46 ns)
Setup TNS                  0.000 ns
Hold WNS                   -0.477 ns
Placement overflow         0.0996
=========================  ===============

The target of a placed WNS no worse than -0.43 ns at 8.68 ns is met. The worst setup path
runs from the buffer's clock through its 5.40 ns read to the capture register of the SRAM
wrapper::

    5.40    5.40 ^ u_buffer.u_macro/A_DOUT[12] (RM_IHPSG13_1P_256x32_c2_bm_bist)
    0.11    5.51 v _12819_/Y (sg13g2_a22oi_1)
    0.08    5.59 ^ _12820_/Y (sg13g2_inv_1)
    ...
            2.51   slack (MET)

The hold misses are all at the buffer's data and address pins, whose hold time at the slow
corner is 0.75 ns::

    0.33    0.33 ^ pack_word[6]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
    0.00    0.33 ^ u_buffer.u_macro/A_DIN[6] (RM_IHPSG13_1P_256x32_c2_bm_bist)
    0.75    0.80   library hold time
           -0.48   slack (VIOLATED)

They are left to hold repair after the clock tree, which this run does not reach.

Checks seen failing
-------------------

The grid check and the equivalence check were each run once on a broken input. A copy of
the grid without the buffer's connection to the straps (``make rsdec-grid-fault``) was
refused::

    [WARNING PSM-0039] Unconnected instance u_buffer.u_macro/VDD! at location (97.325um, 238.560um).
    [WARNING PSM-0039] Unconnected instance u_buffer.u_macro/VDDARRAY! at location (39.057um, 238.560um).
    [WARNING PSM-0039] Unconnected instance u_buffer.u_macro/VSS! at location (61.790um, 238.560um).

A copy of the synthesized netlist with one NAND gate turned into a NOR (``make equiv-fault``)
was found not equivalent to the RTL.

The early sign-off run on the globally placed DEF passed its constraint checks in both
modes (sdc 20 of 20, constrained 19 of 19, exceptions 3 of 3) with a design description
written for the run, since the project's own was not there yet.

Not run: clock tree, routing, extraction, the fast corner and the shift mode.
