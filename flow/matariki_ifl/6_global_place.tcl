# Chip top global placement

source [file dirname [info script]]/settings.tcl
load_stage 5_scan_swap

set_dont_use [concat $dont_use_cells $pad_cells]

# Spread the cells, each unit inside its region, timed against ideal clocks
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 6_global_place
