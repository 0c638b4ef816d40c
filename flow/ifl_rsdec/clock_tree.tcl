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

# Legalize the tree's buffers
detailed_placement
check_placement

# Report the tree
report_clock_skew -setup
report_clock_skew -hold
report_arrival -scene slow [get_pins $buffer_inst/A_CLK]

write_db $build_dir/9_clock_tree.odb
