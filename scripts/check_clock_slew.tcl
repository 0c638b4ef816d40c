# Clock-path slew check

# One mode at one corner in openroad, with its inputs in CHECK_* variables of the environment, which
# scripts/run_clock_checks.py sets for each session.

source [file join [file dirname [info script]] clock_session.tcl]

set mode [setting CHECK_MODE]
set corner [setting CHECK_CORNER]
set design [setting CHECK_DESIGN]
set spef [setting CHECK_SPEF]
set label "$mode $corner"
puts "clock slew: $label: [file tail $design] with [file tail $spef]"

# Read the layout and the corner's views
read_liberty_files
require_file $design
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  foreach lef [setting CHECK_LEFS] {
    require_file $lef
    read_lef $lef
  }
  read_def $design
}
if {[ord::get_db_block] eq "NULL"} {
  cannot_run "$design holds no design"
}

# Record each clock-path slew limit as the SDC sets it
# A limit on a clock without -data_path binds its clock paths too. Limits on ports, pins or the design are
# Liberty-style limits and are left to the electrical checks.
set clock_limits {}
rename ::set_max_transition ::sdc_set_max_transition
proc ::set_max_transition {args} {
  global clock_limits
  set value ""
  set objects {}
  set flags {}
  foreach word $args {
    if {[string match -* $word]} {
      lappend flags $word
    } elseif {$value eq "" && [string is double -strict $word]} {
      set value $word
    } else {
      lappend objects {*}$word
    }
  }
  if {"-data_path" ni $flags && $value ne ""} {
    set edges [expr {"-rise" in $flags ? {rise} : "-fall" in $flags ? {fall} : {rise fall}}]
    foreach object $objects {
      if {[catch {get_name $object} name]} {
        set name $object
      }
      if {[get_clocks -quiet $name] eq ""} continue
      foreach edge $edges {
        set key [list $name $edge]
        if {![dict exists $clock_limits $key] || $value < [dict get $clock_limits $key]} {
          dict set clock_limits $key $value
        }
      }
    }
  }
  uplevel 1 [list ::sdc_set_max_transition {*}$args]
}

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
foreach sdc [setting CHECK_SDC] {
  require_file $sdc
  read_sdc $sdc
}
rename ::set_max_transition {}
rename ::sdc_set_max_transition ::set_max_transition
set clocks [propagate_clocks]

# Add the limit given outside the SDC
set given [setting CHECK_LIMIT none]
if {$given ne "none"} {
  if {![string is double -strict $given] || $given <= 0} {
    cannot_run "CHECK_LIMIT '$given' is no slew in ns"
  }
  foreach name $clocks {
    foreach edge {rise fall} {
      if {![dict exists $clock_limits [list $name $edge]] || $given < [dict get $clock_limits [list $name $edge]]} {
        dict set clock_limits [list $name $edge] $given
      }
    }
  }
}
if {![dict size $clock_limits]} {
  cannot_run "no clock-path slew limit: the SDC sets no set_max_transition -clock_path and none is given"
}
foreach name $clocks {
  set limits {}
  foreach edge {rise fall} {
    if {[dict exists $clock_limits [list $name $edge]]} {
      lappend limits "$edge [dict get $clock_limits [list $name $edge]] ns"
    }
  }
  if {[llength $limits]} {
    puts "clock slew: $label: clock $name limit [join $limits {, }]"
  } else {
    puts "clock slew: $label: clock $name has no clock-path limit in this mode"
  }
}

# Read the parasitics and refuse a clock net left without them
require_file $spef
read_spef $spef
sta::find_timing
refuse_bare_clock_nets $spef

# Read each library's slew measure from its header
# Liberty gives the thresholds between which a slew is measured, 20% and 80% of the swing unless stated, and a
# derate from the tabulated values. The timer reports a pin's slew in its own library's measure, and converts it
# from driver to load where two libraries meet.
proc slew_measure {liberty} {
  set stream [open $liberty]
  set name ""
  set values [dict create lower_rise 20.0 lower_fall 20.0 upper_rise 80.0 upper_fall 80.0 derate 1.0]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*cell\s*\(} $line]} break
    if {$name eq "" && [regexp {^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} continue
    if {[regexp {^\s*slew_(lower|upper)_threshold_pct_(rise|fall)\s*:\s*([^;\s]+)\s*;} $line -> end edge value]} {
      if {![string is double -strict $value]} { cannot_run "unreadable line in $liberty: $line" }
      dict set values ${end}_$edge $value
    } elseif {[regexp {^\s*slew_derate_from_library\s*:\s*([^;\s]+)\s*;} $line -> value]} {
      if {![string is double -strict $value] || $value <= 0} { cannot_run "unreadable line in $liberty: $line" }
      dict set values derate $value
    }
  }
  close $stream
  if {$name eq ""} {
    cannot_run "no library name in $liberty"
  }
  set spans {}
  foreach edge {rise fall} {
    set span [expr {[dict get $values upper_$edge] - [dict get $values lower_$edge]}]
    if {$span <= 0} { cannot_run "slew thresholds of $liberty leave no span" }
    dict set spans $edge [expr {$span / [dict get $values derate]}]
  }
  return [list $name $spans]
}
set measures {}
foreach liberty [setting CHECK_LIBERTY] {
  lassign [slew_measure $liberty] name spans
  dict set measures $name $spans
}

