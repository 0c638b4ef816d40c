# Clock arrival and slack figures of one timing session

# Text of a report command
proc report_text {args} {
  sta::redirect_string_begin
  set failed [catch { uplevel 1 $args } message]
  set text [sta::redirect_string_end]
  if {$failed} { error $message }
  return $text
}

# Latency of a clock edge at a register or macro clock pin, midway between early and late
# The pin's rising transition is taken, and its time counts from the clock edge that launched it, so a register
# behind an inverter counts from the falling edge.
proc pin_latency {scene clock pin} {
  set options [expr {$scene eq "" ? {} : [list -scene $scene]}]
  set text [report_text report_arrival {*}$options -digits 6 $pin]
  set waveform [lmap time [[get_clocks $clock] waveform] { expr {$time > 1e-3 ? $time : $time * 1e9} }]
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) ([\^v])\) r (-?[0-9][0-9.e+-]*):(-?[0-9][0-9.e+-]*)} $line -> name mark early late]
        && $name eq $clock} {
      set edge [lindex $waveform [expr {$mark eq "^" ? 0 : 1}]]
      return [list [expr {($early + $late) / 2 - $edge}] $mark]
    }
  }
  return {}
}

# Register clock pins of a clock, without macros and without cells that drive a clock (gates, dividers)
proc clock_sinks {clock} {
  set found {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} { set drives_clock 1 }
    }
    if {!$drives_clock} { lappend found $pin }
  }
  return $found
}

# Instances reached from a clock gate's output through buffers and inverters
proc gated_instances {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set instance [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$instance getMaster] getName]]} {
        foreach output [$instance getITerms] {
          if {[$output isOutputSignal]} { lappend nets [$output getNet] }
        }
      } else {
        dict set found [$instance getName] 1
      }
    }
  }
  return $found
}

# Branches of the core clock: halves of the tree, gated branches, the core outputs' own branch and the falling edge
proc core_branches {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set apart {}
  foreach port $::core_output_ports { dict set apart [[port_register $port] getName] 1 }
  set gates {}
  foreach instance [$block getInsts] {
    if {[regexp {^sg13g2_s?lgcp_} [[$instance getMaster] getName]]} {
      dict set gates [regsub {\.u_gate$} [$instance getName] {}] [gated_instances $instance]
    }
  }
  set branches {}
  foreach pin [clock_sinks clk_core] {
    set instance [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set name [$instance getName]
    if {[dict exists $apart $name]} {
      dict lappend branches "core output branch" $pin
      continue
    }
    lassign [$instance getLocation] x y
    dict lappend branches [expr {$y > $middle ? "north half" : "south half"}] $pin
    set gate "free-running"
    dict for {gate_name members} $gates {
      if {[dict exists $members $name]} { set gate "behind $gate_name" }
    }
    dict lappend branches $gate $pin
  }
  dict set branches "partition clock pin" [get_pins -quiet u_core.u_rsdec/clk]
  dict set branches "SRAM clock pins" [get_pins -quiet -hierarchical {*u_macro/A_CLK *u_macro/B_CLK}]
  return $branches
}

# Mean of a list of numbers as a figure line, or nothing for an empty list
proc mean_line {values args} {
  if {![llength $values]} { return {} }
  list [join [concat latency $args [format %.4f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] [llength $values]] \t]
}

# Write the mean latency of each branch and clock, and the worst slack of each path group, at each scene
# The core clock counts its rising-edge registers only: the timer's early arrival of its falling edge at the pad
# comes from the divided clock's definition and lies before the edge. Ideal clocks have no latency to compare, since
# an arrival at a clock pin then still counts the untreed net that the checks leave out.
proc write_figures {file stage side scenes propagated {sinks 0}} {
  set output [open $file w]
  set branches [expr {$propagated ? [core_branches] : {}}]
  foreach {scene corner} $scenes {
    puts "correlation: $stage, $side, $corner corner"

    # Core clock by branch
    set latency {}
    dict for {branch pins} $branches {
      set values {}
      foreach pin $pins {
        set name [get_full_name $pin]
        if {![dict exists $latency $name]} { dict set latency $name [pin_latency $scene clk_core $pin] }
        lassign [dict get $latency $name] value mark
        if {$mark eq "^"} { lappend values $value }
      }
      foreach line [mean_line $values $stage $side $corner clk_core $branch] { puts $output $line }
    }

    # Every clock on all its registers, the core clock on its rising-edge ones
    foreach clock [expr {$propagated ? [lsort [lmap clock [all_clocks] { get_name $clock }]] : {}}] {
      set values {}
      foreach pin [clock_sinks $clock] {
        set found [pin_latency $scene $clock $pin]
        if {![llength $found] || ($clock eq "clk_core" && [lindex $found 1] ne "^")} continue
        lappend values [lindex $found 0]
        if {$sinks && $clock eq "clk_core"} {
          puts $output [join [list sink $stage $side $corner $clock [get_full_name $pin] [format %.6f [lindex $found 0]]] \t]
        }
      }
      set label [expr {$clock eq "clk_core" ? "rising-edge registers" : "all registers"}]
      foreach line [mean_line $values $stage $side $corner $clock $label] { puts $output $line }
    }

    # Worst slack of each path group
    set options [expr {$scene eq "" ? {} : [list -scenes $scene]}]
    foreach {delay check} {max setup min hold} {
      set text [report_text report_checks {*}$options -path_delay $delay -group_path_count 1 -format end -digits 4]
      set group ""
      foreach line [split $text \n] {
        if {[regexp {^(max|min)_delay/(setup|hold) group (.+)$} $line -> - - name]} {
          set group [string trim $name]
        } elseif {$group ne "" && [regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
          puts $output [join [list slack $stage $side $corner $check $group $slack] \t]
          set group ""
        }
      }
    }
  }
  close $output
  puts "correlation: figures in $file"
}
