# Chip top clock tree and repair at both corners

source [file dirname [info script]]/settings.tcl
load_corners 7_detail_place $::env(TOP_SDC)
set_false_path -to [forwarded_ports]
set_dont_use [concat $dont_use_cells $pad_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Size up the small cells that carry a clock
# The clock multiplexers, the divider's gate and the inverters of falling-edge registers come from the RTL at their
# smallest size, and the tree builder keeps them. At that size their edges miss the 150 ps clock-path limit.
set clock_cell_sizes {sg13g2_mux2_1 sg13g2_mux2_2 sg13g2_or2_1 sg13g2_or2_2 sg13g2_inv_1 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_4}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  if {![sta::is_clock $pin]} continue
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[dict exists $clock_cell_sizes $master]} {
    replace_cell $cell [dict get $clock_cell_sizes $master]
    set_dont_touch $cell
    puts "clock cell: [get_full_name $cell] from $master to [dict get $clock_cell_sizes $master]"
  }
}

# Build every clock's tree
# The tree builder picks each root buffer itself, because a root of the largest size slows the edge of the clock
# multiplexer that drives it beyond the 150 ps limit.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_skew_limit
set_propagated_clock [all_clocks]

# Keep each interleaver slot's tree buffers in its slot's box
# Cells without a group are kept out of the regions, in the strip's channel, which lengthened the gated leaves.
puts "slots: [join_slots] tree cells joined their slots' groups"

