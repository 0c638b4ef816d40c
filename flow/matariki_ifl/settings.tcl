# Chip top settings

set design matariki_ifl
set flow_dir [file dirname [file normalize [info script]]]
set root [file normalize $flow_dir/../..]
set build $::env(TOP_BUILD)

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Kit views, the pads' from the kit itself, whose LEF has the corner site, and the partition's abstract
source $root/flow/common/settings.tcl

# Keep repair off the delay gate of the ADC input delay lines
# Simulation gives that cell the delay line's own delay, so a hold or rebuffer cell of that type on a forwarded
# output's path would move the output off its clock's edge in the netlist simulation.
lappend dont_use_cells sg13g2_dlygate4sd3_1
set srams $sram_cells
set io_lef $kit_dir/sg13g2_io/lef/sg13g2_io.lef
set bondpad_lef $platform_dir/lef/bondpad_70x70.lef

proc read_top_views {} {
  read_kit_lefs
  read_lef $::io_lef
  read_lef $::bondpad_lef
  read_lef $::env(PARTITION_LEF)
  read_kit_liberty 1
  if {$::env(PARTITION_LIB) ne ""} {
    read_liberty $::env(PARTITION_LIB)
  }
}

# Pad ring, each side in the order that the package gives
# Supply slots name the pad kind; a side's supply pads fill its slots in name order.
proc bus_pads {name msb} {
  set pads {}
  for {set bit $msb} {$bit >= 0} {incr bit -1} { lappend pads "$name\[$bit\]" }
  return $pads
}
set pad_sides [dict create \
  west [concat @iovdd @iovss adc_clk adc_frame [bus_pads adc_data 11] vcxo_clk dac_clk dac_frame [bus_pads dac_data 11] @iovdd @iovss] \
  east [concat @iovdd @iovss lo_clk [bus_pads lo_data 11] li_clk [bus_pads li_data 11] @iovdd @iovss] \
  north {@vdd @vss spi_sclk spi_cs_n spi_mosi spi_miso clk_core rst_n irq @vdd @vss} \
  south {@vdd @vss @iovdd vcxo_ctl lock test_mode scan_en @iovss @vdd @vss}]
set supply_masters {vdd sg13g2_IOPadVdd vss sg13g2_IOPadVss iovdd sg13g2_IOPadIOVdd iovss sg13g2_IOPadIOVss}
set sealring_offset 70.0
set bondpad_size 70.0
set pad_filler sg13g2_Filler2000
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# Core ring space between the pads and the core, and the width limit by starting utilization
set ring_space 40.0
set start_utilization 0.52

# Macro slots in core coordinates: instance pattern, lower-left x or edge, lower y, orientation
# An x of "east" puts the macro flush with the core's east edge.
set macro_slots {
  {u_core.u_egress_fifo.*u_macro        0    200 R90}
  {u_core.u_ingress_fifo.*u_macro       0   1760 R90}
  {u_core.u_deinterleaver.u_bank0.*u_macro east   40 R270}
  {u_core.u_deinterleaver.u_bank1.*u_macro east  497 R270}
  {u_core.u_interleaver.u_bank0.*u_macro   east 1640 R270}
  {u_core.u_interleaver.u_bank1.*u_macro   east 2097 R270}
  {u_core.u_rsdec                        240  240 R0}
}
set macro_keepout 40.0

# Placement regions in core coordinates, with the units that they hold
# An x of "strip" ends the region one keep-out short of the east strip.
set regions {
  {north_band   177 2360 strip top  {u_core.u_clocks. u_core.u_spi. u_core.u_regs.}}
  {uplink       177 1800 strip 2360 {u_core.u_framer. u_core.u_encoder. u_core.u_interleaver. u_core.u_lo_tx. u_core.u_ingress_fifo.}}
  {east_column  540    0 strip 1800 {u_core.u_li_rx. u_core.u_frame_sync. u_core.u_deinterleaver.}}
  {west_column  177    0 240 1800 {u_core.u_destuffer. u_core.u_egress_fifo. u_core.u_dac_tx.}}
  {south_band   240    0 540  200 {u_core.u_vcxo_loop.}}
}

# Spare cells: one group on every point of this grid that has free rows within half its pitch, outside the bands
set spare_pitch 160.0
set spare_reach_limit 200.0
set spare_free_regions {north_band south_band}

# Placement
set place_density 0.55

