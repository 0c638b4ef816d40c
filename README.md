# Matariki-IFL

Matariki-IFL is the outdoor-unit cable framer of a split-mount microwave radio. It takes 12-bit I/Q samples from
the radio's ADC, packs them into frames of eight Reed-Solomon RS(255,239) codewords, interleaves the bytes and sends
them to an external cable serializer on a 12-bit DDR bus. In the other direction it finds the frame, corrects every
codeword, recovers the samples for the DAC and steers the DAC's VCXO to the remote sample rate. Each direction
carries one byte per core cycle at 115.2 MHz. The chip is built in IHP SG13G2 with 84 pads, seven SRAMs and one
hardened partition, the decoder `ifl_rsdec`.

![Routed chip top](doc/layout.png)

The picture shows the routed top of run `top_route_3` (`make picture`): the pad ring, the sample FIFOs on the west
edge, the interleaver and deinterleaver banks on the east edge and the decoder partition in the middle.

## Status

The chip is **not signed off**. The decoder partition is signed off: its whole sign-off ends SIGNOFF PASS (run
`rsdec_route_3`, commit e31783c, and the partition's sources are unchanged since). The chip top has a routed and
filled GDS, but its whole sign-off fails on the setup time of three core outputs and on die density, and its
mutant check is open on a fault of the sign-off tool. The top's figures come from run `top_route_3`, made by the flow at commit 0fd6cd2; the flow since then adds the stitching and hold-margin fixes named below. Every open item is a row in `tb/pending`, with its figure and
cause. The RTL is frozen at commit c669a12, its last change: a later RTL change needs a reason from a report, a review or a failing
test, recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, slow corner (1.08 V, 125 C), 5% OCV, 250 ps uncertainty, partition | 8.68 ns | +2.51 ns slack | `rsdec_route_3` |
| Setup, slow corner, chip top | 8.68 ns | -1.15 ns at `lock`, -0.66 ns at `vcxo_ctl`, -0.58 ns at `irq`; every internal path met | `top_route_3` |
| Hold, every mode and corner, 50 ps uncertainty | 0 ns | +0.065 ns partition, +0.039 ns top | `rsdec_route_3`, `top_route_3` |
| ADC window, line-in window | -2.0/+2.0 ns, 3.0/3.0 ns | met | `top_route_3` |
| Forwarded outputs within 1.5 ns of their clock into 10 pF | 1.5 ns | met (+0.109 ns setup, +0.039 ns hold) | `top_route_3` |
| Uplink latency, FIFO read to line-out pads | 11 cycles, constant | 9.50 cycles, constant at all 1,635 byte positions | `make latency-rtl`, `make latency-netlist` |
| Downlink latency, line FIFO to egress FIFO write | 14 cycles, constant | 12.00 cycles, constant at all 1,635 byte positions | `make latency-rtl`, `make latency-netlist` |
| Static IR drop, top / partition | 2.0% / 1.0% | 0.33% / 0.031% | `top_route_2`, `rsdec_route_2` |
| Supply current density | DC limits of the technology LEF | 83.9% top, 11.8% partition of the limit | `top_route_2`, `rsdec_route_2` |
| Throughput, coded / samples | 920.7 / 736.5 Mb/s | 921.6 / 737.28 Mb/s | bench workload run |
| Cells, both levels | about 32,000 | 24,296 at synthesis with 24 processing elements (14,677 partition, 9,619 top) | `rsdec_synth_1`, `top_synth_1`, `rsdec_place_2` |
| Coverage, lines / branches | 90% / 90% | 98.8% / 98.2% top, 100% / 99.1% partition | CI |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 partition; top open (tool fault) | CI |
| DRC, LVS | clean | partition clean; top LVS clean, DRC open on density | `rsdec_route_3`, `top_route_2` |

The cell count stays under the plan's estimate of 32,000 at every element count. With 24 processing elements the
solver folds and is largest, so 24 comes nearest; the top's logic came out at about half of its planned 18,000
cells. The count is reported as it is.

### Open items

- Core output setup (`lock`, `irq`, `vcxo_ctl`): each keeps 20% of the period outside the chip, the 16 mA pad takes
  about 4.4 ns into 10 pF, and the clock tree reaches the registers at about 2.5 ns. Three attempts (an earlier
  clock on the upper layers, the 30 mA pad, registers and drivers beside the pads) took `lock` from -1.34 to
  -1.15 ns (`runs/top_route_3.rst`). The limit, as planned, cannot be met with these pads and this tree.
- Die density: Activ, GatPoly and Metal1 to Metal5 over the partition's windows. The partition's GDS now carries
  metal fill; the top's last whole run predates it.
- The top's mutant check: the tool's simulator misreads a part-select that its Yosys front end writes, and its
  mutated bench does not build with the pad cells as macros. The chip bench's coverage and the partition's mutant
  run stand in.
- `top_route_3`'s whole sign-off ran on the layout before the last stitching and hold-margin fixes. Its DRC verdict
  and the top's record row were not seen. A layout from the committed flow passed crossings, hold in every mode and
  the electrical checks in a quick run (`lock` at -1.03 ns).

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

It runs outside CI and takes more than an hour.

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