# Clock the core output registers from a branch of their own
# These outputs are timed from the clk_core pin with 80% of the period, and their pads take 4.5 ns into 10 pF at the
# slow corner, so their registers must be clocked by about 1.4 ns, where the tree reaches the other registers at
# 2.4 ns. The registers of each half of the core share a chain of buffers from the clock pad, which runs down the
# channel east of the partition, since the partition blocks the layers below TopMetal1, and then along the core edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_pin [[$block findInst u_pad_clk_core.u_pad] findITerm p2c]
set start_x [expr {min(max([[$clock_pin getBBox] xCenter], [$core xMin]), [$core xMax])}]
set start_y [expr {min(max([[$clock_pin getBBox] yCenter], [$core yMin]), [$core yMax])}]
set column_x [core_dbu $branch_column x]
set buffer_master [[ord::get_db] findMaster $branch_buffer]
set halves {}
foreach port $core_output_ports {
  set register [port_register $port]
  lassign [$register getLocation] x y
  dict lappend halves [expr {$y > ([$core yMin] + [$core yMax]) / 2 ? "north" : "south"}] $register
}
dict for {half registers} $halves {
  # Aim at the middle of the half's registers, along the pad's row, the channel and the edge's row
  set end_x [expr {round([tcl::mathop::+ {*}[lmap register $registers { lindex [$register getLocation] 0 }]] / double([llength $registers]))}]
  set end_y [expr {round([tcl::mathop::+ {*}[lmap register $registers { lindex [$register getLocation] 1 }]] / double([llength $registers]))}]
  set corners [list $start_x $start_y $column_x $start_y $column_x $end_y $end_x $end_y]
  if {abs($end_y - $start_y) < $branch_step * $dbu} { set corners [list $start_x $start_y $end_x $end_y] }
  set legs {}
  set length 0
  for {set index 0} {$index + 3 < [llength $corners]} {incr index 2} {
    lassign [lrange $corners $index [expr {$index + 3}]] x0 y0 x1 y1
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend legs [list $x0 $y0 $x1 $y1 $leg]
    incr length $leg
  }
  set stages [expr {max(1, int(ceil($length / ($branch_step * $dbu))))}]

  # Place a buffer at the pad and one at each step along the way
  # The pad's receiver has a slow falling edge, so it drives the branch only through a buffer beside it.
  set net [$clock_pin getNet]
  for {set stage 0} {$stage <= $stages} {incr stage} {
    set distance [expr {$stage ? $length * ($stage - 0.5) / $stages : 0}]
    foreach leg $legs {
      lassign $leg x0 y0 x1 y1 leg_length
      if {$distance <= $leg_length || $leg eq [lindex $legs end]} break
      set distance [expr {$distance - $leg_length}]
    }
    set share [expr {$leg_length ? min(1.0, $distance / double($leg_length)) : 0.0}]
    set buffer [odb::dbInst_create $block $buffer_master port_clock_buffer_${half}_$stage]
    $buffer setLocation [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net

    # Name the output net apart from its buffer
    # With one name for both, the extraction's name map lets the timer read the net at its pin load alone.
    set net [odb::dbNet_create $block port_clock_${half}_$stage]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
  }

  # Move the registers' clock pins onto the branch
  foreach register $registers {
    set clock_input [$register findITerm CLK]
    $clock_input disconnect
    $clock_input connect $net
    puts [format "port clock: %s on the %s branch, %d buffers over %.0f um" [$register getName] $half [expr {$stages + 1}] \
      [expr {$length / double($dbu)}]]
  }
}

# Take out the tree's leaf buffers that drove only the registers moved onto the branches
eliminate_dead_logic

# Drive the tree and both branches from one buffer beside the clock pad
# The receiver's falling edge takes 0.21 ns at the slow corner even into its smallest load, so it drives one pin alone.
set receiver_loads [get_pins -of_objects [get_nets -of_objects [get_pins u_pad_clk_core.u_pad/p2c]] -filter "direction == input"]
insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $receiver_loads \
  -location [list [expr {$start_x / double($dbu)}] [expr {$start_y / double($dbu)}]] \
  -buffer_name clock_pad_buffer -net_name clock_pad_core

# Keep the pad buffer inside the north band, under the pad
# The legalizer keeps cells without a group out of the regions, and it had moved this buffer 110 um east to the
# band's edge, so that the receiver's wire brought its edge to 0.152 ns at the slow corner.
set pad_buffer [sta::sta_to_db_inst [get_cells clock_pad_buffer*]]
[$block findGroup north_band] addInst $pad_buffer

# Buffer the ADC clock beside its pad
# The ingress FIFO's SRAM stands between the pad and the clock multiplexer, and the 270 um wire around it slowed the
# receiver's edge to 0.167 ns at the slow corner. The buffer stands on the nearest free row, above the SRAM.
set adc_clock_loads [get_pins -of_objects [get_nets -of_objects [get_pins u_pad_adc_clk.u_pad/p2c]] -filter "direction == input"]
set adc_clock_pin [[[$block findInst u_pad_adc_clk.u_pad] findITerm p2c] getBBox]
unset_dont_touch [get_cells -of_objects $adc_clock_loads]
insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $adc_clock_loads \
  -location [list [expr {[$core xMin] / double($dbu) + 5}] [expr {[$adc_clock_pin yCenter] / double($dbu)}]] \
  -buffer_name adc_clock_pad_buffer -net_name adc_clock_pad
set_dont_touch [get_cells -of_objects $adc_clock_loads]
set_dont_touch [get_cells adc_clock_pad_buffer*]
detailed_placement
set_propagated_clock [all_clocks]

# Clock the SRAMs ahead of their registers
# The SRAMs' own hold times (0.28 to 0.36 ns at the fast corner) exceed the short paths from the registers beside
# them, which took over 500 hold cells. Each clock pin moves up its tree until it leads the mean of its clock's
# registers by 0.2 ns at the slow corner, and never by more than the plan's 0.3 ns at either corner.
source /opt/signoff/sdc.tcl
source $root/flow/common/clock_lead.tcl
foreach pin [get_pins -hierarchical {*/A_CLK */B_CLK}] {
  lead_macro_clock [get_full_name $pin] {slow fast} $sram_lead_target $sram_lead_least $sram_lead_limit
}

# Start the line-out clock early
# clk_lo's tree starts behind the divider's registers, so it reached the line-out DDR registers about 1 ns (slow)
# after clk_core reached the word registers that feed them, and each word bit took hold cells for that. The
# rising-edge divider registers, whose phase bit starts each clk_lo cycle, move up the core clock's tree as the SRAM
# clock pins do.
foreach pin [get_pins {u_core.u_lo_tx.divider_phase*/CLK}] {
  lead_macro_clock [get_full_name $pin] {slow fast} $divider_lead_target $divider_lead_least $divider_lead_limit
}

eliminate_dead_logic
detailed_placement
set_propagated_clock [all_clocks]

# Size up the tree's drivers whose edges come near the limit
# The tree builder aims its edges at the registers, and some inner nets, across the north band and the ADC strip,
# pass 150 ps once routed. Each driver whose edge passes 110 ps on the placed estimate goes up one size.
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set resized 0
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    if {![sta::is_clock $pin]} continue
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= 0.110} continue
    if {[dict exists $clock_driver_sizes $master]} {
      unset_dont_touch $cell
      replace_cell $cell [dict get $clock_driver_sizes $master]
      set_dont_touch $cell
      incr resized
    } elseif {[string match sg13g2_*lgcp_1 $master]
        || ($master eq "sg13g2_mux2_2" && [string match u_core.u_clocks.* [get_full_name $cell]])} {
      # The clock gates come in one size only and the clock multiplexers in two, so each slow one at its largest size
      # gets a small buffer beside it
      set location [[sta::sta_to_db_inst $cell] getLocation]
      set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
      set load_cells [get_cells -of_objects $loads]
      set name [string map {. _ [ _ ] _} [get_full_name $cell]]
      unset_dont_touch $load_cells
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
        -location [lmap coordinate $location { expr {$coordinate / double($dbu)} }] \
        -buffer_name gate_buffer_$name -net_name gate_clock_$name
      set_dont_touch $load_cells
      set_dont_touch [get_cells gate_buffer_$name*]
      incr resized
    }
  }
  puts "clock drivers: round $round sized up $resized"
  if {!$resized} break
}
puts "slots: [join_slots] gate buffers joined their slots' groups"

