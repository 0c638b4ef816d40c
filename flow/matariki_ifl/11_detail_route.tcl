# Chip top filler cells and detailed routing

source [file dirname [info script]]/settings.tcl
load_corners 10_global_route $::env(TOP_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Fill the rows first, since decap and filler cells placed ahead of the router stay clean
filler_placement $row_fill_cells
global_connect
check_placement

# Route on the global guides and check the rules
detailed_route -output_drc $build/11_detail_route.drc
check_antennas -report_file $build/11_antenna.rpt
save_stage 11_detail_route
