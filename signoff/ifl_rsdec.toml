# Decoder partition sign-off

# Limits, and the power of counted SRAM accesses, which make power-macro-update writes
include = ["signoff/ifl_rsdec.limits.toml", "signoff/ifl_rsdec.power.toml"]
design = "designs/ifl_rsdec.json"

# Layout folder: the released layout, or a metal-only ECO's variant under build/ifl_rsdec/eco/
[vars]
layout = "build/ifl_rsdec"

[files]
synth = "build/synth/ifl_rsdec/netlist.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Codeword buffer, and the top's SRAMs, which the chip's bench holds
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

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

# Modes, one SDC read with the mode's name
[[mode]]
name = "func"
sdc = ["constraints/ifl_rsdec.sdc"]
vars = { IFL_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ifl_rsdec.sdc"]
vars = { IFL_MODE = "shift" }

# Port budgets
# The partition's ports meet the top's registers just outside its edges, so a quarter of the period is left to the top.
[[timing.port]]
name = ["*"]
input_pct = [0, 25]
output_pct = [0, 25]
driver = "sg13g2_buf_4"
load_ff = 20

# Ports that the decoder does not read
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition takes test_mode with the other test controls of the chip, but its clock gates open on scan_en alone and it holds no test logic"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flip-flop for its scan twin and stitches the four chains, which the RTL declares with scan_out tied low"

# Delay gates of the ADC inputs, at their fast-corner delay, since the kit model has none
[sim]
models = ["tb/ifl_tb_delay_cell.v"]

# Hand-off views, committed under views/ and built by make handoff from the routed layout
[[rebuilt]]
committed = "views/ifl_rsdec/*.lef"
built = "build/handoff/ifl_rsdec/*.lef"

[[rebuilt]]
committed = "views/ifl_rsdec/*.lib"
built = "build/handoff/ifl_rsdec/*.lib"

[[rebuilt]]
committed = "views/ifl_rsdec/*.sdc"
built = "build/handoff/ifl_rsdec/*.sdc"

[[rebuilt]]
committed = "views/ifl_rsdec/*.csv"
built = "build/handoff/ifl_rsdec/*.csv"
