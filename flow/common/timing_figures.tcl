# Stage timing figures

# Print setup and hold slack over the session's corners and write the worst paths of each corner to a report
proc report_stage_timing {stage report} {
  set output [open $report w]
  close $output
  foreach scene [sta::scenes] {
    set name [$scene name]
    report_checks -scenes $name -path_delay max -group_path_count 3 -format full_clock_expanded >> $report
    report_checks -scenes $name -path_delay min -group_path_count 3 -format full_clock_expanded >> $report
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set total [sta::total_negative_slack -max]
  set hold_total [sta::total_negative_slack -min]
  puts [format "%s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" \
    $stage [expr {min(0.0, $setup)}] $total [expr {min(0.0, $hold)}] $hold_total]
  return [list $setup $total $hold $hold_total]
}
