Release 1.0
===========

Release 1.0 is the Matariki-IFL chip, both levels routed to GDS in IHP SG13G2 and run through the whole sign-off
from a clean checkout. The README gives the targets against the measured figures and the commit they come from.

Contents
--------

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
   * - Layout flows, one script a stage, with the repair stage on the routed top
     - ``flow/``
   * - Sign-off configurations and the locked limits
     - ``signoff/``
   * - Hand-off views: GDS, netlists, abstracts, timing models, parasitics, constraints and the pad list
     - ``make handoff``, with the text views committed in ``views/``
   * - Interface specification, implementation plan, design review, integration notes, bus plan
     - ``doc/``
   * - Run records
     - ``runs/``

Changes since the RTL freeze
----------------------------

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
own measures. The scan enable is buffered as a tree, and the top has a repair stage on the extracted routed
layout. The bus plan is organized by the planned buses and held to the routed layout, and the hand-off views are
built by make.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - Recommended pad rules (Pad.fR)
     - The top's DRC does not count the kit's recommended-rule markers inside the black boxes where a bond pad meets
       its I/O cell.
   * - Mutant survivors
     - Five survive at the two levels. Each is argued in ``runs/mutants_2.rst``, one of them as untestable until the
       specification says what a line FIFO error in the cycle before a downlink reset does.
   * - Cell count
     - About 23,300 cells at synthesis against the requirements' estimate of about 32,000. No element count reaches
       the estimate, and the count is reported as it is.
