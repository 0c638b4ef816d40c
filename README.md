# Matariki-IFL

Matariki-IFL is the outdoor-unit cable framer of a split-mount microwave radio. It takes 12-bit I/Q samples from
the radio's ADC, packs them into frames of eight Reed-Solomon RS(255,239) codewords, interleaves the bytes and sends
them to an external cable serializer on a 12-bit DDR bus. In the other direction it finds the frame, corrects every
codeword, recovers the samples for the DAC and steers the DAC's VCXO to the remote sample rate. Each direction
carries one byte per core cycle at 115.2 MHz. The chip is built in IHP SG13G2 with 84 pads, seven SRAMs and one
hardened partition, the decoder `ifl_rsdec`.

![Routed chip top](doc/layout.png)

The picture shows the routed top of run `top_route_12` (`make picture`): the pad ring, the sample FIFOs on the west
edge, the interleaver and deinterleaver banks on the east edge and the decoder partition in the middle.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, slow corner (1.08 V, 125 C), 5% OCV, 250 ps uncertainty | 8.68 ns, and +0.10 ns for this release at the top | +2.643 ns partition, +0.110 ns top | `rsdec_route_7`, `top_route_12` |
| Hold, every mode and corner, 50 ps uncertainty | 0 ns, and +0.05 ns for this release | +0.076 ns partition, +0.055 ns top | `rsdec_route_7`, `top_route_12` |
| Core-side power (all but the pad cells) on the chip bench's workload, typical corner, every SRAM access counted | 30.0 mW | 28.23 mW by sign-off (28.24 mW in release 1.5) | `top_route_12`, `make power-report` |
| Hold cells at the top | 470 | 412 (559 in release 1.5), and 56 in the partition | `top_route_12`, `make hold-cells` |
| Core outputs (`irq`, `lock`, `vcxo_ctl`) at 20% of the period into 10 pF | 6.69 ns after the clock pin | met | `top_route_12` |
| ADC window, line-in window | -2.0/+2.0 ns, 3.0/3.0 ns | met | `top_route_12` |
| Forwarded outputs within 1.5 ns of their clock into 10 pF | 1.5 ns | met | `top_route_12` |
| SPI inputs, from the rising `spi_sclk` edge: `spi_mosi`, `spi_cs_n` | 40 ns, 25 ns | met | `top_route_12` |
| Uplink latency, FIFO read to line-out pads | 11 cycles, constant | 9.50 cycles, constant at all 1,635 byte positions | `make latency-word-rtl`, `make latency-word-netlist` |
| Downlink latency, line FIFO to egress FIFO write | 14 cycles, constant | 12.00 cycles, constant at all 1,635 byte positions | `make latency-word-rtl`, `make latency-word-netlist` |
| Static IR drop, top / partition | 2.0% / 1.0% | 0.27% / 0.031% | `top_route_12`, `rsdec_route_7` |
| Supply current density | DC limits of the technology LEF | 67.3% top, 11.3% partition of the limit | `top_route_12`, `rsdec_route_7` |
| Clock-path slew, every tree pin, every corner and mode | 150 ps (`set_max_transition -clock_path`), in each pin's own library's measure | 0.141 ns at the top's cell pins and 0.111 ns in the partition, at the slow corner; **missed** at the slow corner by the five clock pads' receivers, 0.1818 to 0.1886 ns in the pad library's 10% to 90% measure (Known issues) | `rsdec_route_7`, `top_route_12`, `make phys-clock-slew-matariki_ifl` |
| Core clock spread, rising-edge registers | 0.35 ns | 0.298 ns at the slow corner, both halves | `top_route_12`, `make clock-spread` |
| Core clock halves, means of the north and south rising-edge registers | 50 ps apart | 37 ps at the slow corner | `top_route_12`, `make clock-spread` |
| SRAM clock lead on their registers' mean, both corners | 0.3 ns at most | 0.19 to 0.23 ns at the slow corner, 0.07 to 0.10 ns at the fast | `top_route_12`, `make phys-sram-lead` |
| Throughput, coded / samples | 920.7 / 736.5 Mb/s | 921.6 / 737.28 Mb/s | bench workload run |
| VCXO loop, nominal board at the reset gains: damping ratio of the dominant poles, tracking and acquisition gear | 0.5 to 1.0 (fill error overshoot at most 20%) | 0.66 and 0.65 (overshoot 7.5%) | `loop_model_1`, `make loop-closed` |
| VCXO loop, LOOP_GAIN settings for pulls of +-10, +-25, +-50 and +-100 ppm | damping ratio 0.5 to 1.0 | 0.65 to 0.96 in both gears (integration notes, VCXO loop) | `loop_model_1`, `make loop-closed` |
| VCXO loop, remote rate step of 60% of the pull, each sign, from reset and from a settled loop, every setting | no EGRESS_XRUN; fill averaged over each frame within 128 +- 1 after 2.0 s | no EGRESS_XRUN (peak fill error 14 to 59 samples); within 128 +- 1 and tracking after 1.04 to 1.45 s | `loop_model_1`, `make loop-closed` |
| VCXO loop, settled on the nominal board: DAC clock averaged over each frame | within +-0.1 ppm of the remote rate | within +-0.058 ppm in the model, +-0.031 ppm in the unit bench | `loop_model_1`, `make loop-closed` |
| VCXO loop closed through the pins (far end 1000 ppm fast, VCXO pulled +-8%) | `dac_clk` converges, fill settles, no XRUN, every DAC sample correct | within 300 ppm per frame after 0.54 ms, 15.7 ppm mean; EGRESS_FILL 128.33; no interrupt; 53,081 samples; on RTL and final netlist | `make loop-chip`, `make loop-chip-netlist` |
| Die area | 5,179,200 um2 at most | 5,179,200 um2 (1560 x 3320 um) | `top_route_12` |
| Cells, both levels | about 32,000 | 23,959 at synthesis with 25 processing elements (13,828 partition, 10,131 top), and 1,445 spare cells in the layouts | `rsdec_route_7`, `top_route_12` |
| Coverage, lines / branches | 90% / 90% | 98.9% / 98.4% top, 99.4% / 98.1% partition | `top_route_12`, `rsdec_route_7` |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 partition; 27 of 30, 16 of 20 top | `rsdec_route_7`, `top_route_12`, `runs/mutants_4.rst` |
| DRC (with density), LVS | clean | clean at both levels | `rsdec_route_7`, `top_route_12` |

