# Chip top power grid

source [file dirname [info script]]/settings.tcl
load_stage 2_macros

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: ring fed by the core supply pads, rails, TopMetal1 straps north-south, TopMetal2 straps east-west
# TopMetal2 straps stay 4 um wide, under the 5 um at which the kit's wide-metal spacing applies, and keep 5 um from the ring.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 -core_offsets 5.0 -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 5.0 -pitch 50.0 -spacing 20.0 -offset 12.5 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.0 -pitch 50.0 -spacing 21.0 -offset 10.0 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAMs: TopMetal1 straps across each macro, with stacked vias down to its Metal4 bars
# Turned on their side, the macros' Metal4 bars run east-west, so only north-south straps above can reach them.
define_pdn_grid -name sram_grid -macro -cells $srams -grid_over_boundary -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram_grid -layer TopMetal1 -width 5.0 -pitch 50.0 -spacing 20.0 -offset 12.5
add_pdn_connect -grid sram_grid -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram_grid -layers {TopMetal1 TopMetal2}

pdngen

# Feed the ring from the core supply pads alone
# The ring's pad connections reach every pad in the ring, so the stubs to all other pads are taken out again.
set block [ord::get_db_block]
proc overlaps {wire box} {
  lassign $box x0 y0 x1 y1
  expr {[$wire xMin] < $x1 && [$wire xMax] > $x0 && [$wire yMin] < $y1 && [$wire yMax] > $y0}
}
proc inside {wire box} {
  lassign $box x0 y0 x1 y1
  expr {[$wire xMin] >= $x0 && [$wire xMax] <= $x1 && [$wire yMin] >= $y0 && [$wire yMax] <= $y1}
}
proc box_of {object} {
  set box [$object getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set other_pads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_IOPad* $master] && $master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    lappend other_pads [box_of $inst]
  }
}
set removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    set stubs {}
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      foreach pad $other_pads {
        if {[overlaps $wire $pad]} { lappend stubs $wire; break }
      }
    }
    set stub_boxes [lmap wire $stubs { list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax] }]
    foreach wire [$swire getWires] {
      if {![$wire isVia]} continue
      set via [expr {[$wire getBlockVia] ne "NULL" ? [$wire getBlockVia] : [$wire getTechVia]}]
      if {[[$via getTopLayer] getName] ne "TopMetal2"} continue
      foreach box $stub_boxes {
        if {[inside $wire $box]} { odb::dbSBox_destroy $wire; incr removed; break }
      }
    }
    foreach wire $stubs { odb::dbSBox_destroy $wire; incr removed }
  }
}
puts "grid: $removed stub shapes to signal and IO supply pads removed"

# Draw the feeds from the core supply pads to the ring
# The ring's own pad connections miss the north and south pads: VDD comes down on TopMetal2 from the pad's TopMetal2 pin
# to the outer ring, and VSS on TopMetal1 from the pad's inner TopMetal1 band, under the VDD ring, to the inner ring.
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set feed_width [expr {round(30.0 * $dbu)}]
set feed_spacing [expr {round(3.0 * $dbu)}]
proc feed_via {block name width height} {
  set params [odb::dbViaParams]
  $params setBottomLayer [[ord::get_db_tech] findLayer TopMetal1]
  $params setCutLayer [[ord::get_db_tech] findLayer TopVia2]
  $params setTopLayer [[ord::get_db_tech] findLayer TopMetal2]
  $params setXCutSize 900
  $params setYCutSize 900
  $params setXCutSpacing 1060
  $params setYCutSpacing 1060
  $params setXBottomEnclosure 550
  $params setYBottomEnclosure 550
  $params setXTopEnclosure 550
  $params setYTopEnclosure 550
  $params setNumCutCols [expr {int(($width - 1100 + 1060) / 1960)}]
  $params setNumCutRows [expr {int(($height - 1100 + 1060) / 1960)}]
  set via [odb::dbVia_create $block $name]
  $via setViaParams $params
  return $via
}
set core [$block getCoreArea]
set feeds 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_IOPadVdd"} {
    lassign {VDD vdd} net_name pin_name
    set layer $tm2
  } elseif {$master eq "sg13g2_IOPadVss"} {
    lassign {VSS vss} net_name pin_name
    set layer $tm1
  } else {
    continue
  }
  set pad [$inst getBBox]
  set north [expr {[$pad yMin] >= [$core yMax]}]
  if {!$north && [$pad yMax] > [$core yMin]} { error "core supply pad [$inst getName] is not on the north or south side" }
  set net [$block findNet $net_name]
  set pin {}
  foreach geometry [[$inst findITerm $pin_name] getGeometries] {
    lassign $geometry pin_layer rect
    if {$pin_layer eq $layer} { set pin $rect }
  }
  set ring {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getWireShapeType] ne "RING" || [$wire getTechLayer] ne $tm2 || [$wire getDX] < [$wire getDY]} continue
      if {$north ? [$wire yMin] < [$core yMax] : [$wire yMax] > [$core yMin]} continue
      set ring $wire
    }
  }
  if {$pin eq "" || $ring eq ""} { error "no pin or ring segment for [$inst getName]" }
  set center [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set x0 [expr {$center - $feed_width / 2}]
  set x1 [expr {$center + $feed_width / 2}]
  set y0 [expr {min([$ring yMin], [$pin yMin])}]
  set y1 [expr {max([$ring yMax], [$pin yMax])}]

  # Keep a TopMetal1 feed in the widest gap between the core straps that come down to the rings
  if {$layer eq $tm1} {
    set taken {}
    foreach supply {VDD VSS} {
      foreach other [[$block findNet $supply] getSWires] {
        foreach wire [$other getWires] {
          if {[$wire isVia] || [$wire getTechLayer] ne $tm1} continue
          if {[$wire yMax] <= $y0 || [$wire yMin] >= $y1 || [$wire xMax] <= $x0 || [$wire xMin] >= $x1} continue
          lappend taken [list [expr {[$wire xMin] - $feed_spacing}] [expr {[$wire xMax] + $feed_spacing}]]
        }
      }
    }
    set best {}
    set start $x0
    foreach span [concat [lsort -integer -index 0 $taken] [list [list $x1 $x1]]] {
      lassign $span left right
      if {$left > $start && ($best eq "" || $left - $start > [lindex $best 1] - [lindex $best 0])} { set best [list $start [expr {min($left, $x1)}]] }
      set start [expr {max($start, $right)}]
    }
    if {$best eq "" || [lindex $best 1] - [lindex $best 0] < $feed_spacing} { error "no room for the feed of [$inst getName]" }
    lassign $best x0 x1
    set center [expr {($x0 + $x1) / 2}]
  }
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
  if {$layer eq $tm1} {
    set via [feed_via $block feed_via_$feeds [expr {$x1 - $x0}] [$ring getDY]]
    odb::dbSBox_create $swire $via $center [expr {([$ring yMin] + [$ring yMax]) / 2}] STRIPE
  }
  incr feeds
}
puts "grid: $feeds core supply pads feed the ring"

