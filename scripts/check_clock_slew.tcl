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
  foreach edge {rise fall} {
    set slew [get_property $pin slew_max_$edge]
    if {$slew eq ""} {
      cannot_run "no $edge slew at [get_full_name $pin]"
    }
    foreach name $pin_clocks {
      if {![dict exists $clock_limits [list $name $edge]]} continue
      set limit [dict get $clock_limits [list $name $edge]]
      if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
        dict set worst $name [list $slew [get_full_name $pin] $edge $limit]
      }
      if {$slew > $limit} {
        lappend violations [list $slew [get_full_name $pin] [$master getName] $name $edge $limit]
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
  lassign $violation slew pin master name edge limit
  puts [format "FAIL clock slew %s: %s (%s) clock %s %s %.3f ns > %.3f ns" $label $pin $master $name $edge $slew $limit]
}
puts "clock slew: $label: $checked tree pins read, $board_side pad pins on port nets and $unclocked pins without a clock left out"
puts "clock slew: $label: [llength $violations] over the limit"
exit [expr {[llength $violations] ? 1 : 0}]