# Keep the buffers beside slow clock gates and multiplexers in their regions
# The legalizer moves cells without a group out of the regions, and had put the VCXO clock multiplexer's buffer at the
# north band's edge, away from the multiplexer that it was placed at.
puts "regions: [join_clock_cells] clock cells joined the regions that they stand in"
detailed_placement

# Size up the forwarded outputs' multiplexers
# Each drives its pad over a long wire, and its delay counts against the forwarded clock's own multiplexers, which
# stay small. The timer counts these cells as clock network, so repair_timing leaves them alone.
foreach cell [get_cells {u_core.u_lo_tx.g_data_out*.u_ddr.u_mux u_core.g_scan_out*.u_test_mux.u_mux
    u_core.g_line_out*.u_test_mux.u_mux u_core.u_dac_tx.g_data*.u_mux u_core.u_dac_tx.u_frame_out.u_mux}] {
  if {[get_property $cell ref_name] ne "sg13g2_mux2_2"} {
    replace_cell $cell sg13g2_mux2_2
  }
}

# Drive the output pads from a buffer beside each
# The pad's rise into 10 pF slows with its input slew while its fall hardly does. A sharp edge at the pad keeps the
# rise and fall halves of each forwarded word inside the window around its clock's edge, and shortens the core outputs.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
foreach port [get_ports $pad_drive_ports] {
  set port [get_full_name $port]
  set name [string map {[ _ ] {}} $port]
  set pad [$block findInst u_pad_$name.u_pad]
  set pin [[$pad findITerm c2p] getBBox]
  set x [expr {min(max([$pin xCenter], [$core xMin] + 5 * $dbu), [$core xMax] - 5 * $dbu) / double($dbu)}]
  set y [expr {min(max([$pin yCenter], [$core yMin] + 5 * $dbu), [$core yMax] - 5 * $dbu) / double($dbu)}]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins u_pad_$name.u_pad/c2p] -location [list $x $y] \
    -buffer_name pad_drive_$name -net_name pad_drive_$name
}

