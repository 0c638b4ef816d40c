# Matariki-IFL

Matariki-IFL is the outdoor-unit cable framer of a split-mount microwave radio. It takes 12-bit I/Q samples from
the radio's ADC, packs them into frames of eight Reed-Solomon RS(255,239) codewords, interleaves the bytes and sends
them to an external cable serializer on a 12-bit DDR bus. In the other direction it finds the frame, corrects every
codeword, recovers the samples for the DAC and steers the DAC's VCXO to the remote sample rate. Each direction
carries one byte per core cycle at 115.2 MHz. The chip is built in IHP SG13G2 with 84 pads, seven SRAMs and one
hardened partition, the decoder `ifl_rsdec`.

![Routed chip top](doc/layout.png)

The picture shows the routed top of run `top_route_7` (`make picture`): the pad ring, the sample FIFOs on the west
edge, the interleaver and deinterleaver banks on the east edge and the decoder partition in the middle.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, slow corner (1.08 V, 125 C), 5% OCV, 250 ps uncertainty | 8.68 ns | +2.536 ns partition, +0.129 ns top | `rsdec_route_5`, `top_route_7` |
| Hold, every mode and corner, 50 ps uncertainty | 0 ns | +0.066 ns partition, +0.067 ns top | `rsdec_route_5`, `top_route_7` |
| Core outputs (`irq`, `lock`, `vcxo_ctl`) at 20% of the period into 10 pF | 6.69 ns after the clock pin | met, +0.32 ns at `lock`, +0.33 ns at `vcxo_ctl`, +0.75 ns at `irq` | `top_route_7` |
| ADC window, line-in window | -2.0/+2.0 ns, 3.0/3.0 ns | met | `top_route_7` |
| Forwarded outputs within 1.5 ns of their clock into 10 pF | 1.5 ns | met, +0.129 ns setup and +0.112 ns hold at the line-out bus | `top_route_7` |
| Uplink latency, FIFO read to line-out pads | 11 cycles, constant | 9.50 cycles, constant at all 1,635 byte positions | `make latency-rtl`, `make latency-netlist` |
| Downlink latency, line FIFO to egress FIFO write | 14 cycles, constant | 12.00 cycles, constant at all 1,635 byte positions | `make latency-rtl`, `make latency-netlist` |
| Static IR drop, top / partition | 2.0% / 1.0% | 0.33% / 0.031% | `top_route_7`, `rsdec_route_5` |
| Supply current density | DC limits of the technology LEF | 84.1% top, 12.6% partition of the limit | `top_route_7`, `rsdec_route_5` |
| Clock-path slew, every tree pin, every corner and mode | 150 ps, 20% to 80% | met, 0.143 ns worst at the slow corner | `rsdec_route_5`, `top_route_7` |
| Throughput, coded / samples | 920.7 / 736.5 Mb/s | 921.6 / 737.28 Mb/s | bench workload run |
| Die area | 5,179,200 um2 at most | 5,179,200 um2 (1560 x 3320 um) | `top_route_7` |
| Cells, both levels | about 32,000 | 23,257 at synthesis with 25 processing elements (13,617 partition, 9,640 top), and 1,445 spare cells in the layouts | `rsdec_route_5`, `top_route_7` |
| Coverage, lines / branches | 90% / 90% | 98.6% / 98.0% top, 99.4% / 98.1% partition | CI |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 partition; 27 of 30, 17 of 20 top | `mutants_2`, `rsdec_route_5`, `top_route_7` |
| DRC (with density), LVS | clean | clean at both levels | `rsdec_route_5`, `top_route_7` |

## Release 1.1

This is release 1.1, commit 4e52951. It adds spare cells to both levels and a scripted metal-only ECO stage, and
changes nothing in the function, the constraints or the targets. `make signoff` ran on a clean checkout of that
commit with an empty build folder, rebuilt both levels to GDS and ended with no step failed (98 minutes on 4
threads). Each level ended SIGNOFF PASS and the project's own checks passed in full:

| Level | Sign-off | Own checks | Run |
|---|---|---|---|
| `ifl_rsdec` | SIGNOFF PASS, 29 passed, record 16 of 16 held | 8 of 8 | `rsdec_route_5` |
| `matariki_ifl` | SIGNOFF PASS, 31 passed, record 18 of 18 held | 17 of 17, then the supply drop split | `top_route_7` |

The routed DEFs of both levels were identical, byte for byte, to those of the working tree's runs `rsdec_route_5`
and `top_route_7`, whose sign-off gave the figures above. Sign-off's lock check passed in the working tree and was
not applicable in the clean checkout, which has no reference copy of the locked limits beside it. Commits after
4e52951 change documents only. `doc/release.rst` lists what changed since release 1.0 and what is open, and the
integration notes tell you how to write, run and check an ECO. Release 1.0 is commit b9515fb, and it still builds
from its commit.

