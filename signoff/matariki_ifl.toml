# Chip top sign-off

include = "signoff/matariki_ifl.limits.toml"
design = "design.json"

[files]
synth = "build/synth/matariki_ifl/netlist.v"
def = "build/matariki_ifl/final.def"
gds = "build/matariki_ifl/final.gds"

# SRAMs of the top and of the partition
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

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
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the layout flow swaps every flip-flop for its scan twin and stitches eight chains from the ADC pads to the line-out pads, which test mode puts on lo_data[7:0] where the RTL puts zeros"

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

[[timing.port]]
name = ["*"]
modes = ["capture"]
input_pct = [0, 20]
output_pct = [0, 20]
driver = "sg13g2_buf_8"
load_ff = 10000
