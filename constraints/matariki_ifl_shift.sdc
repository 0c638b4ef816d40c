# Chip top constraints, scan shift mode

# Scan clock on the core clock pad
# In test mode every clock mux selects the core clock pad and the divider is bypassed, so one clock reaches every register.
create_clock -name clk_scan -period 40.0 [get_ports clk_core]

# Test mode on, chains shifting
# The scan enable selects every flip-flop's scan input, and the reset synchronizers pass the rst_n pad straight through.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# The reset pin is held inactive while the chains shift, so that no register clears.
set_case_analysis 1 [get_ports rst_n]

# Margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Clock-path slew
# Every pin of the clock trees is held to 150 ps, in its own library's measure of the edge. The trees are built to it
# at the slow corner, where slews are longest. There the clock pads' receivers miss it, which no load can mend: the
# pad library's falling edge at their core-side pin is 0.168 ns with no load at all (a known issue).
set_max_transition -clock_path 0.150 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Every port at 20% of the scan period
# The unused functional clock pads drive nothing past their muxes in this mode and get no delay.
set scan_budget [expr {0.2 * 40.0}]
set idle_clocks [get_ports {clk_core li_clk adc_clk vcxo_clk spi_sclk}]
set scan_inputs [delete_from_list [all_inputs] $idle_clocks]
set_input_delay -clock clk_scan -max $scan_budget $scan_inputs
set_input_delay -clock clk_scan -min 0.0 $scan_inputs
set_output_delay -clock clk_scan -max $scan_budget [all_outputs]
set_output_delay -clock clk_scan -min 0.0 [all_outputs]

# Line-in capture registers
# Every flip-flop takes its scan input while the chains shift, so the functional path from li_data to these registers'
# D pins carries nothing that is captured, and neither its setup nor its hold against the scan clock applies.
set_false_path -from [get_ports {li_data[*]}] -to [get_pins {u_core.u_li_rx.rise_half*/D u_core.u_li_rx.fall_half*/D}]
