# Chip top repair, detailed placement and placed timing

source [file dirname [info script]]/settings.tcl
load_stage 6_global_place

set_dont_use [concat $dont_use_cells $pad_cells]

# Move the core output registers beside their pads
# The pad takes most of these ports' 80% of the period into the board's load, so the register must drive it over the
# shortest wire. Legalizing keeps each register inside its unit's region.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set edge [expr {5 * $dbu}]
foreach port $core_output_ports {
  set pad [$block findInst u_pad_$port.u_pad]
  set register [port_register $port]
  set pin [[$pad findITerm c2p] getBBox]
  set x [expr {min(max([$pin xCenter], [$core xMin] + $edge), [$core xMax] - $edge)}]
  set y [expr {min(max([$pin yCenter], [$core yMin] + $edge), [$core yMax] - $edge)}]
  $register setLocation $x $y
  puts [format "port register: %s to %.1f, %.1f" [$register getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Move the forwarded outputs' multiplexers beside their pads
# Each output's data and its clock leave through a chain of multiplexers switched by the clock. With every chain at
# its pad, the data and the forwarded clock share the clock's long wire and differ only near the pads.
proc mux_chain {input} {
  set found {}
  set driver ""
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match sg13g2_mux2_* [[$driver getMaster] getName]]} { return {} }
  lappend found $driver
  foreach pin {A0 A1} {
    set found [concat $found [mux_chain [$driver findITerm $pin]]]
  }
  return $found
}
foreach port [get_ports {lo_data[*] lo_clk dac_data[*] dac_frame dac_clk}] {
  set name [string map {[ _ ] {}} [get_full_name $port]]
  set pad [$block findInst u_pad_$name.u_pad]
  set pin [[$pad findITerm c2p] getBBox]
  set x [expr {min(max([$pin xCenter], [$core xMin] + $edge), [$core xMax] - $edge)}]
  set y [expr {min(max([$pin yCenter], [$core yMin] + $edge), [$core yMax] - $edge)}]
  set muxes [mux_chain [$pad findITerm c2p]]
  foreach mux $muxes { $mux setLocation $x $y }
  puts "output muxes: [get_full_name $port] has [llength $muxes] beside its pad"
}
detailed_placement
estimate_parasitics -placement

# Repair slew, capacitance and fanout, then setup
repair_design
detailed_placement
estimate_parasitics -placement
hold_output_muxes FIRM
repair_timing -setup -setup_margin 0.05
hold_output_muxes PLACED
detailed_placement
check_placement

# Report the placed design at the slow corner
estimate_parasitics -placement
set report $build/7_detail_place.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 >> $report
report_design_area >> $report
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
save_stage 7_detail_place
write_def $build/7_detail_place.def
write_verilog $build/matariki_ifl.placed.v

# Time the forwarded outputs too, with their clocks carrying the pads' and multiplexers' delay
unset_path_exceptions -to [forwarded_ports]
set_propagated_clock [get_clocks {clk_lo lo_clk vcxo_clk dac_clk}]
report_checks -path_delay max -to [forwarded_ports] -group_path_count 4 -format full_clock_expanded >> $report
set forwarded [worst_slack -max]

set figures [open $build/7_detail_place.txt w]
puts $figures [format "wns_ns %.3f\ntns_ns %.3f\nhold_ns %.3f\nforwarded_wns_ns %.3f" $wns $tns $hold $forwarded]
close $figures
puts [format "placed: WNS %.3f ns, TNS %.3f ns, hold %.3f ns at ideal clocks; forwarded outputs %.3f ns before the tree" \
  $wns $tns $hold $forwarded]