# Cut the core straps back from the partition and join its supply pins
# The partition's own TopMetal1 straps are its supply pins, so the top keeps only TopMetal2 over it.
set partition [$block findInst u_core.u_rsdec]
set halo [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
lassign [box_of $partition] px0 py0 px1 py1
set keep_out [list [expr {$px0 - $halo}] [expr {$py0 - $halo}] [expr {$px1 + $halo}] [expr {$py1 + $halo}]]
set pin_boxes {}
foreach iterm [$partition getITerms] {
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if {[$layer getName] eq "TopMetal1"} { lappend pin_boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] }
  }
}
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
set cut 0
lassign $keep_out kx0 ky0 kx1 ky1
set cleared [list $keep_out]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $tm1 || ![overlaps $wire $keep_out]} continue
      lassign [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax] [$wire getWireShapeType]] x0 y0 x1 y1 shape
      odb::dbSBox_destroy $wire
      incr cut
      lappend cleared [list $x0 [expr {max($y0, $ky0)}] $x1 [expr {min($y1, $ky1)}]]
      if {$y0 < $ky0} { odb::dbSBox_create $swire $tm1 $x0 $y0 $x1 $ky0 $shape }
      if {$y1 > $ky1} { odb::dbSBox_create $swire $tm1 $x0 $ky1 $x1 $y1 $shape }
    }
  }
}

# Take out the vias onto TopMetal1 that stood on the removed pieces, but those on the partition's pins
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} continue
      set via [expr {[$wire getBlockVia] ne "NULL" ? [$wire getBlockVia] : [$wire getTechVia]}]
      if {$tm1 ni [list [$via getBottomLayer] [$via getTopLayer]]} continue
      set hit 0
      foreach box $cleared { if {[overlaps $wire $box]} { set hit 1; break } }
      if {!$hit} continue
      set on_pin 0
      foreach pin $pin_boxes { if {[inside $wire $pin]} { set on_pin 1; break } }
      if {!$on_pin} { odb::dbSBox_destroy $wire; incr cut }
    }
  }
}
puts "grid: $cut TopMetal1 shapes over the partition cut back"

set joins 0
foreach iterm [$partition getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || ![$net isSpecial]} continue
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer pin
    if {$layer ne $tm1} continue
    set straps {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $tm2 && [$wire xMin] <= [$pin xMin] && [$wire xMax] >= [$pin xMax] &&
            [$wire yMin] >= [$pin yMin] && [$wire yMax] <= [$pin yMax]} {
          lappend straps [list $swire [$wire yMin] [$wire yMax]]
        }
      }
    }
    foreach strap $straps {
      lassign $strap swire y0 y1
      set via [feed_via $block partition_via_$joins [$pin dx] [expr {$y1 - $y0}]]
      odb::dbSBox_create $swire $via [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
      incr joins
    }
  }
}
puts "grid: $joins vias join the partition's supply pins"

# Keep the top's signal wires off the partition as well
odb::dbObstruction_create $block $tm1 $px0 $py0 $px1 $py1 $partition

save_stage 3_pdn
