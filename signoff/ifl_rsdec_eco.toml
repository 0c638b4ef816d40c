# Sign-off of a metal-only ECO variant
# Run with -D layout=build/ifl_rsdec/eco/NAME. The variant keeps every cell where the released layout has it, with
# its master, and changes only wires, vias and metal fill.

include = "signoff/ifl_rsdec.toml"
name = "ifl_rsdec-eco"

[frozen]
start = "build/ifl_rsdec/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline"]
reason = "a metal-only ECO rewires spare cells and tie cells already placed, so that the base layers' masks stay as made"
