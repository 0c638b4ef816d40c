# Matariki-IFL chip top: limits from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[limits]
ir_drop_pct = 2.0

[timing]
max_delay_ns = 8.68

# Functional clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.6806
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_lo", "lo_clk"]
modes = ["func"]
period_ns = 26.042

[[timing.clock]]
name = ["li_clk"]
modes = ["func"]
period_ns = 26.042

[[timing.clock]]
name = ["adc_clk", "vcxo_clk", "dac_clk"]
modes = ["func"]
period_ns = 32.552

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func"]
period_ns = 50.0

[[timing.clock]]
name = ["*"]
modes = ["func"]
uncertainty_ns = [0.05, 0.25]

# Scan shift
[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = ["*"]
modes = ["shift"]
uncertainty_ns = [0.05, 0.25]

# ADC bus, DDR, data may move 2.0 ns either side of each edge
[[timing.port]]
name = ["adc_data*", "adc_frame"]
modes = ["func"]
input_ns = [-2.0, 2.0]
both_edges = true
against = "pin"

# Line-in, DDR, centre-aligned with 3.0 ns setup and hold at the pads
[[timing.port]]
name = ["li_data*"]
modes = ["func"]
input_ns = [3.0, 10.02]
both_edges = true
against = "pin"

# Outputs on forwarded clocks, within 1.5 ns of the clock at the pins
[[timing.port]]
name = ["lo_data*", "dac_data*", "dac_frame"]
modes = ["func"]
output_ns = [1.5, -1.5]
both_edges = true
against = "pin"

# Every other port
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]
against = "pin"
driver = "sg13g2_buf_8"
load_ff = 10000

# SPI inputs, from the rising spi_sclk edge: MOSI changes up to 10 ns after a falling edge, which comes up to 30 ns
# after a rising one (20 ns minimum low time), and spi_cs_n falls at least 25 ns before the first rising edge
[[timing.port]]
name = ["spi_mosi"]
modes = ["func"]
input_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = ["spi_cs_n"]
modes = ["func"]
input_ns = [0.0, 25.0]
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]
against = "pin"
driver = "sg13g2_buf_8"
load_ff = 10000

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Throughput in each direction, from the workload run
[[goal]]
figure = "bench_coded_mbps"
min = 920.7

[[goal]]
figure = "bench_sample_mbps"
min = 736.5

# Die outline: height set by the 33 west pads, width by the 11 north pads, which is wider than 52% starting
# utilization asks for (1560 x 3320 um)
[[goal]]
figure = "die_area_um2"
max = 5179200
