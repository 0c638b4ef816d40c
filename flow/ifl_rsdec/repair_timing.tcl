# Partition timing repair behind the clock tree

source flow/common/settings.tcl
source flow/ifl_rsdec/settings.tcl
source flow/common/timing_figures.tcl

read_db $build_dir/9_clock_tree.odb
read_kit_liberty_corners

# Read the constraints again, now against the built tree
# With the tree in place, the port budgets count from the registers' mean clock arrival at each corner.
set ::clock_tree_built 1
read_sdc $sdc_file
set_kit_rc
set_dont_use $dont_use_cells
estimate_parasitics -placement
report_stage_timing "behind the tree" $build_dir/10_before_repair.rpt

# Repair limits, then setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin

# Legalize the repairs
detailed_placement
check_placement
estimate_parasitics -placement
report_stage_timing "repaired" $build_dir/10_repair.rpt

report_spare_cells 10_repair
write_db $build_dir/10_repair.odb
