# Chip top sign-off

# Limits, and the power of counted SRAM accesses, which make power-macro-update writes
include = ["signoff/matariki_ifl.limits.toml", "signoff/matariki_ifl.power.toml"]
design = "design.json"

# Layout folder: the released layout, or a metal-only ECO's variant under build/matariki_ifl/eco/
[vars]
layout = "build/matariki_ifl"

[files]
synth = "build/synth/matariki_ifl/netlist.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# SRAMs of the top and of the partition
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Pad ring: the kit's pad cells, corners and I/O fillers, all in one library, and the bond pads
# The pad cells simulate by the project's models, whose outside pins take the direction of their use.
[[macro]]
name = "sg13g2_IOPadIn"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
lib = { slow = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["tb/ifl_tb_pad_models.v"]

[[macro]]
name = "sg13g2_IOPadOut16mA"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
lib = { slow = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["tb/ifl_tb_pad_models.v"]

[[macro]]
name = "sg13g2_IOPadVdd"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["tb/ifl_tb_pad_models.v"]

[[macro]]
name = "sg13g2_IOPadVss"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["tb/ifl_tb_pad_models.v"]

[[macro]]
name = "sg13g2_IOPadIOVdd"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["tb/ifl_tb_pad_models.v"]

[[macro]]
name = "sg13g2_IOPadIOVss"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["tb/ifl_tb_pad_models.v"]

[[macro]]
name = "sg13g2_Corner"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["tb/ifl_tb_pad_models.v"]

[[macro]]
name = "sg13g2_Filler400"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["tb/ifl_tb_pad_models.v"]

[[macro]]
name = "sg13g2_Filler1000"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["tb/ifl_tb_pad_models.v"]

[[macro]]
name = "sg13g2_Filler2000"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["tb/ifl_tb_pad_models.v"]

[[macro]]
name = "sg13g2_Filler4000"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["tb/ifl_tb_pad_models.v"]

[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib = "flow/matariki_ifl/views/bondpad_70x70.lib"
model = ["flow/matariki_ifl/views/bondpad_70x70.v"]

# Corners of the kit, with the pad cells that the chip's RTL and bench place
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Decoder partition, by the views of its own flow
[[macro]]
name = "ifl_rsdec"
lef = "build/ifl_rsdec/views/ifl_rsdec.lef"
gds = "build/ifl_rsdec/final.gds"
lib = { slow = "build/ifl_rsdec/views/ifl_rsdec_slow_1p08V_125C.lib", typical = "build/ifl_rsdec/views/ifl_rsdec_typ_1p20V_25C.lib", fast = "build/ifl_rsdec/views/ifl_rsdec_fast_1p32V_m55C.lib" }

# Output pads drive the board's 10 pF
# The pads' own Liberty limits (about 2 pF and 1.2 ns at the slow corner) lie below any board load, while their
# tables reach 10 to 30 pF, so the pins outside the chip are held to the tables' range.
[[timing.macro_pin]]
name = ["u_pad_lo_clk.u_pad/pad", "u_pad_lo_data_*.u_pad/pad", "u_pad_dac_clk.u_pad/pad", "u_pad_dac_data_*.u_pad/pad", "u_pad_dac_frame.u_pad/pad", "u_pad_spi_miso.u_pad/pad", "u_pad_irq.u_pad/pad", "u_pad_lock.u_pad/pad", "u_pad_vcxo_ctl.u_pad/pad"]
reason = "an output pad's outside pin drives the board's 10 pF, beyond the pad's own Liberty limits and within its tables"

# Core output registers on an early clock branch
# irq, lock and vcxo_ctl are timed from the clk_core pin with 80% of the period, of which their 16 mA pads take
# 4.5 ns into 10 pF at the slow corner. Their registers are therefore clocked from a branch of their own, 1.1 to
# 1.9 ns ahead of the tree's mean arrival, and drive nothing else but their scan links.
[[timing.offset]]
name = ["u_core.u_regs.irq$_DFF_PN0_", "u_core.lock$_DFF_PN0_", "u_core.u_vcxo_loop.vcxo_ctl$_DFFE_PN0P_"]
reason = "pin timing of the core outputs into 10 pF leaves their registers about 1.5 ns of clock insertion, where the tree's mean is 2.4 ns at the slow corner; the layout clocks them from a buffer chain of their own from the clock pad"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/matariki_ifl_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/matariki_ifl_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/matariki_ifl_capture.sdc"]

# Scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, each ahead of a group of falling-edge flip-flops that follows a rising-edge one; open while the clock is low, so the bit moves on once a cycle"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_core.u_rsdec/scan_in[0]" = 0, "u_core.u_rsdec/scan_in[1]" = 0, "u_core.u_rsdec/scan_in[2]" = 0, "u_core.u_rsdec/scan_in[3]" = 0 }
stage = "layout"
reason = "the layout flow swaps every flip-flop for its scan twin and stitches eight chains from the ADC pads to the line-out pads, which test mode puts on lo_data[7:0] where the RTL puts zeros; the chains pass through the partition's scan inputs, which the RTL ties low and the partition reads only while scan_en is high"

# Scan capture, on the shift mode's clock and port budgets
# The specification gives the scan clock for shifting only. Capture runs on the same pad and period, so it takes the
# same limits, and hold between the functional domains is timed there.
[[timing.clock]]
name = ["clk_scan"]
modes = ["capture"]
period_ns = 40.0

[[timing.clock]]
name = ["*"]
modes = ["capture"]
uncertainty_ns = [0.05, 0.25]

# The tester applies the line-in bus at 20% of the period and holds it static around the capture pulse
[[timing.port]]
name = ["li_data*"]
modes = ["capture"]
input_pct = [20, 20]

[[timing.port]]
name = ["*"]
modes = ["capture"]
input_pct = [0, 20]
output_pct = [0, 20]
driver = "sg13g2_buf_8"
load_ff = 10000

# Interrupt events against a domain reset in each nearby core cycle, timed at the lock and irq pins
[[extra_bench]]
top = "ifl_reset_event_tb"
files = ["tb/ifl_reset_event_tb.sv"]

# Downlink frames whose justification copies differ, sample counts checked at the DAC pins and in JUSTIFICATION
[[extra_bench]]
top = "ifl_justification_tb"
files = ["tb/ifl_justification_tb.sv"]

# A far end 1000 ppm off nominal and a VCXO steered through an RC filter on vcxo_ctl, the closed loop checked at the pins
[[extra_bench]]
top = "ifl_loop_tb"
files = ["tb/ifl_loop_tb.sv"]

# Delay gates of the ADC inputs, at their fast-corner delay, since the kit model has none
[sim]
models = ["tb/ifl_tb_delay_cell.v"]

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ingress_fifo.wr_pointer_gray", "u_core.u_ingress_fifo.rd_pointer_gray", "u_core.u_egress_fifo.wr_pointer_gray", "u_core.u_egress_fifo.rd_pointer_gray", "u_core.u_li_rx.write_gray"]
reason = "FIFO pointers in Gray code, one bit changing a step, each bit through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.adc_frame_error_toggle", "u_core.ingress_overflow_toggle", "u_core.egress_underflow_toggle", "u_core.u_spi.request_toggle", "u_core.u_framer.fifo_start"]
reason = "event toggles and a level handshake, each held until the other domain has seen it through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_li_rx.entry"]
reason = "line FIFO words, which the core reads only at entries that the synchronized write pointer has passed"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.request_data", "u_core.u_spi.request_address", "u_core.u_spi.request_read"]
reason = "SPI request, held in the SPI domain from before its toggle until the next transfer, and taken by the core once the toggle has passed its synchronizer"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi.read_holding"]
reason = "read data, which the core loads after the address byte and the SPI side shifts out only after the dummy byte, eight spi_sclk cycles (at least 400 ns) later"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the reset pin, asserted asynchronously and released through each domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core.u_regs.reset_bits"]
modes = ["func"]
reason = "a domain's reset bit from the RESET register, asserted asynchronously and released through that domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["u_core.u_clocks.u_adc_reset.stage2", "u_core.u_clocks.u_line_in_reset.stage2", "u_core.u_clocks.u_vcxo_reset.stage2", "u_core.u_clocks.u_uplink_reset.stage2", "u_core.u_clocks.u_downlink_reset.stage2"]
modes = ["func"]
reason = "a dual-clock FIFO is reset as one unit: either side's reset clears both sides' pointers and synchronizers, and neither side moves data until both releases have passed their synchronizers, so the other side's registers hold still across the release"

[[crossing]]
scheme = "other"
from = ["u_core.u_clocks.u_core_reset.stage2"]
modes = ["func"]
reason = "the SPI shift logic is cleared by the core reset and by spi_cs_n high and released without a synchronizer, because spi_sclk runs only within a transfer, whose first edge comes at least 25 ns after spi_cs_n falls; recovery and removal against spi_sclk are timed with spi_cs_n arriving 25 ns after the rising edge before that first edge"

# Hand-off views, committed under views/ and built by make handoff from the routed layout
[[rebuilt]]
committed = "views/matariki_ifl/*.lef"
built = "build/handoff/matariki_ifl/*.lef"

[[rebuilt]]
committed = "views/matariki_ifl/*.lib"
built = "build/handoff/matariki_ifl/*.lib"

[[rebuilt]]
committed = "views/matariki_ifl/*.csv"
built = "build/handoff/matariki_ifl/*.csv"
