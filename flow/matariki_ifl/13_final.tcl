# Chip top final database, DEF and netlist

source [file dirname [info script]]/settings.tcl
load_corners 12_eco $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Check the routed layout once more
check_placement
check_antennas

save_stage 13_final
write_def $build/final.def
write_verilog $build/final.v