# Scan chains: snake bands, and the length of each of the partition's four segments
set scan_band 60.0
proc partition_scan_segment {} {
  set text [read [open $::env(PARTITION_NETLIST)]]
  set flops [regexp -all -line {^\s*sg13g2_s?df\w+\s} $text]
  if {$flops == 0} { error "scan stitch: no flip-flops in $::env(PARTITION_NETLIST)" }
  expr {$flops / 4}
}

# Interleaver slots: gate pattern, bank pattern and the region that holds the unit
# Each slot of the line-order side has a clock gate of its own. The gate and the registers behind it stand in a box
# of their own at the region's edge beside the unit's banks, so that the gated leaves stay short.
set slot_units {
  {u_core.u_interleaver.g_hold.g_slot*.u_gate.u_gate     u_core.u_interleaver.u_bank*.u_macro   uplink}
  {u_core.u_deinterleaver.g_gather.g_slot*.u_gate.u_gate u_core.u_deinterleaver.u_bank*.u_macro east_column}
}
set slot_box_width 40.32
set slot_fill 0.60

proc slot_gates {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} { lappend found [list [slot_group_name $inst] $inst] }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

proc slot_group_name {gate} {
  if {![regexp {^u_core\.u_(\w+)\..*\[(\d+)\\?\]} [$gate getName] -> unit index]} {
    error "slots: no unit and index in [$gate getName]"
  }
  return ${unit}_slot_$index
}

# Find a slot's cells: its gate, and the buffers and registers that its gated clock reaches
proc slot_cells {gate} {
  set cells [list $gate]
  set outputs [list [$gate findITerm GCLK]]
  while {[llength $outputs]} {
    set outputs [lassign $outputs output]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {[$load getIoType] ne "INPUT"} continue
      set inst [$load getInst]
      if {$inst in $cells} continue
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        lappend cells $inst
        lappend outputs [$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
      } elseif {[[$load getMTerm] getName] eq "CLK"} {
        lappend cells $inst
      }
    }
  }
  return $cells
}

# Put every slot's cells into its slot's group, which cells made or replaced since have lost
proc join_slots {} {
  set block [ord::get_db_block]
  set joined 0
  foreach unit $::slot_units {
    foreach gate [slot_gates [lindex $unit 0]] {
      set group [$block findGroup [slot_group_name $gate]]
      if {$group eq "NULL"} continue
      foreach inst [slot_cells $gate] {
        set old [$inst getGroup]
        if {$old eq $group} continue
        if {$old ne "NULL"} { $old removeInst $inst }
        $group addInst $inst
        incr joined
      }
    }
  }
  return $joined
}

# Put every clock cell without a group into the group of the unit region that it stands in
proc join_clock_cells {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region_spec $::regions {
    set name [lindex $region_spec 0]
    foreach box [[$block findRegion $name] getBoundaries] {
      lappend boxes [list [$block findGroup $name] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set joined 0
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    if {![sta::is_clock $pin]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} continue
    set x [[$inst getBBox] xCenter]
    set y [[$inst getBBox] yCenter]
    foreach box $boxes {
      lassign $box group x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  return $joined
}

# Put every unit's cells into its region's group, which cells made or replaced since have lost
proc join_regions {} {
  set block [ord::get_db_block]
  set joined [join_slots]
  foreach region_spec $::regions {
    lassign $region_spec name x0 y0 x1 y1 prefixes
    set group [$block findGroup $name]
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
      foreach prefix $prefixes {
        if {[string first $prefix [$inst getName]] == 0} {
          $group addInst $inst
          incr joined
          break
        }
      }
    }
  }
  return $joined
}

# Clock tree: buffers, cluster size within the library's fanout limit of 8, skew bound
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_cluster_diameter 60
# No skew on purpose: given a skew limit, the tree builder spends it on registers clocked early or late for slack,
# which spread the core clock's registers over 0.36 ns. Balanced, they spread over about 0.26 ns.
set clock_skew_limit 0

# Core outputs, each driven by one register of the core clock, and the early clock branch that feeds those registers
# The branch has one buffer about every branch_step um, and runs down the channel at core x branch_column.
set core_output_ports {irq vcxo_ctl lock}
set branch_buffer sg13g2_buf_16
set branch_step 700.0
set branch_column 600.0

# Find the register behind a core output's pad, through the buffers and inverters that repair put in between
proc port_register {port} {
  set input [[[ord::get_db_block] findInst u_pad_$port.u_pad] findITerm c2p]
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "port register: nothing drives the pad of $port" }
    if {[$driver findITerm CLK] ne "NULL"} { return $driver }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { error "port register: $port is driven by [$driver getName], neither register nor buffer" }
  }
  error "port register: no register within 20 cells of the pad of $port"
}

# Output pads driven from a buffer beside them: the forwarded buses and clocks, and the core outputs
set pad_drive_ports {lo_data[*] lo_clk dac_data[*] dac_frame dac_clk lock irq vcxo_ctl}

# Constraints of the scan capture mode, in which the flow repairs hold between the domains
set test_sdc $root/constraints/matariki_ifl_capture.sdc

# Clock tree drivers one size up
set clock_driver_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16
  sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_8 sg13g2_mux2_1 sg13g2_mux2_2}

