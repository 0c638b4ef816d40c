# Rail cut from its straps

foreach name {RAIL_DB RAIL_CUT_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "rail cut: FAIL cannot run, $name is not set"
    exit 1
  }
}
read_db $::env(RAIL_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set metal1 [[ord::get_db_tech] findLayer Metal1]
set net [$block findNet VDD]

# Pick the VDD rail piece nearest the core's center
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set rail ""
set best ""
foreach swire [$net getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia] || [$wire getTechLayer] ne $metal1} continue
    set distance [expr {abs(([$wire yMin] + [$wire yMax]) / 2 - $middle_y)}]
    if {[$wire xMin] > $middle_x || [$wire xMax] < $middle_x} {
      set distance [expr {$distance + min(abs([$wire xMin] - $middle_x), abs([$wire xMax] - $middle_x))}]
    }
    if {$best eq "" || $distance < $best} {
      set best $distance
      set rail $wire
    }
  }
}
if {$rail eq ""} {
  puts "rail cut: FAIL cannot run, no VDD rail on Metal1"
  exit 1
}

# Remove every via from Metal1 that stands on it
set removed 0
foreach swire [$net getSWires] {
  foreach wire [$swire getWires] {
    if {![$wire isVia]} continue
    set via [expr {[$wire getBlockVia] ne "NULL" ? [$wire getBlockVia] : [$wire getTechVia]}]
    if {[$via getBottomLayer] ne $metal1} continue
    set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
    set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
    if {$x >= [$rail xMin] && $x <= [$rail xMax] && $y >= [$rail yMin] && $y <= [$rail yMax]} {
      odb::dbSBox_destroy $wire
      incr removed
    }
  }
}
puts [format "rail cut: %d vias removed from the VDD rail at y %.2f, x %.2f to %.2f um" $removed \
  [expr {([$rail yMin] + [$rail yMax]) / 2.0 / $dbu}] [expr {[$rail xMin] / double($dbu)}] [expr {[$rail xMax] / double($dbu)}]]
if {$removed == 0} {
  puts "rail cut: FAIL, the rail had no via to remove"
  exit 1
}
write_db $::env(RAIL_CUT_DB)