## Release 1.6

This is release 1.6, commit 466344f. It is release 1.5 with the top laid out again by a mended repair
stage on the routed layout: every clock tree pin of the cells and SRAMs within 0.150 ns, every SRAM clock lead
within its bound at both corners, and 412 hold cells at the top, under the bar of 470 (`runs/top_route_12.rst`). The RTL, the constraints,
the partition's layout (`rsdec_route_7`), the ports, the registers and the latencies are those of release 1.5.

The top is not signed off: at the slow corner the receivers of the five clock pads are over the clock-path slew
limit, which no layout meets with the kit's pads (Known issues, below), and `make signoff` ends with the own check
`phys-clock-slew-matariki_ifl` failed on them. Every other target in the table above is met.

`make signoff` ran on a clean checkout of commit 466344f with an empty build folder and HOME, and rebuilt both
levels' routed DEFs byte for byte equal to the working tree's. The top's whole sign-off also ran in the working tree
on the same layout, with the limits lock and `--record`, whose figures are in `runs/signoff.csv`. The clock-slew
check of that commit read the pads' receivers in the standard cells' measure; the check of the current commit reads
every pin as the timer does, in every mode. `make signoff` ran again on a clean checkout of commit 0ba515f, with an
empty build folder and HOME, and rebuilt both layouts byte for byte (the top's `final.def` md5 6a3c688b):

| Level | Sign-off | Own checks | Where |
|---|---|---|---|
| `ifl_rsdec` | SIGNOFF PASS, 29 passed, record included, lock not applicable | 8 of 8 | clean checkout of 466344f, `rsdec_route_7` |
| `matariki_ifl` | SIGNOFF PASS, 31 passed, record included, lock not applicable | 23 of 23 by that commit's checks; the supply drop split passed | clean checkout of 466344f, `top_route_12` |
| `matariki_ifl` | SIGNOFF PASS, 31 passed, lock included | 23 of 23 by that commit's checks; the supply drop split passed | working tree at 466344f, `top_route_12` |
| `ifl_rsdec` | SIGNOFF PASS, 29 passed, lock not applicable | 8 of 8 | clean checkout of 0ba515f, `rsdec_route_7` |
| `matariki_ifl` | SIGNOFF PASS, 31 passed, lock not applicable | 22 passed, 0 pending, 1 failed (`phys-clock-slew-matariki_ifl`), so `make signoff` fails (`signoff: 1 of 3 steps failed`); the supply drop split passed (0.284% on VDD, 0.306% on VSS, against 3.0%) | clean checkout of 0ba515f, `top_route_12` |

`tb/pending` lists the one open item that `make signoff` counts as pending, the locked latency bench. The clock pads'
receivers are listed under Known issues, below, and the release note lists the rest of what is open. Commits after
466344f add the run record, the figures that the record check reads (`runs/signoff.csv`), the mended clock-slew check
and documents.

`doc/release.rst` lists each change since release 1.5 with the report or run behind it, and what is open. Releases
1.0 (commit b9515fb), 1.1 (commit 4e52951), 1.2 (commit 1600276), 1.3 (commit 2583ed3), 1.4 (commit 24eab71) and 1.5
(commit 30f869f) still build from their commits.

The RTL was frozen at commit c669a12. Release 1.5 changed the decoder's status test after the freeze; the
implementation plan's RTL freeze section gives the reason with the earlier changes.

### Known issues

These break the project's own limits on the release 1.6 layout. Each is named as the sign-off report names its item,
and none is in `tb/pending`. The sign-off command here passes these items and names no pin in them (`0 pins over`,
with no worst pin); the own check `phys-clock-slew-matariki_ifl`, which reads every clock-tree pin as the timer does,
fails on the same pins, so `make signoff` fails and the top is not signed off. The figures are the own check's, from
`make signoff` on a clean checkout of commit 0ba515f, layout of `top_route_12`.

| Item | Figure, slow corner (1.08 V, 125 C), pad library's measure |
|---|---|
| `matariki_ifl:electrical:slew/func/slow_1p08V_125C` | 5 pins over 0.150 ns, the SDC's limit on clock paths: the core-side pins (`p2c`) of the pads of `li_clk` 0.1886 ns, `adc_clk` 0.1880 ns, `vcxo_clk` 0.1880 ns, `clk_core` 0.1870 ns and `spi_sclk` 0.1818 ns, each a falling edge |
| `matariki_ifl:electrical:slew/shift/slow_1p08V_125C` | 1 pin over 0.150 ns: `u_pad_clk_core.u_pad/p2c` 0.1870 ns |
| `matariki_ifl:electrical:slew/capture/slow_1p08V_125C` | 1 pin over 0.150 ns: `u_pad_clk_core.u_pad/p2c` 0.1870 ns |

The timer compares the limit with each pin's slew in its own library's measure, and the pad library measures from
10% to 90% of the swing; in the standard cells' 20% to 80% these edges are 0.136 to 0.141 ns. No load or placement
brings them under 0.150 ns. The kit's I/O library for the slow corner gives the input pad's core-side falling edge as
0.208 ns at its smallest tabulated load, 0.024 pF, and the timer extends that table to 0.168 ns with no load at
all. Each receiver here drives one buffer beside its pad. Every input and bidirectional pad of the kit tabulates
the same edge, within 1 ps. At the typical corner these pins read at most 0.120 ns, and at the fast corner 0.077 ns.

### Power

Sign-off counts each SRAM at no less than its counted reads and writes. `make power-report` counts each SRAM's
accesses on the workload and prices them at its Liberty energies, and `make power-macro-update` writes, for each
macro, the largest amount by which that count exceeds sign-off's own figure into the level's sign-off configuration
(`signoff/*.power.toml`), which sign-off adds to every instance of the macro. `make power-report` fails where a
committed value and a fresh count differ by more than 0.05 mW; on the release 1.6 layouts every committed value
equals the fresh count. On the typical corner and the chip bench's workload:

| Figure, mW | Release 1.5 | Release 1.6 |
|---|---|---|
| Whole chip, sign-off | 84.61 | 84.60 |
| Core side, every SRAM access counted | 28.24 | 28.23 |
| Partition, its own run | 6.95 | 6.95 |

### Notes on the sign-off

- The decoder's status test is checked against the reference model in the partition's unit bench (`make
  rsdec-unit`), and at the chip's pins by the chip bench, which inverts a locked frame of 544 and one of 543 samples.
  A miscorrection, which the specification allows for 9 or more wrong bytes, occurs in none of the test words, so
  it is checked only as the model answers it.
- The MISO register's release from `spi_cs_n` is timed against the falling edge after the first rising one,
  because `spi_sclk` is low while `spi_cs_n` is high; the chip bench asserts that in every transfer.
- The repair stage on the routed layout delays early clock leaves to hold the core clock's spread within 0.35 ns,
  and aims at 0.25 ns, because sign-off's extraction puts the deinterleaver's gated read and pack registers 0.1 ns
  later than the repair's reading. After its changes are routed it sizes up each clock tree driver whose edge, at
  its output or at the cells that it drives, passes 0.140 ns, and delays each SRAM clock pin led by more than
  0.28 ns, keeping 0.02 ns of the plan's bound in hand for sign-off's reading. Its hold repair mends only the ends
  under 0.07 ns.
- The three core output registers are clocked from a buffer chain of their own, about 1.5 ns ahead of the tree's
  mean arrival, because the pad alone takes 4.5 ns into 10 pF, and the line-out divider's three rising-edge
  registers lead the tree by about 0.5 ns so that `clk_lo` starts early. Sign-off lists the first as registers
  clocked apart for pin timing.
- The pad cells simulate by the project's models (`tb/ifl_tb_pad_models.v`), whose outside pins take the direction
  of their use, because the simulator refuses a top input port on the kit model's inout pin.
- The top's DRC does not count the markers of the kit's recommended pad rules (Pad.fR) inside the black boxes
  where a bond pad meets its I/O cell. It takes the partition as a black box only when the partition's own run has
  passed before the top's starts; a top run that starts first checks the kit SRAM inside the partition and fails on
  its off-grid pin shapes.
- The locked latency bench of release 1.1 assumes one SRAM read a byte and fails on the word-wide banks, and
  `tb/pending` lists it. The bench for word-wide banks (`tb/latency/ifl_latency_word_tb.sv`) measures the same
  figures and runs in CI and sign-off.
- The cell count stays under the requirements' estimate of about 32,000. It is reported as measured.
- Mutant survivors, with the test, proof or argument for each, are listed in `runs/mutants_4.rst`; the release 1.6
  runs leave the same survivors (`runs/top_route_12.rst`, `runs/rsdec_route_7.rst`).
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
checks on the partition; the VCXO loop's unit bench, the DAC unit bench, the closed-loop unit bench's short form and
the chip loop bench; the decoder partition's unit bench on the model's cases; and the refused inputs of the
project's own checks. It ends with a line `N passed, N failed`.

The whole sign-off of both levels, from a clean checkout to GDS, followed by the project's own checks:

    make signoff

It runs outside CI and takes about 150 minutes at the default of 4 threads.

The closed-loop unit bench on every case of the loop model (about 13 minutes), and the loop model alone:

    make loop-closed
    python3 model/loop_cases.py release-1.4

The hand-off views of both levels, from the routed layouts, into `build/handoff/`:

    make handoff

## What you need

- The sign-off command `signoff` (1.6d). Only its SIGNOFF PASS signs a level off.
- The synthesis, place-and-route, simulation and equivalence tools listed with their versions and steps in
  `tools/README.rst`.
- OpenROAD, KLayout with its Python module, Verilator 5, SymbiYosys with Yices, Python 3.11 with pytest and numpy, and
  GNU make.
- The IHP SG13G2 kit in `$PDK_ROOT` and the OpenROAD flow scripts' platform in `$FLOW_HOME`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them in order |
| `tb/` | chip testbench, unit benches, latency, scan and reset benches; `tb/pending` lists the open items that `make signoff` counts as pending, with each one's figure and cause; the README's Known issues list the misses that it counts as failed |
| `model/` | Python reference model and its tests; it generates `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts, one per stage, for each level |
| `tools/` | the tool layer: commands, synthesis script, versions |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | interface specification, implementation plan, design review, integration notes, bus plan, release note |
| `views/` | hand-off text views (abstracts, timing models, partition constraints, pad list, spare cells), written by `make handoff` |
| `runs/` | run table `runs/runs.csv` and a record of each run that decided something |
