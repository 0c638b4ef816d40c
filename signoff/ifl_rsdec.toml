# Decoder partition sign-off

include = "signoff/ifl_rsdec.limits.toml"
design = "designs/ifl_rsdec.json"

[files]
synth = "build/synth/ifl_rsdec/netlist.v"
def = "build/ifl_rsdec/final.def"
gds = "build/ifl_rsdec/final.gds"

# Codeword buffer
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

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

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flip-flop for its scan twin and stitches the four chains, which the RTL declares with scan_out tied low"
