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

# Fence each region to its units
# Regions are inclusive: their units stay inside, and other cells may share the room.
foreach region_spec $regions {
  lassign $region_spec name x0 y0 x1 y1 prefixes
  if {$x1 eq "strip"} { set x1 [expr {$strip_west - $macro_keepout}] }
  if {$y1 eq "top"} { set y1 $core_top }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [core_dbu $x0 x] [core_dbu $y0 y] [core_dbu $x1 x] [core_dbu $y1 y]
  odb::dbGroup_create $region $name
  puts [format "region: %-12s core x %6.1f-%6.1f y %7.1f-%7.1f" $name $x0 $x1 $y0 $y1]
}
puts "region: [join_regions] cells in their units' regions"

save_stage 2_macros
