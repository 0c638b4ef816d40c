# Reed-Solomon decoder partition: limits from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 27000

[limits]
ir_drop_pct = 1.0

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.6806
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.25]

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"
