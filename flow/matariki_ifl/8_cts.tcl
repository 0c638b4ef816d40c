# Chip top clock tree and repair at both corners

source [file dirname [info script]]/settings.tcl
load_corners 7_detail_place $::env(TOP_SDC)
set_false_path -to [forwarded_ports]
set_dont_use [concat $dont_use_cells $pad_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Build every clock's tree
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf sg13g2_buf_16 \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_skew_limit
set_propagated_clock [all_clocks]

# Size up the forwarded outputs' multiplexers
# Each drives its pad over a long wire, and its delay counts against the forwarded clock's own multiplexers, which
# stay small. The timer counts these cells as clock network, so repair_timing leaves them alone.
foreach cell [get_cells {u_core.u_lo_tx.g_data_out*.u_ddr.u_mux u_core.g_scan_out*.u_test_mux.u_mux
    u_core.g_line_out*.u_test_mux.u_mux u_core.u_dac_tx.g_data*.u_mux u_core.u_dac_tx.u_frame_out.u_mux}] {
  replace_cell $cell sg13g2_mux2_2
}

# Drive the output pads from a buffer beside each
# The pad's rise into 10 pF slows with its input slew while its fall hardly does. A sharp edge at the pad keeps the
# rise and fall halves of each forwarded word inside the window around its clock's edge, and shortens the core outputs.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
foreach port [get_ports $pad_drive_ports] {
  set port [get_full_name $port]
  set name [string map {[ _ ] {}} $port]
  set pad [$block findInst u_pad_$name.u_pad]
  set pin [[$pad findITerm c2p] getBBox]
  set x [expr {min(max([$pin xCenter], [$core xMin] + 5 * $dbu), [$core xMax] - 5 * $dbu) / double($dbu)}]
  set y [expr {min(max([$pin yCenter], [$core yMin] + 5 * $dbu), [$core yMax] - 5 * $dbu) / double($dbu)}]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins u_pad_$name.u_pad/c2p] -location [list $x $y] \
    -buffer_name pad_drive_$name -net_name pad_drive_$name
}
detailed_placement

# Read the constraints again on the built tree, then repair setup and hold at both corners
read_sdc $::env(TOP_SDC)
set_false_path -to [forwarded_ports]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# Rebuild the domain resets' buffer trees
# Setup repair leaves these nets as chains of buffers, each feeding a few registers and the next one, which miss
# recovery by the far end of the core. Take those buffers out and buffer the loads again as a fanout tree.
proc reset_buffers {pin} {
  set found {}
  foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
      lappend found $cell
      set found [concat $found [reset_buffers [get_full_name [get_pins -of_objects $cell -filter "direction == output"]]]]
    }
  }
  return $found
}
foreach driver [get_pins {u_core.u_clocks.u_*_reset.u_bypass/X}] {
  set buffers [reset_buffers [get_full_name $driver]]
  puts "reset tree: [get_full_name $driver] had [llength $buffers] buffers"
  if {[llength $buffers]} { remove_buffers $buffers }
}
estimate_parasitics -placement
repair_design
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage 8_cts
