# Partition floorplan

source flow/common/settings.tcl
source flow/ifl_rsdec/settings.tcl

read_kit_lefs
read_kit_liberty
read_verilog $netlist
link_design $design
read_sdc $sdc_file
set_dont_use $dont_use_cells

# Make the die and rows
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source flow/common/tracks.tcl

# Keep signals on Metal2 to Metal5, under the top's TopMetal1 and TopMetal2
set_routing_layers -signal $signal_layers -clock $signal_layers

write_db $build_dir/1_floorplan.odb
