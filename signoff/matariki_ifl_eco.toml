# Sign-off of a metal-only ECO variant
# Run with -D layout=build/matariki_ifl/eco/NAME. The variant keeps every cell where the released layout has it, with
# its master, and changes only wires, vias and metal fill.

include = "signoff/matariki_ifl.toml"
name = "matariki_ifl-eco"

[frozen]
start = "build/matariki_ifl/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline"]
reason = "a metal-only ECO rewires spare cells and tie cells already placed, so that the base layers' masks stay as made"
