# Chip top global placement

source [file dirname [info script]]/settings.tcl
source $flow_dir/scan_stitch.tcl
load_stage 5_spare_cells

set_dont_use [concat $dont_use_cells $pad_cells]

# Keep the scan chains' tail buffers and the ADC inputs' delay lines, which the placer's buffer removal would take
# as idle or as slow buffers
set_dont_touch [get_cells {u_core.g_scan_out*.u_tail.u_buf u_core.u_adc_rx.*u_delay*}]

# Spread the cells, each unit inside its region, timed against ideal clocks
global_placement -timing_driven -density $place_density

# Stitch the chains by the places just found
stitch_top_chains $scan_band [partition_scan_segment]

# Give every constant load a tie cell of its own beside it
# A tie net is no route. Left shared, the repairs of later stages buffer it across the die.
repair_tie_fanout -separation $tie_separation sg13g2_tiehi/L_HI
repair_tie_fanout -separation $tie_separation sg13g2_tielo/L_LO

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 6_global_place
