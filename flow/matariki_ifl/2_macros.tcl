# Macro placement and placement regions

source [file dirname [info script]]/settings.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_top [expr {[$core dy] / double($dbu)}]

proc find_macros {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
  }
  return $found
}

# Place each memory and the decoder partition in its slot
# Slots move up onto the row grid, so the cut rows end flush with the macros and no keep-out shrinks.
set strip_west $core_width
foreach slot $macro_slots {
  lassign $slot pattern x y orientation
  set found [find_macros $pattern]
  if {[llength $found] != 1} { error "slot $pattern matches [llength $found] macros" }
  set inst [lindex $found 0]
  set master [$inst getMaster]
  set turned [expr {$orientation in {R90 R270 MXR90 MYR90}}]
  set width [expr {($turned ? [$master getHeight] : [$master getWidth]) / double($dbu)}]
  if {$x eq "east"} {
    set x [expr {0.48 * floor(($core_width - $width) / 0.48)}]
    set strip_west [expr {min($strip_west, $x)}]
  }
  set y [expr {$row_height * ceil($y / $row_height - 1e-6)}]
  set die_x [expr {[$core xMin] / double($dbu) + $x}]
  set die_y [expr {[$core yMin] / double($dbu) + $y}]
  place_macro -macro_name [$inst getName] -location [list $die_x $die_y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro: %-40s %-5s core (%7.2f, %7.2f) to (%7.2f, %7.2f)" [$inst getName] $orientation \
    [expr {([$box xMin] - [$core xMin]) / double($dbu)}] [expr {([$box yMin] - [$core yMin]) / double($dbu)}] \
    [expr {([$box xMax] - [$core xMin]) / double($dbu)}] [expr {([$box yMax] - [$core yMin]) / double($dbu)}]]
}

# Keep the rows clear of the macros' edges
# The SRAMs' wells reach their edges, so the rows stop 4 um short to leave the kit's 1.8 um of PWell between wells.
cut_rows -halo_width_x 4.0 -halo_width_y 4.0

# Find each region's box in core coordinates
set region_boxes {}
foreach region_spec $regions {
  lassign $region_spec name x0 y0 x1 y1 prefixes
  if {$x1 eq "strip"} { set x1 [expr {$strip_west - $macro_keepout}] }
  if {$y1 eq "top"} { set y1 $core_top }
  dict set region_boxes $name [list $x0 $y0 $x1 $y1]
}

# Stack each unit's slot boxes at its region's east edge, centred on the unit's banks
# A box holds its slot's cells at the slot fill, so the gate and its registers stay within a few tens of microns.
set slot_columns {}
foreach unit $slot_units {
  lassign $unit gate_pattern bank_pattern region_name
  set gates [slot_gates $gate_pattern]
  set banks [find_macros $bank_pattern]
  if {![llength $gates] || ![llength $banks]} {
    error "slots: $gate_pattern finds [llength $gates] gates and $bank_pattern [llength $banks] banks"
  }
  set bank_low [tcl::mathfunc::min {*}[lmap bank $banks { expr {([[$bank getBBox] yMin] - [$core yMin]) / double($dbu)} }]]
  set bank_high [tcl::mathfunc::max {*}[lmap bank $banks { expr {([[$bank getBBox] yMax] - [$core yMin]) / double($dbu)} }]]

  # Size each box from its slot's cells
  set heights {}
  foreach gate $gates {
    set area 0.0
    foreach inst [slot_cells $gate] {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
    lappend heights [expr {$row_height * ceil($area / $slot_fill / $slot_box_width / $row_height)}]
  }
  set column_height [tcl::mathop::+ {*}$heights]

  lassign [dict get $region_boxes $region_name] x0 y0 x1 y1
  set middle [expr {($bank_low + $bank_high) / 2}]
  set low [expr {$row_height * round(min(max($middle - $column_height / 2, $y0), $y1 - $column_height) / $row_height)}]
  set west [expr {$x1 - $slot_box_width}]
  dict set slot_columns $region_name [list $west $low $x1 [expr {$low + $column_height}]]
  foreach gate $gates height $heights {
    set name [slot_group_name $gate]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [core_dbu $west x] [core_dbu $low y] [core_dbu $x1 x] [core_dbu [expr {$low + $height}] y]
    odb::dbGroup_create $region $name
    puts [format "region: %-22s core x %6.1f-%6.1f y %7.1f-%7.1f, %d cells" $name $west $x1 $low [expr {$low + $height}] \
      [llength [slot_cells $gate]]]
    set low [expr {$low + $height}]
  }
}

# Fence each region to its units, round the slot columns that stand in it
# Regions are inclusive: their units stay inside, and other cells may share the room.
dict for {name box} $region_boxes {
  lassign $box x0 y0 x1 y1
  set parts [list $box]
  if {[dict exists $slot_columns $name]} {
    lassign [dict get $slot_columns $name] west low column_east high
    set parts [list [list $x0 $y0 $west $y1]]
    if {$low > $y0} { lappend parts [list $west $y0 $x1 $low] }
    if {$high < $y1} { lappend parts [list $west $high $x1 $y1] }
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach part $parts {
    lassign $part px0 py0 px1 py1
    odb::dbBox_create $region [core_dbu $px0 x] [core_dbu $py0 y] [core_dbu $px1 x] [core_dbu $py1 y]
  }
  odb::dbGroup_create $region $name
  puts [format "region: %-22s core x %6.1f-%6.1f y %7.1f-%7.1f in %d boxes" $name $x0 $x1 $y0 $y1 [llength $parts]]
}
puts "region: [join_regions] cells in their units' regions"

save_stage 2_macros
