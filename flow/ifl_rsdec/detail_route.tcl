# Partition detailed route

source flow/common/settings.tcl
source flow/ifl_rsdec/settings.tcl

read_db $build_dir/11_global_route.odb
read_kit_liberty_corners
set ::clock_tree_built 1
read_sdc $sdc_file
set_kit_rc

# Route and check against the technology's rules
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build_dir/12_route_drc.rpt -verbose 1
detailed_route -check_only -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build_dir/12_route_check.rpt

# Count the checker's markers
set report [open $build_dir/12_route_check.rpt r]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
check_antennas -report_file $build_dir/12_antennas.rpt
puts "detailed route: $violations violations"

report_spare_cells 12_detail_route
write_db $build_dir/12_detail_route.odb
if {$violations > 0} {
  error "detailed route: $violations violations remain"
}
