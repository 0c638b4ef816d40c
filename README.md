# Matariki-IFL

Matariki-IFL is the outdoor-unit cable framer of a split-mount microwave radio. It takes 12-bit I/Q samples from
the radio's ADC, packs them into frames of eight Reed-Solomon RS(255,239) codewords, interleaves the bytes and sends
them to an external cable serializer on a 12-bit DDR bus. In the other direction it finds the frame, corrects every
codeword, recovers the samples for the DAC and steers the DAC's VCXO to the remote sample rate. Each direction
carries one byte per core cycle at 115.2 MHz. The chip is built in IHP SG13G2 with 84 pads, seven SRAMs and one
hardened partition, the decoder `ifl_rsdec`.

![Routed chip top](doc/layout.png)

The picture shows the routed top of run `top_route_4` (`make picture`): the pad ring, the sample FIFOs on the west
edge, the interleaver and deinterleaver banks on the east edge and the decoder partition in the middle.

## Status

Both levels are **signed off**. `make signoff` on a clean checkout of commit 6f26f6e rebuilt both levels to GDS in
41 minutes and ended SIGNOFF PASS for the decoder partition and SIGNOFF PASS for the chip top, each followed by the
project's own checks with none failed (run `top_route_4`, `runs/top_route_4.rst`). The figures below come from that
run; later commits change documents and comments only. `tb/pending` is empty. The RTL was frozen at
commit c669a12 and has changed twice since, each time for a report or a failing check recorded in `runs/`: the
`lock` pin is registered on the free-running core clock, and two byte-lane writes are spelled one lane at a time.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, slow corner (1.08 V, 125 C), 5% OCV, 250 ps uncertainty | 8.68 ns | +2.51 ns partition, +0.081 ns top | `rsdec_route_3`, `top_route_4` |
| Hold, every mode and corner, 50 ps uncertainty | 0 ns | +0.065 ns partition, +0.009 ns top | `rsdec_route_3`, `top_route_4` |
| Core outputs (`irq`, `lock`, `vcxo_ctl`) at 20% of the period into 10 pF | 6.69 ns after the clock pin | met, +0.41 ns at `lock`, +0.43 ns at `vcxo_ctl`, +0.64 ns at `irq` | `top_route_4` |
| ADC window, line-in window | -2.0/+2.0 ns, 3.0/3.0 ns | met | `top_route_4` |
| Forwarded outputs within 1.5 ns of their clock into 10 pF | 1.5 ns | met | `top_route_4` |
| Uplink latency, FIFO read to line-out pads | 11 cycles, constant | 9.50 cycles, constant at all 1,635 byte positions | `make latency-rtl`, `make latency-netlist` |
| Downlink latency, line FIFO to egress FIFO write | 14 cycles, constant | 12.00 cycles, constant at all 1,635 byte positions | `make latency-rtl`, `make latency-netlist` |
| Static IR drop, top / partition | 2.0% / 1.0% | 0.33% / 0.031% | `top_route_4`, `rsdec_route_3` |
| Supply current density | DC limits of the technology LEF | 84.2% top, 11.8% partition of the limit | `top_route_4`, `rsdec_route_2` |
| Throughput, coded / samples | 920.7 / 736.5 Mb/s | 921.6 / 737.28 Mb/s | bench workload run |
| Cells, both levels | about 32,000 | 24,329 at synthesis with 24 processing elements (14,677 partition, 9,652 top) | `rsdec_synth_1`, `top_route_4` |
| Coverage, lines / branches | 90% / 90% | 98.8% / 98.2% top, 100% / 99.1% partition | CI |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 partition; 26 of 30, 16 of 20 top | CI, `top_route_4` |
| DRC (with density), LVS | clean | clean at both levels | `rsdec_route_3`, `top_route_4` |

The cell count stays under the plan's estimate of 32,000 at every element count. With 24 processing elements the
solver folds and is largest, so 24 comes nearest; the top's logic came out at about half of its planned 18,000
cells. The count is reported as it is.

### Notes on the sign-off

- The three core output registers are clocked from a buffer chain of their own, 1.1 to 1.9 ns ahead of the tree's
  mean arrival, because the pad alone takes 4.5 ns into 10 pF. Sign-off lists them as registers clocked apart for
  pin timing. The flat clock report (`make phys-clock-tree`) shows them in a group of their own; the rest of the
  `clk_core` tree spreads over 0.82 ns at the slow corner across 3,114 sinks.
- The pad cells simulate by the project's models (`tb/ifl_tb_pad_models.v`), whose outside pins take the direction
  of their use, because the simulator refuses a top input port on the kit model's inout pin.
- The top's DRC does not count 990 markers of the kit's recommended pad rules (Pad.fR) inside the black boxes
  where a bond pad meets its I/O cell.
- Hold at the fast corner is the thinnest margin: 9 ps at the top.
- Mutant survivors, weaknesses of the bench, are listed in `runs/top_route_4.rst`.

## Building and testing

The test command, which CI runs on every landing:

    bash .ci/run

It installs pytest if it is missing and runs `make ci`: the sign-off checks of the design, bench, coverage and
mutants at both levels; the partition's flow through routing and its views; equivalence of the partition's
netlists with the RTL; the early constraint checks of both levels; the model's tests; the floorplan check; the scan,
reset and latency simulations; and the refused inputs of the project's own checks. It ends with a line
`N passed, N failed`.

The whole sign-off of both levels, from a clean checkout to GDS, followed by the project's own checks:

    make signoff

It runs outside CI and takes about 40 minutes on 8 threads.

## What you need

- The sign-off command `signoff` (1.6d). Only its SIGNOFF PASS signs a level off.
- The synthesis, place-and-route, simulation and equivalence tools listed with their versions and steps in
  `tools/README.rst`.
- OpenROAD, KLayout with its Python module, Verilator 5, Python 3.11 with pytest, and GNU make.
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
| `doc/` | interface specification, implementation plan, design review, integration notes, bus plan |
| `runs/` | run table `runs/runs.csv` and a record of each run that decided something |
