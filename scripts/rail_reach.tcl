# Supply rail reach

set database [expr {[info exists ::env(RAIL_DB)] ? $::env(RAIL_DB) : ""}]
if {$database eq "" || ![file readable $database]} {
  puts "rail reach: FAIL cannot run, no database $database"
  exit 1
}
puts "rail reach: [file tail $database]"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set metal1 [[ord::get_db_tech] findLayer Metal1]

# Collect each net's rail boxes by row
# Pieces of one rail that touch end to end are joined into one segment.
set nets {VDD VSS}
set segments [dict create]
foreach net $nets {
  set rows [dict create]
  if {[$block findNet $net] eq "NULL"} {
    puts "rail reach: no net $net"
    continue
  }
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $metal1} continue
      dict lappend rows [list [$wire yMin] [$wire yMax]] [list [$wire xMin] [$wire xMax]]
    }
  }
  foreach row [lsort -integer -index 0 [dict keys $rows]] {
    set joined {}
    foreach span [lsort -integer -index 0 [dict get $rows $row]] {
      lassign $span x0 x1
      if {[llength $joined] && $x0 <= [lindex $joined end 1]} {
        lset joined end 1 [expr {max($x1, [lindex $joined end 1])}]
      } else {
        lappend joined [list $x0 $x1]
      }
    }
    foreach span $joined {
      dict lappend segments $net [list {*}$row {*}$span 0]
    }
  }
}

# Count the vias from Metal1 that stand on each segment
foreach net $nets {
  if {![dict exists $segments $net]} continue
  set list [dict get $segments $net]
  set bottoms [lmap segment $list { lindex $segment 0 }]
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} continue
      set via [expr {[$wire getBlockVia] ne "NULL" ? [$wire getBlockVia] : [$wire getTechVia]}]
      if {[$via getBottomLayer] ne $metal1} continue
      set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
      set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
      set index [lsearch -bisect -integer $bottoms $y]
      if {$index < 0} continue
      set row_bottom [lindex $bottoms $index]
      for {set index [lsearch -exact -integer $bottoms $row_bottom]} {$index < [llength $list]} {incr index} {
        lassign [lindex $list $index] y0 y1 x0 x1 count
        if {$y0 != $row_bottom} break
        if {$y <= $y1 && $x >= $x0 && $x <= $x1} {
          lset list $index 4 [expr {$count + 1}]
          break
        }
      }
    }
  }
  dict set segments $net $list
}

# Report each net and every segment that reaches no strap
set total 0
set missing 0
proc microns {value} {
  format %.2f [expr {double($value) / $::dbu}]
}
foreach net $nets {
  set list [expr {[dict exists $segments $net] ? [dict get $segments $net] : {}}]
  set reached [llength [lsearch -all -exact -index 4 -not $list 0]]
  set single [llength [lsearch -all -exact -index 4 $list 1]]
  puts [format "rail reach: %s %d segments, %d reach a strap (%d of them by one via only), %d do not" \
    $net [llength $list] $reached $single [expr {[llength $list] - $reached}]]
  foreach segment $list {
    lassign $segment y0 y1 x0 x1 count
    if {$count > 0} continue
    puts [format "rail reach:   %s y %s x %s to %s length %s um" $net [microns [expr {($y0 + $y1) / 2}]] [microns $x0] [microns $x1] [microns [expr {$x1 - $x0}]]]
    incr missing
  }
  incr total [llength $list]
}
if {$total == 0} {
  puts "rail reach: FAIL (no Metal1 rail of [join $nets { or }] found)"
  exit 1
}
if {$missing > 0} {
  puts "rail reach: FAIL ($missing segments)"
  exit 1
}
puts "rail reach: PASS"
