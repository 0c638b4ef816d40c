# Chip top antenna protection at the partition and global routing

source [file dirname [info script]]/settings.tcl
load_corners 9_test_hold $::env(TOP_SDC)
set_false_path -to [forwarded_ports]
set_propagated_clock [all_clocks]
set_dont_use [concat $dont_use_cells $pad_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Put a diode beside each partition input and beside each gate that the partition drives
# The partition's abstract states no antenna areas for its inputs, so the router cannot see what its wires gather there.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_diode]
set partition [$block findInst u_core.u_rsdec]
set diodes 0
proc add_diode {net x y} {
  set diode [odb::dbInst_create $::block $::diode_master "partition_diode_$::diodes"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr ::diodes
}
foreach iterm [$partition getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    add_diode $net $x $y
  } elseif {[$iterm isOutputSignal]} {
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [$load getInst] eq $partition} continue
      lassign [[$load getInst] getLocation] x y
      add_diode $net $x $y
    }
  }
}
puts "antenna: $diodes diodes at the partition's pins and loads"
global_connect
detailed_placement
check_placement

# Route globally with room kept on the lower layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -guide_file $build/10_global_route.guide -congestion_iterations 50

# Repair antennas on the global routes, then legalize the diodes in their rows' orientation and route again
repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
detailed_placement
global_connect
check_placement
global_route -guide_file $build/10_global_route.guide -congestion_iterations 50
check_antennas

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
save_stage 10_global_route
