# Chip top constraints, functional mode

# Core clock
create_clock -name clk_core -period 8.6806 [get_ports clk_core]

# Line-out clock, divided by three, and its forwarded copy
set divider_out [get_pins {u_core.u_lo_tx.u_divider_or.u_or/X}]
# The divided clock is defined on the gate that joins the divider's two registers, not on a register, so the tree
# builder sees an ordinary combinational source. Edges 1, 4 and 7 of clk_core give its 50% duty cycle.
create_generated_clock -name clk_lo -source [get_ports clk_core] -edges {1 4 7} $divider_out
create_generated_clock -name lo_clk -source $divider_out -master_clock clk_lo -divide_by 1 [get_ports lo_clk]

# Line-in clock
create_clock -name li_clk -period 26.042 [get_ports li_clk]

# ADC, VCXO and the forwarded DAC clock
create_clock -name adc_clk -period 32.552 [get_ports adc_clk]
create_clock -name vcxo_clk -period 32.552 [get_ports vcxo_clk]
create_generated_clock -name dac_clk -source [get_ports vcxo_clk] -divide_by 1 [get_ports dac_clk]

# SPI clock
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]

# Test mode off, chains not shifting
# Every test clock mux selects its functional clock, the divider is used and the reset synchronizers are in the path.
# The scan enable is low in use, so the chains' links between domains are timed in the scan modes only.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# ADC bus, double data rate
# Data may move from 2.0 ns before to 2.0 ns after each adc_clk edge at the pins.
set adc_inputs [get_ports {adc_data[*] adc_frame}]
set_input_delay -clock adc_clk -max 2.0 $adc_inputs
set_input_delay -clock adc_clk -min -2.0 $adc_inputs
set_input_delay -clock adc_clk -clock_fall -add_delay -max 2.0 $adc_inputs
set_input_delay -clock adc_clk -clock_fall -add_delay -min -2.0 $adc_inputs

# Chain heads' scan inputs on the ADC pads
# The kit's hold check on a scan flip-flop's scan input carries no condition on its scan enable, so this mode timed the
# chain heads' hold against the ADC budget above, and repair put about 25 cells there. The scan enable is held low in
# this mode, and make scan-enable-check shows on the final netlist that every scan enable pin is driven from the scan_en
# pad through buffers alone. The synthesized netlist has no scan inputs yet.
set scan_data_pins [get_pins -quiet -hierarchical */SCD]
if {[llength $scan_data_pins]} {
  set_false_path -hold -from $adc_inputs -to $scan_data_pins
}

# Line-in bus, double data rate, centered on the li_clk edges
# Each half word is valid from 3.0 ns before to 3.0 ns after its edge, so it settles 10.02 ns after the edge before.
set li_inputs [get_ports {li_data[*]}]
set_input_delay -clock li_clk -max 10.02 $li_inputs
set_input_delay -clock li_clk -min 3.0 $li_inputs
set_input_delay -clock li_clk -clock_fall -add_delay -max 10.02 $li_inputs
set_input_delay -clock li_clk -clock_fall -add_delay -min 3.0 $li_inputs

# Forwarded outputs, double data rate
# Each output must change within 1.5 ns of the forwarded clock's edge that it leaves with. The edge itself is the
# data here (the output multiplexers switch on their select), so setup is checked on the same edge and hold too.
proc forwarded_outputs {clock ports} {
  set_output_delay -clock $clock -max -1.5 $ports
  set_output_delay -clock $clock -min 1.5 $ports
  set_output_delay -clock $clock -clock_fall -add_delay -max -1.5 $ports
  set_output_delay -clock $clock -clock_fall -add_delay -min 1.5 $ports
}
set lo_outputs [get_ports {lo_data[*]}]
set dac_outputs [get_ports {dac_data[*] dac_frame}]
forwarded_outputs lo_clk $lo_outputs
forwarded_outputs dac_clk $dac_outputs

