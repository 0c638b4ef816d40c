# Matariki-IFL

Matariki-IFL is the outdoor-unit cable framer of a split-mount microwave radio. It takes 12-bit I/Q samples from
the radio's ADC, packs them into frames of eight Reed-Solomon RS(255,239) codewords, interleaves the bytes and sends
them to an external cable serializer on a 12-bit DDR bus. In the other direction it finds the frame, corrects every
codeword, recovers the samples for the DAC and steers the DAC's VCXO to the remote sample rate. Each direction
carries one byte per core cycle at 115.2 MHz. The chip is built in IHP SG13G2 with 84 pads, seven SRAMs and one
hardened partition, the decoder `ifl_rsdec`.

![Routed chip top](doc/layout.png)

The picture shows the routed top of run `top_route_9` (`make picture`): the pad ring, the sample FIFOs on the west
edge, the interleaver and deinterleaver banks on the east edge and the decoder partition in the middle.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, slow corner (1.08 V, 125 C), 5% OCV, 250 ps uncertainty | 8.68 ns, and +0.10 ns for this release at the top | +2.628 ns partition, +0.119 ns top | `rsdec_route_6`, `top_route_9` |
| Hold, every mode and corner, 50 ps uncertainty | 0 ns, and +0.05 ns for this release | +0.077 ns partition, +0.059 ns top | `rsdec_route_6`, `top_route_9` |
| Core-side power (all but the pad cells) on the chip bench's workload, typical corner, every SRAM access counted | 30.0 mW | 27.29 mW by sign-off (30.74 mW in release 1.2, counted the same way) | `top_route_9`, `make power-report` |
| Hold cells at the top | 470 | 455, and 70 in the partition | `top_route_9`, `make hold-cells` |
| Core outputs (`irq`, `lock`, `vcxo_ctl`) at 20% of the period into 10 pF | 6.69 ns after the clock pin | met | `top_route_9` |
| ADC window, line-in window | -2.0/+2.0 ns, 3.0/3.0 ns | met | `top_route_9` |
| Forwarded outputs within 1.5 ns of their clock into 10 pF | 1.5 ns | met | `top_route_9` |
| Uplink latency, FIFO read to line-out pads | 11 cycles, constant | 9.50 cycles, constant at all 1,635 byte positions | `make latency-word-rtl`, `make latency-word-netlist` |
| Downlink latency, line FIFO to egress FIFO write | 14 cycles, constant | 12.00 cycles, constant at all 1,635 byte positions | `make latency-word-rtl`, `make latency-word-netlist` |
| Static IR drop, top / partition | 2.0% / 1.0% | 0.27% / 0.027% | `top_route_9`, `rsdec_route_6` |
| Supply current density | DC limits of the technology LEF | 65.8% top, 10.9% partition of the limit | `top_route_9`, `rsdec_route_6` |
| Clock-path slew, every tree pin, every corner and mode | 150 ps, 20% to 80% | met, 0.141 ns worst at the slow corner | `rsdec_route_6`, `top_route_9` |
| Core clock spread, rising-edge registers | 0.35 ns | 0.300 ns at the slow corner (0.472 ns in release 1.2) | `top_route_9`, `make clock-spread` |
| Core clock halves, means of the north and south rising-edge registers | 50 ps apart | 2 ps at the slow corner | `top_route_9`, `make clock-spread` |
| SRAM clock lead on their registers' mean, both corners | 0.3 ns at most | 0.06 to 0.27 ns | `top_route_9`, `make phys-sram-lead` |
| Throughput, coded / samples | 920.7 / 736.5 Mb/s | 921.6 / 737.28 Mb/s | bench workload run |
| Die area | 5,179,200 um2 at most | 5,179,200 um2 (1560 x 3320 um) | `top_route_9` |
| Cells, both levels | about 32,000 | 22,903 at synthesis with 25 processing elements (13,617 partition, 9,286 top), and 1,445 spare cells in the layouts | `rsdec_route_6`, `top_route_9` |
| Coverage, lines / branches | 90% / 90% | 98.9% / 98.3% top, 99.4% / 98.1% partition | `top_route_9`, `rsdec_route_6` |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 partition; 27 of 30, 16 of 20 top, and 28 of 30, 17 of 20 with the justification bench added after the release commit | `rsdec_route_6`, `top_route_9`, `runs/mutants_3.rst` |
| DRC (with density), LVS | clean | clean at both levels | `rsdec_route_6`, `top_route_9` |

## Release 1.3

This is release 1.3, commit 2583ed3. Its signed-off power counts every SRAM access, registers that hold their value
are clocked through clock gates, and the core clock's registers arrive within the plan's spread. It changes nothing
at the ports, in the registers, in the constraints' budgets or in the latencies. `make signoff` ran on a clean
checkout of that commit with an empty build folder and rebuilt both levels to GDS (153 minutes on 4 threads, beside
other runs), with no step failed. Its routed DEFs equal the working tree's byte for byte, and the figures that it
recorded equal the committed ones. Each level ended SIGNOFF PASS and the project's own checks passed in full:

| Level | Sign-off | Own checks | Run |
|---|---|---|---|
| `ifl_rsdec` | SIGNOFF PASS, 28 passed, lock not applicable | 8 of 8 | `rsdec_route_6` |
| `matariki_ifl` | SIGNOFF PASS, 30 passed, lock not applicable | 22 of 22, then the supply drop split | `top_route_9` |

