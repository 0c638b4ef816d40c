# Scan flip-flop swap

source flow/common/settings.tcl
source flow/ifl_rsdec/settings.tcl
source flow/common/scan_swap.tcl

read_db $build_dir/2_macro_place.odb
read_kit_liberty

swap_scan_flops scan_en $scan_twins

write_db $build_dir/3_scan_swap.odb