# Each output multiplexer switches on its clock, so the edge itself is the data. Compare that select path with the
# same edge of the forwarded clock. The registers behind the multiplexer keep their ordinary half-cycle check, since
# the select hides each one's change until the other half. The chip bench's assertions lo_data_on_lo_clk_edge and
# dac_data_on_dac_clk_edge hold that every output changes only in the time step of an edge of its forwarded clock,
# which makes the same edge the true capture edge.
set lo_selects [get_pins {u_core.u_lo_tx.g_data_out*u_mux/S}]
# The divided clock is used as data from the divider's gate, where it is defined, so that pin starts those paths.
set_multicycle_path 0 -setup -rise_from $divider_out -through $lo_selects -rise_to [get_clocks lo_clk]
set_multicycle_path 0 -setup -fall_from $divider_out -through $lo_selects -fall_to [get_clocks lo_clk]
set_multicycle_path -1 -hold -rise_from $divider_out -through $lo_selects -rise_to [get_clocks lo_clk]
set_multicycle_path -1 -hold -fall_from $divider_out -through $lo_selects -fall_to [get_clocks lo_clk]
set dac_selects [get_pins {u_core.u_dac_tx.g_data*u_mux/S u_core.u_dac_tx.u_frame_out.u_mux/S}]
# The VCXO clock is used as data from its own port, since no divider stands between, so the port starts those paths.
set_multicycle_path 0 -setup -rise_from [get_ports vcxo_clk] -through $dac_selects -rise_to [get_clocks dac_clk]
set_multicycle_path 0 -setup -fall_from [get_ports vcxo_clk] -through $dac_selects -fall_to [get_clocks dac_clk]
set_multicycle_path -1 -hold -rise_from [get_ports vcxo_clk] -through $dac_selects -rise_to [get_clocks dac_clk]
set_multicycle_path -1 -hold -fall_from [get_ports vcxo_clk] -through $dac_selects -fall_to [get_clocks dac_clk]

# Forwarded clock ports at 20% of their source clock's period
# The clock pins leave through the same multiplexer and pad as their data, so this bounds their own delay.
set_output_delay -clock clk_lo -max [expr {0.2 * 26.042}] [get_ports lo_clk]
set_output_delay -clock clk_lo -min 0.0 [get_ports lo_clk]
set_output_delay -clock vcxo_clk -max [expr {0.2 * 32.552}] [get_ports dac_clk]
set_output_delay -clock vcxo_clk -min 0.0 [get_ports dac_clk]

# Core ports at 20% of the core period
set core_budget [expr {0.2 * 8.6806}]
set core_inputs [get_ports {rst_n scan_en}]
set core_outputs [get_ports {irq lock vcxo_ctl}]
set_input_delay -clock clk_core -max $core_budget $core_inputs
set_input_delay -clock clk_core -min 0.0 $core_inputs
set_output_delay -clock clk_core -max $core_budget $core_outputs
set_output_delay -clock clk_core -min 0.0 $core_outputs

# SPI inputs, from the rising spi_sclk edge
# MOSI changes up to 10 ns after a falling edge, which can come 30 ns after the rising one (20 ns low time), and
# spi_cs_n falls at least 25 ns before the first rising edge of a 50 ns period, as the SPI timing table states.
set_input_delay -clock spi_sclk -max 40.0 [get_ports spi_mosi]
set_input_delay -clock spi_sclk -max 25.0 [get_ports spi_cs_n]
set_input_delay -clock spi_sclk -min 0.0 [get_ports {spi_cs_n spi_mosi}]

# Time the release of the MISO register, which runs on the falling edge, against the falling edge after the first
# rising one. In mode 0 spi_sclk is low while spi_cs_n is high, so the falling edge that the timer pairs with
# spi_cs_n never comes, and the first one comes at least 45 ns after spi_cs_n falls. The chip bench's assertion
# spi_sclk_low_at_cs_fall holds that spi_sclk is low whenever spi_cs_n falls.
set_multicycle_path 2 -setup -from [get_ports spi_cs_n] -fall_to [get_clocks spi_sclk]
set_multicycle_path 1 -hold -from [get_ports spi_cs_n] -fall_to [get_clocks spi_sclk]

# SPI output at 20% of the SPI period
# MISO leaves on the falling edge and the host samples it on the next rising one.
set spi_budget [expr {0.2 * 50.0}]
set_output_delay -clock spi_sclk -max $spi_budget [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# Crossings between asynchronous clocks
# Every crossing goes through a two-flop synchronizer, Gray-coded pointers or a toggle handshake, so no hold relation
# exists between the two clocks. The bound of one core period keeps each crossing's wire and logic short enough that
# the synchronizer sees a settled value within one of its own cycles.
proc bound_crossing {from to} {
  set_max_delay 8.68 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# Ingress FIFO pointers and its reset handshake, ADC frame error toggle, and the ADC reset from the RESET register
bound_crossing adc_clk clk_core
bound_crossing clk_core adc_clk

# Line FIFO pointers, its data registers read by the core side, and the line-in reset
bound_crossing li_clk clk_core
bound_crossing clk_core li_clk

# Egress FIFO pointers and its reset handshake, and the VCXO reset
bound_crossing vcxo_clk clk_core
bound_crossing clk_core vcxo_clk

# SPI request toggle, write holding register and read data
bound_crossing spi_sclk clk_core
bound_crossing clk_core spi_sclk
