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

# Repair hold with every register on the one test clock
# The library's scan and data checks carry no condition on the enable, so this mode times the scan links and the
# functional paths between the clock domains alike, the inputs' paths from the tester too.
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Give the loads behind repeated tie nets tie cells of their own
retie_repeated_loads
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -min
save_stage 9_test_hold