# Routed clock edge above which a tree driver goes up one size, below the 150 ps limit
set routed_clock_slew 0.140

# SRAM clock lead on the mean of the registers, aimed at the slow corner, at least the least at both corners and
# bounded at both
set sram_lead_target 0.20
set sram_lead_least 0.08
set clock_lead_buffer sg13g2_buf_2

# Line-out divider's lead on the core clock's registers
set divider_lead_target 0.40
set divider_lead_least 0.15
set divider_lead_limit 0.60
set sram_lead_limit 0.30
# Bound that the routed repair holds each SRAM lead to at both corners
# Sign-off's extraction of the release 1.5 layout put the egress FIFO's core-side lead 0.015 ns later than the
# repair's own reading of the same wires, so the repair keeps 0.02 ns of the plan's 0.30 ns in hand.
set sram_lead_repair_limit 0.28

# Core clock halves on the routed wires
# The spread aim keeps 0.1 ns of the plan's 0.35 ns in hand, because sign-off's extraction of the final routes put
# the deinterleaver's gated read and pack registers about 0.1 ns later than the repair's reading of the routed wires.
set clock_halves_aim 0.03
set clock_spread_aim 0.25
set branch_delay_buffer sg13g2_buf_4
# Delay of one such buffer in a clock branch at the slow corner, from the routed runs
set branch_delay_estimate 0.14

# Repair margins: the SRAMs' inputs need hold margin at the fast corner
set setup_margin 0.05
set hold_margin 0.05
# The routed repair aims 0.02 ns further, because it repairs only the ends under its margin, and sign-off's timing of
# the deinterleaver's SRAM data inputs read 0.013 ns under the repair's reading at the fast corner.
set routed_hold_margin 0.07
# Options of the routed hold repair beyond OpenROAD's, from the tool's own file where the Makefile names one
set routed_hold_options {}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $root/$::env(LAYOUT_HOOKS)
}

# The test modes' hold is repaired on the placement's estimate alone, with 0.1 ns more at the chain heads on the ADC
# pads in that stage. At 0.06 ns a lockup latch's link into spi_miso kept only 0.027 ns at the fast corner once routed.
set test_hold_margin 0.08

# Routing
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-TopMetal1
set antenna_diode sg13g2_antennanp

# Capacitance scale of the routed parasitics by corner, maximum RC at the slow corner and minimum at the fast
set rc_corner_scale {slow 1.12 fast 0.88}

# Via resistance of each cut layer in the technology LEF
proc lef_cut_resistance {} {
  set found {}
  set layer ""
  set cut 0
  set lef [open $::tech_lef]
  foreach line [split [read $lef] \n] {
    set words [regsub {#.*} $line {}]
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $words -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $words]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $words -> ohms]} {
      dict set found $layer $ohms
    } elseif {$layer ne "" && [regexp {^\s*END\s+(\S+)\s*$} $words -> name] && $name eq $layer} {
      set layer ""
    }
  }
  close $lef
  if {![dict size $found]} { error "routed parasitics: no via resistance in $::tech_lef" }
  return $found
}

