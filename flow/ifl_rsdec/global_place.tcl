# Partition global placement

source flow/common/settings.tcl
source flow/ifl_rsdec/settings.tcl
source flow/common/scan_stitch.tcl

read_db $build_dir/5_spare_cells.odb
read_kit_liberty
read_sdc $sdc_file
set_kit_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers

# Spread the cells with timing weights
global_placement -timing_driven -density $place_density

# Stitch the four scan chains by the places just found
stitch_scan_chains 4 $scan_band

# Give every constant load a tie cell of its own beside it
# A tie net is no route. Left shared, the repair below buffers it across the block.
repair_tie_fanout -separation $tie_separation sg13g2_tiehi/L_HI
repair_tie_fanout -separation $tie_separation sg13g2_tielo/L_LO

# Put a buffer on every data port, so that the top's wires meet no inner logic
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Buffer long and wide nets
estimate_parasitics -placement
repair_design

# Take out cells whose outputs drive nothing
# The placer's timing repair can leave a chain of buffers behind a tie cell whose load went to a scan chain.
eliminate_dead_logic

report_spare_cells 6_global_place
write_db $build_dir/6_global_place.odb

# Write the netlist and DEF that the equivalence check and the early sign-off read
write_verilog $build_dir/6_global_place.v
write_def $build_dir/6_global_place.def
