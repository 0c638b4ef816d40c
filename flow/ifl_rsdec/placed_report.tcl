# Placed partition timing and DEF

source flow/common/settings.tcl
source flow/ifl_rsdec/settings.tcl

read_db $build_dir/7_detail_place.odb
read_kit_liberty
read_sdc $sdc_file
set_kit_rc
estimate_parasitics -placement

# Report slow-corner timing with the SDC's 5% derates
set report $build_dir/8_placed_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set setup_slack [sta::worst_slack -max]
set worst [expr {min(0.0, $setup_slack)}]
set total [sta::total_negative_slack -max]
set hold [expr {min(0.0, [sta::worst_slack -min])}]

# Count cells and area over the core, the buffer included
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[[$block getCoreArea] area] / double($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set figures [open $build_dir/8_placed_figures.txt w]
puts $figures [format "setup_slack_ns %.3f\nwns_ns %.3f\ntns_ns %.3f\nhold_wns_ns %.3f\ncells %d\ncell_area_um2 %.0f\nmacro_area_um2 %.0f\nutilization_pct %.1f" \
  $setup_slack $worst $total $hold $cells $cell_area $macro_area $utilization]
close $figures
puts [format "placed: WNS %.3f ns, TNS %.3f ns, hold %.3f ns, %d cells, utilization %.1f%%" $worst $total $hold $cells $utilization]

# Write the DEF that the early sign-off reads
write_def $build_dir/$design.def
write_verilog $build_dir/$design.placed.v
