# Partition fill and final files

source flow/common/settings.tcl
source flow/ifl_rsdec/settings.tcl
source flow/common/timing_figures.tcl

read_db $build_dir/12_detail_route.odb
read_kit_liberty_corners
set ::clock_tree_built 1
read_sdc $sdc_file
set_kit_rc

# Fill the rows with plain fillers
# Decap cells break the kit's Metal1 spacing rule beside routed wires, so none are placed.
filler_placement $fill_cells
global_connect
check_placement

# Write the layout, its DEF and the netlist without fillers
report_spare_cells 13_final
write_db $build_dir/13_final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v
write_verilog -remove_cells $fill_cells -include_pwr_gnd $build_dir/final_pg.v

# Time the extracted layout at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/13_final.spef
read_spef $build_dir/13_final.spef
report_stage_timing "extracted" $build_dir/13_final.rpt
report_clock_skew -setup
report_clock_skew -hold
