# Partition detailed placement

source flow/common/settings.tcl
source flow/ifl_rsdec/settings.tcl

read_db $build_dir/6_global_place.odb
read_kit_liberty
read_sdc $sdc_file
set_kit_rc
set_dont_use $dont_use_cells

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose

report_spare_cells 7_detail_place
write_db $build_dir/7_detail_place.odb