The RTL was frozen at commit c669a12 and has changed three times since, each time for a report or a failing check:
the `lock` pin is registered on the free-running core clock, two byte-lane writes are spelled one lane at a time,
and the solver has its planned 25 processing elements in place of 24, which kept register banks for 23 elements
without a function.

### Spare cells and ECOs

- The partition holds 20 spare groups and the top 65, each of 17 cells: four tie-low cells, two inverters, two
  NAND2, two NOR2, an XOR2, an XNOR2, a multiplexer, an AOI21, an OAI21, a buffer and a scan flip-flop with reset.
  They take 1.9% of the partition's cell area and 5.2% of the top's, and every point of the rows outside the top's
  north and south bands lies within 162 um of a group. The implementation plan gives the rule.
- `make eco-check-LEVEL` runs the metal-only ECO stage with the level's change list in `eco/` and checks that the
  variant's GDS equals the released one on every layer outside the metal stack. `make eco-pair-LEVEL` and
  `make eco-fault-LEVEL` show the stage and the check on a list that must pass and one that must fail. `make ci`
  runs the three on the partition and `make signoff` on both levels.
- `make handoff` lists the spare cells of each level in `views/LEVEL/LEVEL_spares.csv`.

### Notes on the sign-off

- The three core output registers are clocked from a buffer chain of their own, about 1.5 ns ahead of the tree's
  mean arrival, because the pad alone takes 4.5 ns into 10 pF. Sign-off lists them as registers clocked apart for
  pin timing. The other rising-edge registers of `clk_core` spread over 0.27 ns at the slow corner, against a
  target of 0.35 ns. The means of the north and south halves are 75 ps apart, against the plan's 50 ps, and this
  item is open (`runs/top_route_7.rst`).
- The pad cells simulate by the project's models (`tb/ifl_tb_pad_models.v`), whose outside pins take the direction
  of their use, because the simulator refuses a top input port on the kit model's inout pin.
- The top's DRC does not count the markers of the kit's recommended pad rules (Pad.fR) inside the black boxes
  where a bond pad meets its I/O cell.
- The thinnest margins are hold into the ingress FIFO's SRAM in the scan modes at the fast corner and the forwarded
  line-out window.
- The cell count stays under the requirements' estimate of about 32,000 at every element count. It is reported as
  measured.
- Mutant survivors, with the argument for each, are listed in `runs/mutants_2.rst`.
- The hand-off views are built by `make handoff` into `build/handoff/`, and their text views are committed in
  `views/`. The integration notes list them.

## Building and testing

The test command, which CI runs on every landing:

    bash .ci/run

It installs pytest if it is missing and runs `make ci`: the sign-off checks of the design, bench, coverage and
mutants at both levels; the partition's flow through routing and its views; equivalence of the partition's
netlists with the RTL; the early constraint checks of both levels; the model's tests; the floorplan check; the scan,
reset and latency simulations; the proofs of the mutants that are equal to the design; the pad list against the
interface specification; the metal-only ECO stage with its base-layer check on the partition; and the refused inputs
of the project's own checks. It ends with a line
`N passed, N failed`.

The whole sign-off of both levels, from a clean checkout to GDS, followed by the project's own checks:

    make signoff

It runs outside CI and takes about 100 minutes at the default of 4 threads.

The hand-off views of both levels, from the routed layouts, into `build/handoff/`:

    make handoff

## What you need

- The sign-off command `signoff` (1.6d). Only its SIGNOFF PASS signs a level off.
- The synthesis, place-and-route, simulation and equivalence tools listed with their versions and steps in
  `tools/README.rst`.
- OpenROAD, KLayout with its Python module, Verilator 5, SymbiYosys with Yices, Python 3.11 with pytest, and GNU make.
- The IHP SG13G2 kit in `$PDK_ROOT` and the OpenROAD flow scripts' platform in `$FLOW_HOME`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them in order |
| `tb/` | chip testbench, unit benches, latency, scan and reset benches; `tb/pending` lists every open item |
| `model/` | Python reference model and its tests; it generates `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts, one per stage, for each level |
| `tools/` | the tool layer: commands, synthesis script, versions |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | interface specification, implementation plan, design review, integration notes, bus plan, release note |
| `views/` | hand-off text views (abstracts, timing models, partition constraints, pad list), written by `make handoff` |
| `runs/` | run table `runs/runs.csv` and a record of each run that decided something |
