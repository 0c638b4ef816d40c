# Chip top floorplan and pad ring

source [file dirname [info script]]/settings.tcl

read_top_views
read_verilog $::env(TOP_NETLIST)
link_design $design
read_sdc $::env(TOP_SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }

# Find each side's pads
# A signal pad is the one on its port's net, and a supply pad is found by master and side in its name.
proc port_pad {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} { error "no port $port" }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} { return [$iterm getInst] }
  }
  error "no pad on port $port"
}

set supply_pads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  dict for {kind supply_master} $supply_masters {
    if {$master ne $supply_master} continue
    regexp {_(west|east|north|south)_} [$inst getName] -> side
    dict lappend supply_pads $side,$kind [$inst getName]
  }
}

set side_pads {}
foreach side {west east north south} {
  set names {}
  foreach slot [dict get $pad_sides $side] {
    if {[string index $slot 0] eq "@"} {
      set key $side,[string range $slot 1 end]
      set waiting [lsort -dictionary [dict get $supply_pads $key]]
      lappend names [lindex $waiting 0]
      dict set supply_pads $key [lrange $waiting 1 end]
    } else {
      lappend names [[port_pad $slot] getName]
    }
  }
  dict set side_pads $side $names
}
dict for {key left} $supply_pads {
  if {[llength $left]} { error "supply pads without a slot on $key: $left" }
}

# Size each side from its pads
# Every supply pad gets a filler toward each pad beside it, because some supply pads break the kit's rules where they abut another pad.
set filler_width [microns [[$db findMaster $pad_filler] getWidth]]
set pad_depth [microns [[$db findMaster sg13g2_IOPadIn] getHeight]]
set corner_size [microns [[$db findMaster sg13g2_Corner] getWidth]]
proc is_supply {name} { expr {[[[$::block findInst $name] getMaster] getType] eq "PAD_POWER"} }
set side_length {}
set side_gaps {}
foreach side {west east north south} {
  set names [dict get $side_pads $side]
  set length 0.0
  set gaps {}
  foreach name $names {
    set length [expr {$length + [microns [[[$block findInst $name] getMaster] getWidth]]}]
  }
  for {set i 1} {$i < [llength $names]} {incr i} {
    set gap [expr {[is_supply [lindex $names $i-1]] || [is_supply [lindex $names $i]] ? $filler_width : 0.0}]
    lappend gaps $gap
    set length [expr {$length + $gap}]
  }
  dict set side_length $side $length
  dict set side_gaps $side $gaps
  puts [format "pads: %-5s %2d pads, %7.1f um with fillers" $side [llength $names] $length]
}

# Derive the die from the pad list
set ring_offset [expr {$sealring_offset + $bondpad_size}]
set edge [expr {$ring_offset + $corner_size}]
set die_height [expr {2 * $edge + max([dict get $side_length west], [dict get $side_length east])}]
set die_width_pads [expr {2 * $edge + max([dict get $side_length north], [dict get $side_length south])}]

# Derive the core: rows fill the height inside the core ring space
foreach lib [$db getLibs] {
  set site_master [$lib findSite CoreSite]
  if {$site_master ne "NULL"} break
}
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]
set rows [expr {int(floor(($die_height - 2 * ($edge + $ring_space)) / $row_height))}]
set core_height [expr {$rows * $row_height}]

# Width by starting utilization: every cell of both levels and every SRAM over the core
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getType] eq "CORE" || [string match "CORE_*" [$master getType]]} {
    set cell_area [expr {$cell_area + $area}]
  } elseif {[$master getName] in $srams} {
    set sram_area [expr {$sram_area + $area}]
  }
}
set partition_cells 0.0
set partition_srams 0.0
if {[info exists ::env(PARTITION_NETLIST)] && [file exists $::env(PARTITION_NETLIST)]} {
  set text [read [open $::env(PARTITION_NETLIST)]]
  foreach {match name} [regexp -all -inline -line {^\s*(\w+)\s+\\?[^\s(]+\s*\(} $text] {
    set master [$db findMaster $name]
    if {$master eq "NULL"} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {$name in $srams} {
      set partition_srams [expr {$partition_srams + $area}]
    } else {
      set partition_cells [expr {$partition_cells + $area}]
    }
  }
} else {
  puts "floorplan: no partition netlist, its cells are left out of the width"
}
set start_area [expr {$cell_area + $sram_area + $partition_cells + $partition_srams}]
set core_width_util [expr {$start_area / ($start_utilization * $core_height)}]
set core_width_pads [expr {$die_width_pads - 2 * ($edge + $ring_space)}]
set sites [expr {int(floor(max($core_width_pads, $core_width_util) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {max($die_width_pads, ceil($core_width + 2 * ($edge + $ring_space)))}]
puts [format "floorplan: top cells %.0f um2, SRAMs %.0f um2, partition cells %.0f um2 and SRAM %.0f um2" \
  $cell_area $sram_area $partition_cells $partition_srams]
puts [format "floorplan: core width %.2f um by pads, %.2f um by %.0f%% utilization" $core_width_pads $core_width_util [expr {100 * $start_utilization}]]

# Center the core on the die, on the row and site grid
set core_x [expr {$site_width * round(($die_width - $core_width) / 2 / $site_width)}]
set core_y [expr {$row_height * round(($die_height - $core_height) / 2 / $row_height)}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f), %d rows of %d sites" \
  $die_width $die_height $core_width $core_height $core_x $core_y $rows $sites]
puts [format "floorplan: starting utilization %.1f%%" [expr {100 * $start_area / ($core_width * $core_height)}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]] \
  -site CoreSite

source $root/flow/common/tracks.tcl

# Make the pad rows
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite -corner_site sg13g2_cornerSite -offset $ring_offset

# Place the pads along each side with the slack spread evenly
# North and south run west to east, west and east run north to south.
foreach side {west east north south} {
  set names [dict get $side_pads $side]
  set span [expr {($side in {west east} ? $die_height : $die_width) - 2 * $edge}]
  set slack [expr {$span - [dict get $side_length $side]}]
  set spread [expr {floor($slack / ([llength $names] + 1))}]
  set row IO_[string toupper $side]
  set position [expr {$edge + $spread}]
  foreach name $names gap [concat [dict get $side_gaps $side] 0] {
    set width [microns [[[$block findInst $name] getMaster] getWidth]]
    if {$side in {west east}} {
      set location [expr {$die_height - $position - $width}]
    } else {
      set location $position
    }
    place_pad -row $row -location $location $name
    set position [expr {$position + $width + $gap + $spread}]
  }
}

# Connect every supply pin by name
add_global_connection -net VDD -pin_pattern {^(VDD|vdd|VDD!|VDDARRAY!)$} -power
add_global_connection -net VSS -pin_pattern {^(VSS|vss|VSS!)$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# Fill the ring
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# Place the bond pads and put the ports on them
set pad_cells {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { lappend pad_cells [$inst getName] }
}
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bondpad_size}]] $pad_cells
remove_io_rows
global_connect

# Put each signal port's shape on the bond pad's TopMetal1, since signals stay below TopMetal2
set tech [ord::get_db_tech]
set port_layer [$tech findLayer TopMetal1]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} { lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
    if {![llength $boxes]} continue
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes { odb::dbBox_create $bpin $port_layer {*}$box }
    $bpin setPlacementStatus $status
  }
}

save_stage 1_floorplan
