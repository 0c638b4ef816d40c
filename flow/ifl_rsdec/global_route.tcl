# Partition global route

source flow/common/settings.tcl
source flow/ifl_rsdec/settings.tcl
source flow/common/timing_figures.tcl

read_db $build_dir/10_repair.odb
read_kit_liberty_corners
set ::clock_tree_built 1
read_sdc $sdc_file
set_kit_rc
set_dont_use $dont_use_cells

# Put an antenna diode beside each input pin
# The top's abstract of the partition carries no antenna areas, so the top's router cannot see the gates that a long
# wire into an input reaches here. A diode at the pin keeps every such wire within the rule.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diode_width [expr {[$diode_master getWidth] / double($dbu)}]
set diode_height [expr {[$diode_master getHeight] / double($dbu)}]
set diodes 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL" || [$port getNet] eq "NULL"} {
    continue
  }
  set box [$port getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2.0 / $dbu, [$core xMin] / double($dbu)), [$core xMax] / double($dbu) - $diode_width)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0 / $dbu, [$core yMin] / double($dbu)), [$core yMax] / double($dbu) - $diode_height)}]
  set name "pin_diode_[incr diodes]"
  place_inst -name $name -cell $antenna_cell -location [list $x $y]
  [[$block findInst $name] findITerm A] connect [$port getNet]
}
puts "global route: $diodes antenna diodes at the input pins"
global_connect
detailed_placement
check_placement

# Route on the cells' tracks
# Half of Metal2 is kept back for access to the cells' pins, which crowd it most.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $signal_layers
global_route -congestion_report_file $build_dir/11_congestion.rpt -verbose

# Repair antenna ratios on the global routes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $build_dir/11_antennas.rpt

# Judge timing on the global routes
estimate_parasitics -global_routing
lassign [report_stage_timing "global route" $build_dir/11_global_route.rpt] setup
report_spare_cells 11_global_route
write_db $build_dir/11_global_route.odb

# Stop ahead of detailed routing where setup is far from met
if {$setup < -$route_slack_floor} {
  error "global route: setup slack [format %.3f $setup] ns is below -$route_slack_floor ns"
}