In the working tree the same layouts ended SIGNOFF PASS with the lock check too (29 and 31 checks passed), with 8 of
8 and 21 of 22 own checks passing. The one that failed, the bus plan's check, compared a plan written from a quick
run's timing file; the plan was written again from the whole run before the release commit. Commits after 2583ed3
add the justification bench (an extra bench of the top's sign-off and two CI steps), run records and documents. One
inverter-pair metal-only ECO variant of each level's layout was signed off whole (`runs/eco_signoff_2.rst`).
`doc/release.rst` lists each change since release 1.2 with the report that called for it, and what is open. Releases
1.0 (commit b9515fb), 1.1 (commit 4e52951) and 1.2 (commit 1600276) still build from their commits.

The RTL was frozen at commit c669a12. Release 1.3 makes one change after the freeze, for the power report of
release 1.2: clock gates on the register groups that load in few cycles. The earlier five are in the implementation
plan, section RTL freeze.

### Power

Sign-off counts each SRAM at no less than its counted reads and writes. `make power-report` counts each SRAM's
accesses on the workload and prices them at its Liberty energies, and `make power-macro-update` writes, for each
macro, the largest amount by which that count exceeds sign-off's own figure into the level's sign-off configuration
(`signoff/*.power.toml`), which sign-off adds to every instance of the macro. `make power-report` fails where a
committed value and a fresh count differ by more than 0.05 mW. On the typical corner and the chip bench's workload:

| Figure, mW | Release 1.2 | Release 1.3 |
|---|---|---|
| Whole chip, sign-off | 82.00 | 83.71 |
| Core side, sign-off | 25.58, SRAMs by pin duties | 27.29, every SRAM access counted |
| Core side, every SRAM access counted | 30.74 | 27.29 |
| Registers, top | 9.48 | 6.54 |
| Clock trees, top / partition | 4.81 / 1.34 | 3.97 / 1.34 |
| Partition, its own run | 6.18 | 7.07 |

The register block fell from 1.10 to 0.02 mW and the destuffer from 1.62 to 0.43 mW. The encoder keeps its clock,
since its parity register loads in nearly every cycle. `make load-duty` gives the load duty of every clock gate and
of every register group that keeps its clock (`runs/clock_gates_1.rst`).

### Notes on the sign-off

- The core clock is balanced on the routed wires: the repair stage delays the early half's largest branches and the
  leaves that lie furthest ahead, because the tree builder balances on the placement's estimate, which read the south
  trunk 0.09 ns slower than routed (`runs/top_route_9.rst`). Each interleaver slot's clock gate and registers stand
  in a box of their own beside the unit's banks (`runs/clock_place_1.rst`).
- The three core output registers are clocked from a buffer chain of their own, about 1.5 ns ahead of the tree's
  mean arrival, because the pad alone takes 4.5 ns into 10 pF, and the line-out divider's three rising-edge
  registers lead the tree by about 0.5 ns so that `clk_lo` starts early. Sign-off lists the first as registers
  clocked apart for pin timing.
- The pad cells simulate by the project's models (`tb/ifl_tb_pad_models.v`), whose outside pins take the direction
  of their use, because the simulator refuses a top input port on the kit model's inout pin.
- The top's DRC does not count the markers of the kit's recommended pad rules (Pad.fR) inside the black boxes
  where a bond pad meets its I/O cell.
- The thinnest margins are hold at the fast corner (+0.059 ns) and the setup of the line-out port (+0.119 ns).
- The locked latency bench of release 1.1 assumes one SRAM read a byte and fails on the word-wide banks, and
  `tb/pending` lists it. The bench for word-wide banks (`tb/latency/ifl_latency_word_tb.sv`) measures the same
  figures and runs in CI and sign-off.
- The cell count stays under the requirements' estimate of about 32,000. It is reported as measured.
- Mutant survivors, with the test, proof or argument for each, are listed in `runs/mutants_3.rst`. The interface
  specification now says what an event does to its status bit at a domain reset, and a bench of its own
  (`make reset-event`) tests it.
- The hand-off views are built by `make handoff` into `build/handoff/`, and their text views are committed in
  `views/`. The integration notes list them, and tell you how to write, run and check a metal-only ECO.

## Building and testing

The test command, which CI runs on every landing:

    bash .ci/run

It installs pytest if it is missing and runs `make ci`: the sign-off checks of the design, bench, coverage and
mutants at both levels; the partition's flow through routing and its views; equivalence of the partition's netlists
with the RTL; the early constraint checks of both levels; the model's tests; the floorplan check; the scan, reset
and latency simulations; the interrupt events at a domain reset; the proofs of the mutants that are equal to the
design; the pad list against the interface specification; the metal-only ECO stage with its base-layer and mask
checks on the partition; and the refused inputs of the project's own checks. It ends with a line `N passed, N
failed`.

The whole sign-off of both levels, from a clean checkout to GDS, followed by the project's own checks:

    make signoff

It runs outside CI and takes 100 to 140 minutes at the default of 4 threads.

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
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | interface specification, implementation plan, design review, integration notes, bus plan, release note |
| `views/` | hand-off text views (abstracts, timing models, partition constraints, pad list, spare cells), written by `make handoff` |
| `runs/` | run table `runs/runs.csv` and a record of each run that decided something |
