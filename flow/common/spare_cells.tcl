# Spare cells

# One spare group, left to right in one row
# Each tie cell holds the inputs of the cells that follow it, up to the next tie cell, so that no tie net has more
# than the library's eight loads or runs more than about 20 um. The flip-flop's clock pin is tied low too, so that
# the spare flip-flops stay out of the clock trees.
set spare_prefix spare_
set spare_group {
  tie0  sg13g2_tielo
  inv0  sg13g2_inv_1
  inv1  sg13g2_inv_1
  nand0 sg13g2_nand2_1
  nand1 sg13g2_nand2_1
  tie1  sg13g2_tielo
  nor0  sg13g2_nor2_1
  nor1  sg13g2_nor2_1
  xor0  sg13g2_xor2_1
  xnor0 sg13g2_xnor2_1
  tie2  sg13g2_tielo
  mux0  sg13g2_mux2_1
  aoi0  sg13g2_a21oi_1
  buf0  sg13g2_buf_2
  tie3  sg13g2_tielo
  oai0  sg13g2_o21ai_1
  flop0 sg13g2_sdfrbpq_1
}

proc is_spare {inst} {
  string match "${::spare_prefix}*" [$inst getName]
}

# Free stretches of a row, as x intervals in database units
proc row_free_intervals {row obstacles} {
  set box [$row getBBox]
  set free [list [list [$box xMin] [$box xMax]]]
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$y1 <= [$box yMin] || $y0 >= [$box yMax] || $x1 <= [$box xMin] || $x0 >= [$box xMax]} continue
    set next {}
    foreach interval $free {
      lassign $interval a b
      if {$x1 <= $a || $x0 >= $b} {
        lappend next $interval
        continue
      }
      if {$x0 > $a} { lappend next [list $a $x0] }
      if {$x1 < $b} { lappend next [list $x1 $b] }
    }
    set free $next
  }
  return $free
}

