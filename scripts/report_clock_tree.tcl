# Clock insertion delay and skew

# One mode at one corner in sta, flat across the levels, with its inputs in CHECK_* variables of the environment,
# which scripts/run_clock_checks.py sets for each session.

source [file join [file dirname [info script]] clock_session.tcl]

set mode [setting CHECK_MODE]
set corner [setting CHECK_CORNER]
set top [setting CHECK_TOP]
set label "$mode $corner"
puts "clock tree: $label: $top"

# Link the levels' netlists
read_liberty_files
foreach netlist [setting CHECK_NETLISTS] {
  require_file $netlist
  read_verilog $netlist
}
link_design $top
set boxes {}
foreach cell [get_cells -hierarchical *] {
  if {[$cell is_leaf] && [$cell liberty_cell] eq "NULL"} {
    lappend boxes [get_full_name $cell]
  }
}
if {[llength $boxes]} {
  cannot_run "[llength $boxes] instances have neither a netlist nor a Liberty view, such as [lrange $boxes 0 2]"
}

# Read the top's parasitics and each partition's under its instance
set spef_files {}
foreach spef [setting CHECK_SPEF] {
  require_file $spef
  read_spef $spef
  lappend spef_files $spef
}
set blocks {}
foreach entry [setting CHECK_BLOCK_SPEF none] {
  if {$entry eq "none"} continue
  if {![regexp {^([^=]+)=(.+)$} $entry -> instance spef]} {
    cannot_run "partition parasitics '$entry' are not INSTANCE=FILE"
  }
  if {[get_cells -quiet $instance] eq ""} {
    cannot_run "no instance $instance in $top"
  }
  require_file $spef
  read_spef -path $instance $spef
  lappend spef_files $spef
  lappend blocks $instance
}

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
foreach sdc [setting CHECK_SDC] {
  require_file $sdc
  read_sdc $sdc
}
set clocks [propagate_clocks]
sta::find_timing
refuse_bare_clock_nets $spef_files

# Latency of the clock edge that a sink is active on
# Each path tag names its clock and that clock's edge, so only propagated clock paths from the wanted edge count.
proc latency {pin clock edge} {
  set waveform [[get_clocks $clock] waveform]
  set edge_time [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]
  set vertex [lindex [$pin vertices] 0]
  set found ""
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {![regexp {^\d+ \S+ [\^v]max (\S+) ([\^v]) \(clock prop\)} $tag -> tag_clock tag_edge]} continue
      if {$tag_clock ne $clock || $tag_edge ne $edge} continue
      set value [expr {([$path arrival] - $edge_time) * 1e9}]
      if {$found eq "" || $value > $found} {
        set found $value
      }
    }
    $paths finish
  }
  return $found
}

# Tell whether any clock reaches a pin on a propagated path
# The register list of a clock also holds registers behind a clock multiplexer that the mode's case analysis turns to
# another clock, and those are sinks of that other clock only.
proc propagated_clock_at {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found 0
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      if {[string match "*(clock prop)*" [[$paths next] tag]]} { set found 1 }
    }
    $paths finish
  }
  return $found
}

# A memory counts as a macro, since without a LEF the timer marks it only as a memory
# A two-port memory also lists both of its clock pins under each of its two clocks.
proc is_macro_cell {cell} {
  expr {[get_property $cell is_macro] || [get_property $cell is_memory]}
}

proc summary {values} {
  set count [llength $values]
  if {!$count} {
    return {}
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  list $count [format %.3f $low] [format %.3f $mean] [format %.3f $high] [format %.3f [expr {$high - $low}]]
}

# Registers clocked apart on purpose, such as those at ports with pin timing, which are reported on their own
set apart [setting CHECK_APART none]
foreach register $apart {
  if {$register ne "none" && [get_cells -quiet $register] eq ""} {
    cannot_run "no register $register to report apart"
  }
}

# Gather the sinks of each clock by level
# Registers count by the edge they are clocked on. Macro clock pins are listed apart, because the SRAMs may be clocked
# ahead of their registers on purpose, and a timing model's clock pin is no register.
foreach clock $clocks {
  set groups [dict create all {} top {} macros {}]
  foreach block $blocks {
    dict set groups $block {}
  }
  set missing {}
  foreach {option edge} {-rise_clock ^ -fall_clock v} {
    foreach pin [all_registers $option $clock -clock_pins -edge_triggered] {
      if {[is_macro_cell [$pin instance]]} continue
      set value [latency $pin $clock $edge]
      if {$value eq "" && ![propagated_clock_at $pin]} {
        lappend missing [get_full_name $pin]
        continue
      }
      if {$value eq ""} continue
      set name [get_full_name $pin]
      if {[lsearch -exact $apart [get_full_name [$pin instance]]] >= 0} {
        dict lappend groups apart $value
        continue
      }
      set group top
      foreach block $blocks {
        if {[string first "$block/" $name] == 0} {
          set group $block
        }
      }
      dict lappend groups $group $value
      dict lappend groups all $value
    }
  }
  foreach cell [get_cells -hierarchical *] {
    if {![is_macro_cell $cell]} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![sta::is_clock $pin]} continue
      set value [latency $pin $clock ^]
      if {$value ne ""} {
        dict lappend groups macros $value
      }
    }
  }
  if {[llength $missing]} {
    cannot_run "clock $clock reaches [llength $missing] register clock pins by no propagated path, such as [lrange $missing 0 2]"
  }
  dict for {group values} $groups {
    set figures [summary $values]
    if {![llength $figures]} continue
    lassign $figures count low mean high skew
    puts "clock tree: $label: clock $clock $group: $count sinks, latency $low to $high ns (mean $mean), skew $skew ns"
    puts "row: $mode $corner $clock $group $count $low $mean $high $skew"
  }
}
puts "clock tree: $label: done"
