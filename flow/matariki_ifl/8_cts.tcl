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
detailed_placement

# Read the constraints again on the built tree, then repair setup and hold at both corners
read_sdc $::env(TOP_SDC)
set_false_path -to [forwarded_ports]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage 8_cts