# Extract the routed wires and give each corner of the session its own parasitics
proc read_routed_parasitics {name} {
  global platform_dir build rc_corner_scale

  # Extract with the LEF's via resistances
  # The platform's wire values, which set_kit_rc writes into the technology and every stage's database keeps, give
  # each via 2 ohm where the LEF gives 20, and the extraction takes a cut's resistance from its layer. The wire
  # values are put back afterwards for the estimates of repaired nets.
  set tech [ord::get_db_tech]
  set kept {}
  dict for {layer ohms} [lef_cut_resistance] {
    set cut [$tech findLayer $layer]
    dict set kept $layer [$cut getResistance]
    $cut setResistance $ohms
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  dict for {layer ohms} $kept {
    [$tech findLayer $layer] setResistance $ohms
  }

  # Write only the nets that have wires
  # A port's net to its pad has none, since the pad meets its bond pad by abutment, and the extraction would give it
  # the pad pin's shapes, 1.6 pF, on top of the pin capacitance that the pad's Liberty already holds. Driven by the
  # board's buffer, the core clock pad's input then took 1.07 ns in place of 0.15 ns at the slow corner.
  set routed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { lappend routed $net }
  }
  write_spef -nets $routed $build/$name.spef

  # Read one copy a corner with its capacitance scaled
  set source [open $build/$name.spef]
  set text [read $source]
  close $source
  if {![regexp {\*C_UNIT 1 PF} $text]} { error "routed parasitics: $build/$name.spef has no capacitance unit of 1 PF" }
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set target [open $build/${name}_$corner.spef w]
    puts -nonewline $target [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $rc_corner_scale $corner] PF"]
    close $target
    read_spef -corner $corner $build/${name}_$corner.spef
  }
  puts "routed parasitics: [llength $routed] nets with wires, capacitance scaled by corner ($rc_corner_scale)"
}

# Row fill: decap cells first, placed ahead of the router, whose diffusion and poly lift the die's density
set row_fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

# Hold repair with the longest delay gate as well
# Repair may use the input delay lines' gate for hold alone, where one cell does the work of two shorter ones. Its
# simulation model carries the delay line's own delay, which a hold cell's path can take, while a repeater on a
# forwarded output's path could not, so every other repair keeps off it.
proc repair_hold {margin args} {
  unset_dont_use sg13g2_dlygate4sd3_1
  repair_timing -hold -hold_margin $margin {*}$args
  set_dont_use sg13g2_dlygate4sd3_1

  # Take the longest gate off the reset pins
  # Its model delays a register's reset in simulation, which moved lo_data off its clock's edge when the line-out
  # registers came out of their random start. Each such hold cell becomes the next shorter gate, and a second repair
  # makes up the rest.
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^hold\d+$} [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_dlygate4sd3_1"} continue
    if {![reaches_reset_pin [$inst findITerm X] 0]} continue
    set cell [get_cells [$inst getName]]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell $cell sg13g2_dlygate4sd2_1
    $inst setDoNotTouch $kept
    incr swapped
  }
  puts "hold repair: $swapped delay gates on reset paths made shorter"
  if {$swapped} {
    repair_timing -hold -hold_margin $margin {*}$args
  }
}