# Compare every slew as the timer reads it
# The timer holds each pin's slew in its own library's measure and compares the SDC's limit with it there. The pad
# library tabulates slews from 10% to 90% of the swing and the SRAMs from 30% to 70% with a derate of 0.5, where the
# standard cells that build the trees use 20% to 80%. A pin of another library that is over the limit is also given
# in the measure of the library that holds most tree pins, for comparison only.
proc pin_library {pin} {
  set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
  if {$cell in {"" NULL} || [$cell liberty_library] eq "NULL"} {
    cannot_run "no Liberty cell for [get_full_name $pin]"
  }
  set name [get_name [$cell liberty_library]]
  if {![dict exists $::measures $name]} {
    cannot_run "no slew measure read for library $name of [get_full_name $pin]"
  }
  return $name
}
set counts {}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
  if {$cell in {"" NULL} || [$cell liberty_library] eq "NULL"} continue
  dict incr counts [get_name [$cell liberty_library]]
}
if {![dict size $counts]} {
  cannot_run "no clock tree pin with a Liberty cell found"
}
set reference [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
foreach edge {rise fall} {
  puts [format "clock slew: %s: slews compared in each pin's own library's measure; %s, which holds most tree pins, spans %.0f%% on the %s edge" \
    $label $reference [dict get $measures $reference $edge] $edge]
}

# Read the slew at every instance pin of every clock tree
# Pad and bond pad pins on a port's net carry the board's edge, not the tree's, so they are left out and counted.
set block [ord::get_db_block]
set checked 0
set board_side 0
set unclocked 0
set violations {}
set worst {}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  set instance [$pin instance]
  set master [[sta::sta_to_db_inst $instance] getMaster]
  if {[string match PAD* [$master getType]] || [string match COVER* [$master getType]]} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]]} {
      incr board_side
      continue
    }
  }
  set pin_clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {![llength $pin_clocks]} {
    incr unclocked
    continue
  }
  incr checked
  set library [pin_library $pin]
  foreach edge {rise fall} {
    set slew [get_property $pin slew_max_$edge]
    if {$slew eq ""} {
      cannot_run "no $edge slew at [get_full_name $pin]"
    }
    set in_reference [expr {$slew * [dict get $measures $reference $edge] / [dict get $measures $library $edge]}]
    foreach name $pin_clocks {
      if {![dict exists $clock_limits [list $name $edge]]} continue
      set limit [dict get $clock_limits [list $name $edge]]
      if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
        dict set worst $name [list $slew [get_full_name $pin] $edge $limit]
      }
      if {$slew > $limit} {
        lappend violations [list $slew [get_full_name $pin] [$master getName] $name $edge $limit $library $in_reference]
      }
    }
  }
}
if {!$checked} {
  cannot_run "no clock tree pin found"
}

# Report
foreach name $clocks {
  if {[dict exists $worst $name]} {
    lassign [dict get $worst $name] slew pin edge limit
    puts [format "clock slew: %s: clock %s worst %.3f ns (%s) at %s, limit %.3f ns" $label $name $slew $edge $pin $limit]
  }
}
foreach violation [lsort -real -decreasing -index 0 $violations] {
  lassign $violation slew pin master name edge limit library in_reference
  set text [format "FAIL clock slew %s: %s (%s) clock %s %s %.4f ns > %.3f ns" $label $pin $master $name $edge $slew $limit]
  if {$library ne $reference} {
    append text [format " in %s's measure (%.0f%% span), %.3f ns in %s's" $library [dict get $measures $library $edge] \
      $in_reference $reference]
  }
  puts $text
}
puts "clock slew: $label: $checked tree pins read, $board_side pad pins on port nets and $unclocked pins without a clock left out"
puts "clock slew: $label: [llength $violations] over the limit"
exit [expr {[llength $violations] ? 1 : 0}]
