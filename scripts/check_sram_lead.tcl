# SRAM clock lead

# One level at one corner on its final layout, in the environment's LEAD_* variables, with FLOW_CORNER naming the
# corner. LEAD_SPEF names sign-off's parasitics, or is "extract" to extract them in this session.

source [file join [file dirname [info script]] .. flow common settings.tcl]
source [file join [file dirname [info script]] clock_session.tcl]
set_thread_count [setting THREADS 4]

set level [setting LEAD_LEVEL]
set database [setting LEAD_DB]
set sdc [setting LEAD_SDC]
set spef [setting LEAD_SPEF]
set partition_lib [setting LEAD_PARTITION_LIB none]
set low [setting LEAD_LOW]
set high [setting LEAD_HIGH]
set work [setting LEAD_WORK]
foreach file [concat $database $sdc [expr {$partition_lib eq "none" ? {} : $partition_lib}] \
  [expr {$spef eq "extract" ? {} : $spef}]] {
  require_file $file
}
puts "sram lead: $level $corner: [file tail $database] with [expr {$spef eq "extract" ? "parasitics extracted here" : $spef}]"

# Read the layout, its views and the functional constraints on the built tree
read_kit_liberty 1
if {$partition_lib ne "none"} {
  read_liberty $partition_lib
}
read_db $database
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
read_sdc $sdc
set clocks [propagate_clocks]

# Read the parasitics
# The extraction only reaches the timer through a SPEF file, so it is written and read back as sign-off's would be.
if {$spef eq "extract"} {
  file mkdir $work
  set spef [file join $work ${level}_$corner.spef]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef
refuse_bare_clock_nets $spef

# Find the SRAM clock pins
set pins {}
foreach cell [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach name {A_CLK B_CLK} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {$pin ne ""} {
      lappend pins $pin
    }
  }
}
if {![llength $pins]} {
  cannot_run "no SRAM clock pin in $database"
}

# Rising-edge arrival of each clock at a pin, midway between early and late
# Every line of the report must read as a clock edge's rise and fall arrivals, so that no clock goes unseen. A clock
# that reaches the pin inverted has no rising arrival and is left out.
proc pin_arrivals {pin} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  set found {}
  foreach line [split [string trim $text] "\n"] {
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> clock edge early late]} {
      puts "FAIL sram lead: unparsed arrival at [get_full_name $pin]: $line"
      exit 1
    }
    if {$edge ne "^" || ($early eq "---" && $late eq "---")} continue
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      puts "FAIL sram lead: unparsed arrival of $clock at [get_full_name $pin]: $line"
      exit 1
    }
    set rise [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
    dict set found $clock [expr {($early + $late) / 2.0 - $rise}]
  }
  return $found
}

# Count each clock's rising-edge registers, as sign-off's procedure chooses them
# Macros and the clock gates and dividers, whose outputs are clocks, are no sinks of the tree.
set register_counts [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_macro]} continue
  if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
  foreach clock [dict keys [pin_arrivals $pin]] {
    dict incr register_counts $clock
  }
}

# Mean rising-edge arrival of a clock's registers at this level
# Sign-off's procedure leaves out a register whose arrival it can't read, and gives 0 for a clock without one, so its
# count of registers is held against the count above.
proc register_mean {clock} {
  if {[info exists ::register_means($clock)]} {
    return $::register_means($clock)
  }
  set expected [expr {[dict exists $::register_counts $clock] ? [dict get $::register_counts $clock] : 0}]
  set sinks [::clock_arrival::sinks $clock]
  set counted [expr {[dict size $sinks] ? [dict size [lindex [dict values $sinks] 0]] : 0}]
  if {$expected == 0 || $counted != $expected} {
    puts "FAIL sram lead: $clock has $expected rising-edge registers, of which the procedure reads $counted"
    exit 1
  }
  set ::register_means($clock) [list [mean_clock_arrival $clock] $counted]
  return $::register_means($clock)
}

# Measure each pin's lead on its clock's registers
set outside 0
set lines 0
foreach pin $pins {
  set name [get_full_name $pin]
  set arrivals [pin_arrivals $pin]
  if {![dict size $arrivals]} {
    puts "FAIL sram lead: $level $corner $name has no clock arrival"
    incr outside
    continue
  }
  dict for {clock arrival} $arrivals {
    lassign [register_mean $clock] mean count
    set lead [expr {$mean - $arrival}]
    set verdict [expr {$lead >= $low && $lead <= $high ? "pass" : "outside $low to $high ns"}]
    set line [format "sram lead: %s %s %-44s %-9s pin %.3f ns, registers %.3f ns (%d), lead %.3f ns, %s" \
      $level $corner $name $clock $arrival $mean $count $lead $verdict]
    if {$verdict ne "pass"} {
      set line "FAIL $line"
      incr outside
    }
    puts $line
    incr lines
  }
}

# Give the verdict
if {$outside} {
  puts "FAIL sram lead: $level $corner: $outside of $lines leads outside $low to $high ns"
  exit 1
}
puts "sram lead: $level $corner: PASS, $lines leads within $low to $high ns"
