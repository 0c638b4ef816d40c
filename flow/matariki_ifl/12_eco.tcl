# Chip top repair on the routed layout

source [file dirname [info script]]/settings.tcl
load_corners 11_detail_route $::env(TOP_SDC)
set_false_path -to [forwarded_ports]
set_propagated_clock [all_clocks]
set_dont_use [concat $dont_use_cells $pad_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time the routed wires at both corners
read_routed_parasitics 12_eco_routed
report_worst_slack -max
report_worst_slack -min

# Take the row fillers out, so that repairs find free sites
remove_fillers
global_route -start_incremental

# Delay the early half's branches of the core clock
# The placement's estimate, on which the tree was balanced, read the south half's trunk about 0.09 ns slower than its
# routed wires, so the routed halves stand apart by more than the plan's 50 ps.
source $root/flow/common/clock_lead.tcl
source [file dirname [info script]]/branch_delay.tcl
balance_core_clock_halves slow $clock_halves_aim
balance_core_clock_spread slow $clock_spread_aim

# Size up the tree's drivers whose routed edges come near the limit
# The tree stage sizes them on the placement's estimate, which read the net behind one interleaver slot gate's first
# buffer under 110 ps where its routed wires gave 152 ps at the slow corner. A net that the repairs above changed has
# no wires yet and reads too fast here, so the routed check below takes each driver again. A driver's edge is the
# slowest at its output and at the standard cells that it drives, since the far end of a routed net read 0.148 ns
# where its driver read under 0.140 ns. With apply at 0 the drivers are only counted.
proc pin_edge {pin} {
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}
proc size_clock_drivers {apply} {
  set sized 0
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    if {![sta::is_clock $pin]} continue
    set slew [pin_edge $pin]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set load_master [get_property [get_cells -of_objects $load] ref_name]
      if {![string match sg13g2_* $load_master] || [string match sg13g2_IOPad* $load_master]} continue
      set slew [expr {max($slew, [pin_edge $load])}]
    }
    if {$slew <= $::routed_clock_slew} continue
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![dict exists $::clock_driver_sizes $master]} continue
    incr sized
    if {!$apply} continue
    unset_dont_touch $cell
    replace_cell $cell [dict get $::clock_driver_sizes $master]
    set_dont_touch $cell
    puts [format "clock driver: %s edge %.3f ns, from %s to %s" [get_full_name $cell] $slew $master [dict get $::clock_driver_sizes $master]]
  }
  return $sized
}

# Give back SRAM clock lead that the routed wires took past the repair's bound
# The tree stage leads each SRAM clock pin on the placement's estimate, and the routed wires took one interleaver
# bank from 0.297 to 0.338 ns, where the plan allows 0.3 ns. A small buffer beside such a pin delays it again; a pin
# that one buffer leaves past the bound gets another, up to three in all. With apply at 0 the pins are only counted.
proc trim_sram_leads {apply} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  foreach pin [get_pins -hierarchical {*/A_CLK */B_CLK}] {
    set pin [get_full_name $pin]
    lassign [split $pin /] instance_name terminal_name
    set box [[[$block findInst $instance_name] findITerm $terminal_name] getBBox]
    set name [string map {. _ / _ [ _ ] _} $pin]
    for {set count 1} {$count <= 3} {incr count} {
      if {[llength [get_cells -quiet routed_lead_buffer_${count}_$name*]]} continue
      set leads [clock_pin_leads $pin {slow fast}]
      if {[tcl::mathfunc::max {*}$leads] <= $::sram_lead_repair_limit} break
      incr added
      if {!$apply} break
      insert_buffer -buffer_cell $::clock_lead_buffer -load_pins [get_pins $pin] \
        -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
        -buffer_name routed_lead_buffer_${count}_$name -net_name routed_lead_clock_${count}_$name
      set_dont_touch [get_cells routed_lead_buffer_${count}_$name*]
      puts [format "clock lead: %s led by %.3f ns slow and %.3f ns fast when routed, buffer %d beside it" $pin {*}$leads $count]
    }
  }
  return $added
}

source /opt/signoff/sdc.tcl
size_clock_drivers 1
trim_sram_leads 1

# Repair limits, setup and hold on the routed layout
# No buffer is taken out and no cell made smaller, since the hold cells of the test modes and the scan enable's
# buffers serve paths that this mode holds constant.
repair_design
hold_output_muxes FIRM
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_size_down
# Hold is repaired to the margin alone, where the router's repair takes an option for that. In release 1.5's top run
# this repair also padded 66 ends that met the margin narrowly, and on the run's first layout sign-off's extraction
# found 72 of the 173 cells that it had added needed by no mode and corner beyond the margin.
repair_hold $routed_hold_margin {*}$routed_hold_options
hold_output_muxes PLACED
retie_repeated_loads
detailed_placement

# Route the changed nets
global_route -end_incremental
detailed_route -output_drc $build/12_eco.drc

# Fill the rows again and check the repaired layout
filler_placement $row_fill_cells
global_connect
check_placement
check_antennas -report_file $build/12_antenna.rpt
read_routed_parasitics 12_eco
report_worst_slack -max
report_worst_slack -min

# Take the tree's drivers and the SRAM leads again on the repaired layout's own wires
# A driver that the spread repair loaded with delay buffers, and a lead that moved with the registers' mean, is only
# seen once its nets are routed. Each change is routed and the layout filled and extracted again, up to two rounds.
for {set round 1} {$round <= 2} {incr round} {
  set drivers [size_clock_drivers 0]
  set leads [trim_sram_leads 0]
  puts "routed check: round $round, $drivers clock drivers over [format %.3f $routed_clock_slew] ns and $leads SRAM leads over [format %.3f $sram_lead_repair_limit] ns"
  if {$drivers + $leads == 0} break
  remove_fillers
  global_route -start_incremental
  size_clock_drivers 1
  trim_sram_leads 1
  detailed_placement
  repair_hold $routed_hold_margin {*}$routed_hold_options
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build/12_eco_$round.drc
  filler_placement $row_fill_cells
  global_connect
  check_placement
  check_antennas -report_file $build/12_antenna_$round.rpt
  read_routed_parasitics 12_eco
  report_worst_slack -max
  report_worst_slack -min
}
save_stage 12_eco