# Place spare groups on a grid fitted to the core at no more than the given pitch, each on the free row stretch nearest
# its grid point
# Grid points with no free stretch within half a pitch (over a macro or a keep-out) get no group. The keep-outs are
# boxes in um, in die coordinates.
proc insert_spare_cells {pitch keep_outs} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set rows [$block getRows]
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set columns [expr {int(ceil([$core dx] / ($pitch * $dbu)))}]
  set lines [expr {int(ceil([$core dy] / ($pitch * $dbu)))}]
  set step_x [expr {[$core dx] / $columns}]
  set step_y [expr {[$core dy] / $lines}]
  set reach [expr {min($step_x, $step_y) / 2}]

  # Measure the group
  set group_width 0
  foreach {suffix master_name} $::spare_group {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cells: no master $master_name"
    }
    incr group_width [$master getWidth]
  }

  # Collect what the groups must avoid: placed cells, blockages and keep-outs
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach keep_out $keep_outs {
    lappend obstacles [lmap coordinate $keep_out { expr {round($coordinate * $dbu)} }]
  }

  # Find a place for each grid point
  set groups {}
  for {set line 0} {$line < $lines} {incr line} {
    set grid_y [expr {[$core yMin] + $step_y * $line + $step_y / 2}]
    for {set column 0} {$column < $columns} {incr column} {
      set grid_x [expr {[$core xMin] + $step_x * $column + $step_x / 2}]
      set best {}
      set best_distance $reach
      foreach row $rows {
        set box [$row getBBox]
        set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set dy [expr {abs($row_y - $grid_y)}]
        if {$dy >= $best_distance} continue
        set origin [lindex [$row getOrigin] 0]
        foreach interval [row_free_intervals $row $obstacles] {
          lassign $interval a b
          set first [expr {$origin + $site_width * int(ceil(($a - $origin) / double($site_width)))}]
          set last [expr {$origin + $site_width * int(floor(($b - $group_width - $origin) / double($site_width)))}]
          if {$last < $first} continue
          set x [expr {$grid_x - $group_width / 2}]
          set x [expr {$origin + $site_width * round(($x - $origin) / double($site_width))}]
          set x [expr {min(max($x, $first), $last)}]
          set distance [expr {abs($x + $group_width / 2 - $grid_x) + $dy}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $row $x]
          }
        }
      }
      if {![llength $best]} continue

      # Build the group
      lassign $best row x
      set box [$row getBBox]
      set index [llength $groups]
      set group_name [format "%sg%03d" $::spare_prefix $index]
      set tie_net NULL
      set members {}
      foreach {suffix master_name} $::spare_group {
        set inst [odb::dbInst_create $block [$db findMaster $master_name] ${group_name}_$suffix]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus LOCKED
        incr x [[$inst getMaster] getWidth]
        if {[string match sg13g2_tie* $master_name]} {
          set tie_net [odb::dbNet_create $block ${group_name}_${suffix}_net]
          [$inst findITerm [expr {$master_name eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] connect $tie_net
          lappend members $inst $tie_net
          continue
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
          $iterm connect $tie_net
        }
        lappend members $inst
      }

      # Keep the group from every later removal, resizing and reconnection
      foreach member $members {
        $member setDoNotTouch 1
      }
      set group_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend obstacles [list [expr {$x - $group_width}] [$box yMin] $x [$box yMax]]
      lappend groups [list $group_name [expr {($x - $group_width / 2) / double($dbu)}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  global_connect

  set cells [expr {[llength $groups] * [llength $::spare_group] / 2}]
  odb::dbIntProperty_create $block spare_cells $cells
  puts [format "spare cells: %d groups of %d cells, %d cells, %.1f um wide, on a grid of %.1f by %.1f um" \
    [llength $groups] [expr {[llength $::spare_group] / 2}] $cells [expr {$group_width / double($dbu)}] \
    [expr {$step_x / double($dbu)}] [expr {$step_y / double($dbu)}]]
  return $groups
}

# Largest distance from a point of the rows to the nearest group, along x plus y, outside the keep-outs and inside
# The rows are sampled every fourth row and every 10 um.
proc spare_reach {groups keep_outs} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set worst {outside 0.0 inside 0.0}
  set index 0
  foreach row [$block getRows] {
    if {[incr index] % 4} continue
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    for {set x [expr {[$box xMin] / double($dbu)}]} {$x <= [$box xMax] / double($dbu)} {set x [expr {$x + 10.0}]} {
      set nearest 1e9
      foreach group $groups {
        lassign $group name group_x group_y
        set nearest [expr {min($nearest, abs($x - $group_x) + abs($y - $group_y))}]
      }
      set side outside
      foreach keep_out $keep_outs {
        lassign $keep_out x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set side inside }
      }
      if {$nearest > [dict get $worst $side]} {
        dict set worst $side $nearest
        dict set worst ${side}_point [format "(%.0f, %.0f)" $x $y]
      }
    }
  }
  puts [format "spare cells: every sampled row point outside the keep-outs lies within %.0f um of a group, the farthest at %s" \
    [dict get $worst outside] [dict get $worst outside_point]]
  if {[llength $keep_outs]} {
    puts [format "spare cells: inside the keep-outs within %.0f um, the farthest at %s" \
      [dict get $worst inside] [dict get $worst inside_point]]
  }
  return [dict get $worst outside]
}

# Count the spare cells at the end of a stage
# Every one must still be there, fixed where it was placed, with its master, and its outputs unused.
proc report_spare_cells {stage} {
  set block [ord::get_db_block]
  set expected [odb::dbIntProperty_find $block spare_cells]
  if {$expected eq "NULL"} {
    error "spare cells: $stage: the database holds no spare cells"
  }
  set masters [dict create]
  foreach {suffix master_name} $::spare_group {
    dict set masters $suffix $master_name
  }
  set count 0
  set groups [dict create]
  set wrong {}
  foreach inst [$block getInsts] {
    if {![is_spare $inst]} continue
    incr count
    if {![regexp "^${::spare_prefix}(g\\d+)_(\\w+)$" [$inst getName] -> group suffix] || ![dict exists $masters $suffix]} {
      lappend wrong "[$inst getName] is not a spare cell's name"
      continue
    }
    dict incr groups $group
    if {[[$inst getMaster] getName] ne [dict get $masters $suffix]} {
      lappend wrong "[$inst getName] is a [[$inst getMaster] getName]"
    }
    if {[$inst getPlacementStatus] ne "LOCKED"} {
      lappend wrong "[$inst getName] is [$inst getPlacementStatus]"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && ![string match tie* $suffix] && [$iterm getNet] ne "NULL"} {
        lappend wrong "[$inst getName]/[[$iterm getMTerm] getName] drives [[$iterm getNet] getName]"
      }
    }
  }
  if {$count != [$expected getValue]} {
    lappend wrong "$count spare cells where [$expected getValue] were placed"
  }
  puts "spare cells: $stage: $count cells in [dict size $groups] groups"
  if {[llength $wrong]} {
    error "spare cells: $stage: [join [lrange $wrong 0 9] {; }]"
  }
}
