# Partition clock tree

source flow/common/settings.tcl
source flow/ifl_rsdec/settings.tcl

read_db $build_dir/7_detail_place.odb
read_kit_liberty_corners
read_sdc $sdc_file
set_kit_rc
set_dont_use $dont_use_cells

# Build the tree
# The kit's fanout limit of 8 holds on clock nets too, so no leaf buffer drives more than 8 sinks.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_skew $cts_max_skew -buf_list $cts_buffers -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Buffer each clock gate whose edge comes near the limit
# The gates come in one size only, and the tree builder may hang a large root buffer on a gate's output some way off.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach pin [get_pins -hierarchical */GCLK] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= $clock_gate_slew} continue
  set cell [get_cells -of_objects $pin]
  set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  set name [string map {. _} [get_full_name $cell]]
  set location [[sta::sta_to_db_inst $cell] getLocation]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
    -location [lmap coordinate $location { expr {$coordinate / double($dbu)} }] \
    -buffer_name gate_buffer_$name -net_name gate_clock_$name
  puts [format "clock tree: %s edge %.3f ns, buffered beside the gate" [get_full_name $pin] $slew]
}
estimate_parasitics -placement

# Clock the codeword buffer ahead of its registers
# Its own hold times exceed the short paths from the registers beside it, so its clock pin moves up the tree until it
# leads the registers' mean by the target at the slow corner, within the limit at both corners.
set ::clock_tree_built 1
source flow/common/clock_lead.tcl
lead_macro_clock $buffer_inst/A_CLK {slow fast} $sram_clock_lead_target $sram_clock_lead_least $sram_clock_lead_limit
eliminate_dead_logic

# Legalize the tree's buffers
detailed_placement
check_placement

# Report the tree
report_clock_skew -setup
report_clock_skew -hold

# Hold the codeword buffer's clock pin to at most its allowed lead on the registers' mean arrival
set ::clock_tree_built 1
foreach scene {slow fast} {
  set mean [mean_clock_arrival clk_core $scene]
  with_output_to_variable text {report_arrival -scene $scene -digits 6 [get_pins $buffer_inst/A_CLK]}
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock tree: no arrival of clk_core at $buffer_inst/A_CLK"
  }
  set lead [expr {$mean - ($early + $late) / 2.0}]
  puts [format "clock tree: %s corner, buffer clock at %.3f ns, registers' mean %.3f ns, lead %.3f ns" $scene [expr {($early + $late) / 2.0}] $mean $lead]
  if {$lead > $sram_clock_lead_limit} {
    error "clock tree: the buffer's clock leads the registers by [format %.3f $lead] ns, over $sram_clock_lead_limit ns"
  }
}

report_spare_cells 9_clock_tree
write_db $build_dir/9_clock_tree.odb