# Delay the forwarded line-out clock against its data
# Each data bit rises through its pad in 4.48 ns into 10 pF at the slow corner where the clock falls in 3.85 ns, and
# sign-off gives the two different generated clocks no common-path credit, so the window had 0.01 ns of setup slack
# and 0.27 ns of hold. A small buffer ahead of the clock's pad driver moves its edges about 0.14 ns later.
set pad_pin [[[ord::get_db_block] findInst u_pad_lo_clk.u_pad] findITerm c2p]
set pad_box [$pad_pin getBBox]
set location [list [expr {min(max([$pad_box xCenter], [$core xMin] + 5 * $dbu), [$core xMax] - 5 * $dbu) / double($dbu)}] \
  [expr {min(max([$pad_box yCenter], [$core yMin] + 5 * $dbu), [$core yMax] - 5 * $dbu) / double($dbu)}]]
set pad_driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins u_pad_lo_clk.u_pad/c2p]] \
  -filter "direction == output"]]
insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins -of_objects $pad_driver -filter "direction == input"] \
  -location $location -buffer_name lo_clk_delay -net_name lo_clk_delay
set_dont_touch [get_cells lo_clk_delay*]
detailed_placement

# Read the constraints again on the built tree, then repair setup and hold at both corners
read_sdc $::env(TOP_SDC)
set_false_path -to [forwarded_ports]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
hold_output_muxes FIRM
repair_timing -setup -setup_margin $setup_margin
hold_output_muxes PLACED

# Rebuild the domain resets' buffer trees
# Setup repair leaves these nets as chains of buffers, each feeding a few registers and the next one, which miss
# recovery by the far end of the core. Take those buffers out and buffer the loads again as a fanout tree.
proc reset_buffers {pin} {
  set found {}
  foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
      lappend found $cell
      set found [concat $found [reset_buffers [get_full_name [get_pins -of_objects $cell -filter "direction == output"]]]]
    }
  }
  return $found
}
foreach driver [get_pins {u_core.u_clocks.u_*_reset.u_bypass/X}] {
  set buffers [reset_buffers [get_full_name $driver]]
  puts "reset tree: [get_full_name $driver] had [llength $buffers] buffers"
  if {[llength $buffers]} { remove_buffers $buffers }
}
estimate_parasitics -placement
repair_design

# Buffer the scan enable as a tree
# Every mode holds scan_en at a constant, so the timer gives its nets no slew, and the setup repair had strung them
# into a chain of small buffers with edges of 3 ns at the far end. Take the buffers out and buffer the enable again
# with its constant lifted. In this mode the forwarded outputs' multiplexers are clock network and stay as placed.
proc chain_buffers {net} {
  set found {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[string match sg13g2_buf_* [get_property $cell ref_name]] && ![[sta::sta_to_db_inst $cell] isDoNotTouch]} {
      lappend found $cell
      set found [concat $found [chain_buffers [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]]
    }
  }
  return $found
}
set enable_net [get_nets -of_objects [get_pins u_pad_scan_en.u_pad/p2c]]
set enable_buffers [chain_buffers $enable_net]
puts "scan enable: [llength $enable_buffers] buffers behind the pad"
if {[llength $enable_buffers]} {
  remove_buffers $enable_buffers
}
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# Buffer the test mode net, whose constant hides it from the repair and which crosses the die from its south pad
# to the reset bypass multiplexers beside the north pads
repair_design -case_ports

hold_output_muxes FIRM
repair_hold $hold_margin
hold_output_muxes PLACED
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage 8_cts
