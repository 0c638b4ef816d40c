# Discrepancy paths at the slow corner

source [file join [file dirname [info script]] .. flow common settings.tcl]
read_db $::env(BROADCAST_DB)
read_kit_liberty
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints ifl_rsdec.sdc]
set_propagated_clock [all_clocks]

# Extract the routed wires with the kit's rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(BROADCAST_OUT)/broadcast.spef
read_spef $::env(BROADCAST_OUT)/broadcast.spef

set copies [get_cells {u_kes.discrepancy_copy*}]
set gammas [get_cells {u_kes.gamma_copy*}]
puts "discrepancy registers: [llength $copies], gamma registers: [llength $gammas]"

puts "=== partition worst setup"
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -digits 3

puts "=== worst from the discrepancy registers"
report_checks -path_delay max -from $copies -format full_clock_expanded -fields {fanout cap slew input_pins} -digits 3

puts "=== worst into the discrepancy registers"
report_checks -path_delay max -to $copies -format full_clock_expanded -fields {fanout cap slew input_pins} -digits 3

puts "=== worst through the discrepancy registers back into themselves"
report_checks -path_delay max -from $copies -to $copies -fields {fanout cap slew input_pins} -digits 3

puts "=== worst from each copy"
for {set copy 0} {$copy < 4} {incr copy} {
  set registers [get_cells "u_kes.discrepancy_copy\\\[$copy\\\]*"]
  puts "copy $copy: [llength $registers] registers"
  report_checks -path_delay max -from $registers -format end -digits 3
  report_checks -path_delay max -from $registers -digits 3 -fields {fanout input_pins}
}

puts "=== worst from the gamma registers"
report_checks -path_delay max -from $gammas -format end -digits 3

puts "=== twenty worst endpoints from the discrepancy registers"
report_checks -path_delay max -from $copies -group_path_count 20 -endpoint_path_count 1 -format end -digits 3

puts "=== hold from the discrepancy registers"
report_checks -path_delay min -from $copies -digits 3 -format end