# Whether an output reaches a register's reset pin through buffers and delay gates alone
proc reaches_reset_pin {terminal depth} {
  set net [$terminal getNet]
  if {$net eq "NULL" || $depth > 32} { return 0 }
  foreach load [$net getITerms] {
    if {[$load getIoType] ne "INPUT"} continue
    if {[[$load getMTerm] getName] in {RESET_B SET_B}} { return 1 }
    set master [[[$load getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      if {[reaches_reset_pin [[$load getInst] findITerm X] [expr {$depth + 1}]]} { return 1 }
    }
  }
  return 0
}

# Stage entry: libraries, the previous stage's database and the constraints
proc load_stage {previous} {
  read_kit_liberty 1
  if {$::env(PARTITION_LIB) ne ""} {
    read_liberty $::env(PARTITION_LIB)
  }
  read_db $::build/$previous.odb
  read_sdc $::env(TOP_SDC)
  set_kit_rc

  # Leave the forwarded outputs out of placement and repair. Their clock is the data there, so they can only be
  # timed once the tree carries the real insertion delay; the placed report times them with propagated clocks.
  set_false_path -to [forwarded_ports]
}

# Stage entry with both corners, for the tree and the repairs that follow it
proc load_corners {previous sdc} {
  global kit_dir platform_dir sram_cells corner_files
  define_corners slow fast
  foreach corner {slow fast} {
    lassign [dict get $corner_files $corner] cells sram_corner pads
    read_liberty -corner $corner $platform_dir/lib/$cells.lib
    foreach sram $sram_cells {
      read_liberty -corner $corner $kit_dir/sg13g2_sram/lib/${sram}_$sram_corner.lib
    }
    read_liberty -corner $corner $platform_dir/lib/$pads.lib
    if {$::env(PARTITION_LIB) ne ""} {
      read_liberty -corner $corner [string map [list slow_1p08V_125C $sram_corner] $::env(PARTITION_LIB)]
    }
  }
  read_db $::build/$previous.odb
  set ::clock_tree_built 1
  read_sdc $sdc
  set_kit_rc
}

# Forwarded outputs' multiplexers, placed beside their pads
# Setup repair would move them back to the registers that feed them, since their outputs are not timed there, and the
# long wire that follows would delay each forwarded bit against its clock. They are held while repairs run.
proc output_muxes {} {
  get_cells {u_core.u_lo_tx.g_data_out*.u_ddr.u_mux u_core.u_lo_tx.u_clock_out.u_mux u_core.u_lo_clk_mux.u_mux
    u_core.g_scan_out*.u_test_mux.u_mux u_core.g_line_out*.u_test_mux.u_mux u_core.u_dac_tx.g_data*.u_mux
    u_core.u_dac_tx.u_frame_out.u_mux u_core.u_dac_tx.u_clock_out.u_mux}
}
proc hold_output_muxes {status} {
  foreach cell [output_muxes] {
    [sta::sta_to_db_inst $cell] setPlacementStatus $status
  }
}

# Give each load behind a repeated tie net a tie cell of its own
# Repair can put buffers and inverters on a tie net after the tie cells were spread. Each load at the end of such a
# chain gets a tie cell of the level that it sees, placed on it in its region for the legalizer, and the chain is
# taken out.
proc collect_tie_loads {net level} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set instance [$iterm getInst]
    set master [[$instance getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master] && ![$instance isDoNotTouch]} {
      set next [expr {[string match sg13g2_inv_* $master] ? !$level : $level}]
      set output [$instance findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
      lappend ::tie_repeaters $instance
      set found [concat $found [collect_tie_loads [$output getNet] $next]]
    } else {
      lappend found [list $iterm $level]
    }
  }
  return $found
}
proc retie_repeated_loads {} {
  set block [ord::get_db_block]
  set masters [dict create 1 [[ord::get_db] findMaster sg13g2_tiehi] 0 [[ord::get_db] findMaster sg13g2_tielo]]
  set outputs [dict create 1 L_HI 0 L_LO]
  set ties 0
  set chains 0

  # Collect the tie cells first, since each chain's repeaters are taken out on the way
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} { lappend names [$inst getName] }
  }
  foreach name $names {
    set tie [$block findInst $name]
    set level [dict get {sg13g2_tiehi 1 sg13g2_tielo 0 other -1} [expr {[[$tie getMaster] getName] in {sg13g2_tiehi sg13g2_tielo} ? [[$tie getMaster] getName] : "other"}]]
    if {$level < 0 || [is_spare $tie]} continue
    set net [[$tie findITerm [dict get $outputs $level]] getNet]
    if {$net eq "NULL"} continue
    set ::tie_repeaters {}
    set loads [collect_tie_loads $net $level]
    if {![llength $::tie_repeaters]} continue
    incr chains
    foreach load $loads {
      lassign $load iterm load_level
      set instance [$iterm getInst]
      set new_tie [odb::dbInst_create $block [dict get $masters $load_level] "retie_$ties"]
      set new_net [odb::dbNet_create $block "retie_net_$ties"]
      [$new_tie findITerm [dict get $outputs $load_level]] connect $new_net
      set kept [$instance isDoNotTouch]
      $instance setDoNotTouch 0
      $iterm disconnect
      $iterm connect $new_net
      $instance setDoNotTouch $kept
      lassign [$instance getLocation] x y
      $new_tie setLocation $x $y
      $new_tie setPlacementStatus PLACED
      set group [$instance getGroup]
      if {$group ne "NULL"} {
        $group addInst $new_tie
      }
      incr ties
    }
    foreach repeater $::tie_repeaters {
      foreach iterm [$repeater getITerms] {
        set old [$iterm getNet]
        if {$old ne "NULL" && [$old getSigType] eq "SIGNAL"} {
          $iterm disconnect
          if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} { odb::dbNet_destroy $old }
        }
      }
      odb::dbInst_destroy $repeater
    }
    [$tie findITerm [dict get $outputs $level]] disconnect
    if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
    odb::dbInst_destroy $tie
  }
  puts "ties: $chains repeated tie nets replaced by $ties tie cells"
}

proc forwarded_ports {} {
  get_ports {lo_data[*] lo_clk dac_data[*] dac_frame dac_clk}
}

proc save_stage {name} {
  if {[odb::dbIntProperty_find [ord::get_db_block] spare_cells] ne "NULL"} {
    report_spare_cells $name
  }
  write_db $::build/$name.odb
}

# Core coordinates to database units
proc core_dbu {microns axis} {
  set core [[ord::get_db_block] getCoreArea]
  set origin [expr {$axis eq "x" ? [$core xMin] : [$core yMin]}]
  expr {$origin + round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}
