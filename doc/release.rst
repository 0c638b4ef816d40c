Release 1.1
===========

Release 1.1, commit 4e52951, is the Matariki-IFL chip, both levels routed to GDS in IHP SG13G2 with spare cells in
their base layers, and run through the whole sign-off from a clean checkout. The README gives the targets against
the measured figures and the commit they come from. Release 1.0, commit b9515fb, stays buildable from its commit.

Changes since release 1.0
-------------------------

The function, the constraints and the targets are those of release 1.0. The layouts changed:

- Both levels carry spare cells for metal-only ECOs, 20 groups in the partition and 65 at the top, each of four
  tie-low cells, two inverters, two NAND2, two NOR2, an XOR2, an XNOR2, a two-input multiplexer, an AOI21, an OAI21,
  a buffer and a scan flip-flop with reset. They are placed after the power grid as fixed cells, kept from every
  later removal and resize, and counted at the end of each stage. The implementation plan, section Spare cells,
  gives their rule and area.
- A metal-only ECO stage for each level applies a change list to the routed database with the spare and tie cells
  already placed, routes the touched nets again, and writes a variant's database, DEF, netlist and GDS under
  ``build/LEVEL/eco/``. A base-layer check compares the variant's GDS with the released one on every layer outside
  the metal stack, and sign-off's frozen table checks its placement. The integration notes, section Spare cells and
  metal-only ECOs, tell you how to write, run and check an ECO and what it cannot do.
- ``make handoff`` writes the spare list of each level, committed in ``views/``.
- The partition's clock tree stage puts a buffer beside a slow clock gate, and the top's beside a slow clock
  multiplexer, since with the spare cells in place the tree builder had hung large root buffers far from them.
- The top keeps its scan-mode hold cells from the functional repairs that follow, which had sized some down to a
  hold miss at the ADC pads.
- The floorplan check, the scan chain check and the core clock report keep the spare flip-flops apart from the
  functional ones.

Release 1.0
-----------

The rest of this note describes release 1.0, which release 1.1 contains.

Contents
~~~~~~~~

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
   * - Layout flows, one script a stage, with the repair stage on the routed top and the metal-only ECO stage
     - ``flow/``, change lists in ``eco/``
   * - Sign-off configurations and the locked limits
     - ``signoff/``
   * - Hand-off views: GDS, netlists, abstracts, timing models, parasitics, constraints, the pad list and the spare
       cell lists
     - ``make handoff``, with the text views committed in ``views/``
   * - Interface specification, implementation plan, design review, integration notes, bus plan
     - ``doc/``
   * - Run records
     - ``runs/``

Changes since the RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
own measures. The scan enable is buffered as a tree, and the top has a repair stage on the routed layout. The bus plan is organized by the planned buses and held to the routed layout, and the hand-off views are
built by make.

Open items
----------

These hold for release 1.1.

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
   * - Core clock halves
     - The means of the top's north and south halves of rising-edge registers lie 75 ps apart at the slow corner,
       against the plan's 50 ps, while their whole spread (0.273 ns) meets the plan's 0.35 ns. Three attempts are
       recorded in ``runs/top_route_7.rst``. The flow's estimates do not see the gap between the gated branches.
   * - Estimates of the routed repair
     - The top's routed repair stage times the placement's estimate, since the flow's extraction reaches the timer
       only through ``-for_timing``, and with it the flow read the clock latencies about 0.8 ns above sign-off's.
   * - ADC delay lines
     - Each stage of the seven-stage input delay lines gives 0.233 ns at the fast corner where the RTL assumes
       0.35 ns, so hold repair puts about 140 cells on the ADC inputs. A longer line would need an RTL change.
   * - ECO variants
     - The ECO stage's variants are checked for their base layers and placement only. A real ECO needs a whole
       sign-off run of its variant, with ``signoff/LEVEL_eco.toml``.
   * - Cell count
     - About 23,260 cells at synthesis against the requirements' estimate of about 32,000. No element count reaches
       the estimate, and the count is reported as it is.
