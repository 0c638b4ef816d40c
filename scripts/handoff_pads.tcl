# Chip top abstract and pad list

source scripts/handoff_common.tcl

set design matariki_ifl
set handoff $::env(HANDOFF_DIR)/$design
file mkdir $handoff
read_db build/matariki_ifl/13_final.odb

# Write the abstract of the die
write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
add_header $handoff/$design.lef "#" "" "Abstract of the $design die with its bond pads"

# Find every pad cell and its bond pad
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isPad] || ![string match sg13g2_IOPad* [$master getName]]} continue
  set bond [$block findInst IO_BOND_[$inst getName]]
  if {$bond eq "NULL"} {
    error "pad list: no bond pad for [$inst getName]"
  }

  # Name a signal pad by its port and a supply pad by its instance
  set pad_net [[$bond findITerm pad] getNet]
  if {[$master getType] eq "PAD_POWER"} {
    if {![regexp {^u_pad_(\w+)\.u_pad$} [$inst getName] -> name]} {
      error "pad list: supply pad [$inst getName] is not named u_pad_NAME.u_pad"
    }
    set direction supply
    set vdd [[$inst findITerm vdd] getNet]
    set vss [[$inst findITerm vss] getNet]
    if {$pad_net ne $vdd && $pad_net ne $vss} {
      set vdd [[$inst findITerm iovdd] getNet]
      set vss [[$inst findITerm iovss] getNet]
    }
  } else {
    set port [$block findBTerm [$pad_net getName]]
    if {$port eq "NULL"} {
      error "pad list: the bond pad of [$inst getName] is on [$pad_net getName], which is no port"
    }
    set name [$port getName]
    set direction [expr {[$port getIoType] eq "INPUT" ? "in" : "out"}]
    set vdd [[$inst findITerm iovdd] getNet]
    set vss [[$inst findITerm iovss] getNet]
  }
  set domain [$vdd getName]/[$vss getName]

  # Take the side from the nearest die edge
  set box [$inst getBBox]
  set gaps [dict create \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]

  # Order west and east from north to south, north and south from west to east
  set bond_box [$bond getBBox]
  set x [expr {double([$bond_box xCenter]) / $dbu}]
  set y [expr {double([$bond_box yCenter]) / $dbu}]
  set key [expr {$side in {west east} ? -$y : $x}]
  lappend pads [list $side $key $name [$master getName] $direction $x $y [$pad_net getName] $domain]
}

# Write the pad list, numbered along each side
set list_file $handoff/${design}_pads.csv
set out [open $list_file w]
puts $out "pad,side,position,cell,direction,bond_x_um,bond_y_um,net,supply_domain"
set count 0
foreach side {west east north south} {
  set position 0
  foreach pad [lsort -real -index 1 [lsearch -all -inline -index 0 $pads $side]] {
    lassign $pad side key name cell direction x y net domain
    incr position
    incr count
    puts $out [format "%s,%s,%d,%s,%s,%.3f,%.3f,%s,%s" $name $side $position $cell $direction $x $y $net $domain]
  }
  puts "handoff: $position pads on the $side side"
}
close $out
add_header $list_file "#" "" "Pad list of $design, bond pad centres in um from the die's lower left corner"
puts "handoff: $count pads in $list_file"
