# Chip top power grid check

source [file dirname [info script]]/settings.tcl
load_stage 3_pdn

# Check each supply net from its pads to every macro pin
# Standard cells are not placed yet, so only the grid, the SRAMs and the partition are judged.
set failed {}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $build/grid_$net.rpt} message]} {
    puts "grid: $net fails: $message"
    lappend failed $net
  } else {
    puts "grid: $net connected"
  }
}

# Count the macro supply pins that no grid shape reaches
set block [ord::get_db_block]
set open_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} continue
    set reached 0
    foreach geometry [$iterm getGeometries] {
      lassign $geometry pin_layer pin_box
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia]} {
            set via [expr {[$wire getBlockVia] ne "NULL" ? [$wire getBlockVia] : [$wire getTechVia]}]
            set layer [$via getBottomLayer]
          } else {
            set layer [$wire getTechLayer]
          }
          if {$layer ne $pin_layer} continue
          if {[$wire xMin] <= [$pin_box xMax] && [$wire xMax] >= [$pin_box xMin] &&
              [$wire yMin] <= [$pin_box yMax] && [$wire yMax] >= [$pin_box yMin]} {
            set reached 1
            break
          }
        }
        if {$reached} break
      }
      if {$reached} break
    }
    if {!$reached} {
      puts "grid: no via reaches [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_pins
    }
  }
}
puts "grid: $open_pins macro supply pins unreached"

if {[llength $failed] || $open_pins} { error "power grid check failed" }
