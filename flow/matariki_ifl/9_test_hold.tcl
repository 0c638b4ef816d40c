# Chip top hold repair in the scan capture mode

source [file dirname [info script]]/settings.tcl
load_corners 8_cts $test_sdc
set_propagated_clock [all_clocks]
set_dont_use [concat $dont_use_cells $pad_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Leave the line-in inputs alone: their functional window leaves no room for the delay that a tester's zero hold
# would want against the test clock's insertion delay
foreach port [get_ports {li_data[*]}] {
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects [get_nets -of_objects $port]] -filter "direction == output"]]] {
    set_dont_touch [get_nets -of_objects $pin]
  }
}

# Hold the chain heads on the ADC pads 0.1 ns harder
# The functional mode no longer times their scan inputs, so only this repair holds them, on the placement's estimate,
# which read up to 60 ps above sign-off there.
set_input_delay -clock clk_scan -min -0.10 [get_ports {adc_data[*]}]

# Repair hold with every register on the one test clock
# The library's scan and data checks carry no condition on the enable, so this mode times the scan links and the
# functional paths between the clock domains alike, the inputs' paths from the tester too.
estimate_parasitics -placement
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] { dict set before [$inst getName] 1 }

# Repair the paths to the output ports apart
# The delay lines' gate carries the delay line's own delay in simulation, which would move a scan output on lo_data
# off its clock's edge, so the first repair sees no hold check at the outputs and the second, without that gate,
# gives them back their check as the capture mode's constraints set it.
set_output_delay -clock clk_scan -min -100.0 [all_outputs]
repair_hold $test_hold_margin
set_output_delay -clock clk_scan -min 0.0 [all_outputs]
repair_timing -hold -hold_margin $test_hold_margin
detailed_placement
check_placement

# Keep this mode's hold cells as they are
# The functional mode's repairs that follow see the scan inputs' paths as free, and the routed repair had sized
# their delay cells down to shorter ones, which left the scan paths from the ADC pads 0.21 ns short of hold.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  $inst setDoNotTouch 1
  incr kept
}
puts "test hold: $kept new cells kept from later repairs"

# Give the loads behind repeated tie nets tie cells of their own
retie_repeated_loads
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -min
save_stage 9_test_hold
