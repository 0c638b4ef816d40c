# Core clock arrival by group

# One session at one corner on the routed top, with sign-off's parasitics, in the environment's CHECK_* variables:
# CHECK_DB, CHECK_SPEF and CHECK_PARTITION_LIB, with FLOW_CORNER naming the corner.

source [file join [file dirname [info script]] .. flow matariki_ifl settings.tcl]

proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL cannot run: $name is not set"
    exit 1
  }
  return $::env($name)
}
set database [require CHECK_DB]
set spef [require CHECK_SPEF]
set partition_lib [require CHECK_PARTITION_LIB]
foreach file [list $database $spef $partition_lib] {
  if {![file readable $file]} {
    puts "FAIL cannot run: $file is missing"
    exit 1
  }
}
puts "clock spread: [file tail $database] at the $corner corner with [file tail $spef]"

# Read the layout, its views and parasitics
read_kit_liberty 1
read_liberty $partition_lib
read_db $database
set ::clock_tree_built 1
read_sdc $root/constraints/matariki_ifl_func.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Registers clocked apart: the core outputs' registers for their pin timing, and the line-out divider's rising-edge
# registers, which start clk_lo early
set apart [lmap port $core_output_ports { [port_register $port] getName }]
foreach register [get_cells {u_core.u_lo_tx.divider_phase*}] {
  lappend apart [[sta::sta_to_db_inst $register] getName]
}

# Arrival of one clk_core edge at a pin, from the clock's own propagated paths
proc arrival {pin edge} {
  set edge_time [lindex [[get_clocks clk_core] waveform] [expr {$edge eq "^" ? 0 : 1}]]
  set found ""
  foreach transition {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\d+ \S+ [\^v]max clk_core ([\^v]) \(clock prop\)} [$path tag] -> tag_edge] || $tag_edge ne $edge} continue
      set value [expr {([$path arrival] - $edge_time) * 1e9}]
      if {$found eq "" || $value > $found} { set found $value }
    }
    $paths finish
  }
  return $found
}

# Arrival of the active clk_core edge at each register, by where it stands
# A register behind an inverter takes the falling edge and counts from it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set groups [dict create]
foreach {option tag edge} {-rise_clock ^ rising -fall_clock v falling} {
  foreach pin [all_registers $option clk_core -clock_pins -edge_triggered] {
    set instance [sta::sta_to_db_inst [$pin instance]]
    if {[[$instance getMaster] isBlock]} continue
    set arrival [arrival $pin $tag]
    if {$arrival eq ""} continue
    if {[$instance getName] in $apart} {
      dict lappend groups "clocked apart" $arrival
      continue
    }
    lassign [$instance getLocation] x y
    dict lappend groups "top, [expr {$y > $middle ? {north} : {south}}] half, $edge edge" $arrival
    dict lappend groups "top, all" $arrival
  }
}

# Memory and partition clock pins
foreach pin [get_pins -hierarchical {*/A_CLK */B_CLK u_core.u_rsdec/clk}] {
  set arrival [arrival $pin ^]
  if {$arrival eq ""} continue
  set group [expr {[string match u_core.u_rsdec/* [get_full_name $pin]] ? "partition pin" : "memory clock pins"}]
  dict lappend groups $group $arrival
  puts [format "clock spread: %s at %.3f ns" [get_full_name $pin] $arrival]
}

# Report each group
dict for {group values} $groups {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "clock spread: %-34s %5d sinks, %.3f to %.3f ns, mean %.3f, spread %.3f ns" $group [llength $values] $low $high $mean [expr {$high - $low}]]
}
