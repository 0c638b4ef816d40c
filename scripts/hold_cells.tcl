# Hold cells by end point

source [file join [file dirname [info script]] clock_session.tcl]

# Take the level's settings, the top's by default
# The partition's one SDC takes its mode from IFL_MODE, as its sign-off configuration sets it.
set level [setting HOLD_LEVEL matariki_ifl]
set mode [setting HOLD_MODE func]
if {$level eq "ifl_rsdec"} {
  set root [file normalize [file join [file dirname [info script]] ..]]
  source $root/flow/common/settings.tcl
  source $root/flow/ifl_rsdec/settings.tcl
  set partition_lib none
  set sdc $root/constraints/ifl_rsdec.sdc
  set ::env(IFL_MODE) $mode
} else {
  source [file join [file dirname [info script]] .. flow matariki_ifl settings.tcl]
  set partition_lib [setting HOLD_PARTITION_LIB]
  set sdc $root/constraints/matariki_ifl_$mode.sdc
}

set database [setting HOLD_DB]
set spef [setting HOLD_SPEF none]
set stage_logs [setting HOLD_LOGS none]
set samples [setting HOLD_SAMPLES 3]
set causes_file [setting HOLD_CAUSES none]
set sessions_files [setting HOLD_SESSIONS none]
foreach file [concat $database [expr {$partition_lib eq "none" ? {} : $partition_lib}] $sdc [expr {$spef eq "none" ? {} : $spef}]] {
  require_file $file
}
puts "hold cells: [file tail $database], $mode mode at the $corner corner"

# Read the layout, its views, the mode's constraints and the parasitics
read_kit_liberty 1
if {$partition_lib ne "none"} {
  read_liberty $partition_lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$spef ne "none"} {
  read_spef $spef
  puts "hold cells: parasitics from [file tail $spef]"
} else {
  # Write the extraction and read it back, because the timer sees extracted wires only through a SPEF file
  set extracted [file join [setting HOLD_WORK build/review] ${level}_${mode}_$corner.spef]
  file mkdir [file dirname $extracted]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $extracted
  read_spef $extracted
  puts "hold cells: parasitics extracted in this session"
}
set block [ord::get_db_block]

# Collect the hold cells, which repair names by a rising count
proc is_hold_cell {inst} {
  regexp {^hold\d+$} [$inst getName]
}
set hold_cells {}
foreach inst [$block getInsts] {
  if {[is_hold_cell $inst]} {
    lappend hold_cells [list [string range [$inst getName] 4 end] $inst]
  }
}
set hold_cells [lsort -integer -index 0 $hold_cells]
if {![llength $hold_cells]} {
  cannot_run "no hold cell in $database"
}
puts "hold cells: [llength $hold_cells] in the layout"

# Give each cell the stage that inserted it
# The count runs on from stage to stage, so the stages' logs, read in flow order, share out the cells by number.
set stage_of [dict create]
set stages {}
if {$stage_logs ne "none"} {
  set shares {}
  set total 0
  foreach log $stage_logs {
    require_file $log
    set channel [open $log]
    set inserted 0
    foreach {match count} [regexp -all -inline {Inserted (\d+) hold buffers} [read $channel]] {
      incr inserted $count
    }
    close $channel
    lappend shares [file rootname [file tail $log]] $inserted
    incr total $inserted
  }
  if {$total == [llength $hold_cells]} {
    set index 0
    foreach {stage inserted} $shares {
      lappend stages $stage
      foreach entry [lrange $hold_cells $index [expr {$index + $inserted - 1}]] {
        dict set stage_of [lindex $entry 1] $stage
      }
      incr index $inserted
    }
  } else {
    puts "hold cells: the logs insert $total cells where the layout holds [llength $hold_cells], so stages are not told apart"
  }
}

# Walk from a cell through hold cells and repeaters to the pins that its chain ends on
# Repair also puts plain buffers and inverters behind hold cells. The ADC delay lines are end points, not repeaters.
proc passes_on {inst} {
  if {[is_hold_cell $inst]} { return 1 }
  if {[string match u_core.u_adc_rx.*u_delay* [$inst getName]]} { return 0 }
  regexp {^sg13g2_(buf|inv|dlygate4sd[12])_\d+$} [[$inst getMaster] getName]
}
proc final_loads {inst} {
  set found {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[passes_on [$iterm getInst]]} {
        set found [concat $found [final_loads [$iterm getInst]]]
      } else {
        lappend found $iterm
      }
    }
    set found [concat $found [[$output getNet] getBTerms]]
  }
  return $found
}

# Name the class and detail of one end point
proc sram_group {pin} {
  set groups {ADDR address DIN data BM "bit mask" WEN "write enable" REN "read enable" MEN "memory enable"}
  if {[regexp {^([AB])_(BIST_)?([A-Z]+)} $pin -> port bist field] && [dict exists $groups $field]} {
    return "port $port [expr {$bist ne {} ? {BIST } : {}}][dict get $groups $field]"
  }
  return $pin
}
proc unit_of {name} {
  if {[regexp {^(u_core\.u_[a-z_]+)} $name -> unit]} { return $unit }
  if {$::level eq "ifl_rsdec" && [string first . $name] < 0} { return "ifl_rsdec" }
  return [lindex [split $name .] 0]
}
proc end_class {load} {
  if {[string match *dbBTerm* $load]} {
    return [list [expr {$::level eq "ifl_rsdec" ? "port" : "pad"}] "port [$load getName]"]
  }
  set inst [$load getInst]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set pin [[$load getMTerm] getName]
  if {[string match RM_IHPSG13_* $master]} {
    return [list SRAM "[string map {u_core. {} .u_macro {}} $name] [sram_group $pin]"]
  }
  if {[[$inst getMaster] isBlock]} {
    return [list partition "[string map {u_core. {}} $name] [regsub {\[\d+\]$} $pin {}]"]
  }
  if {[string match u_core.u_adc_rx.*u_delay* $name]} {
    return [list "ADC delay line" [expr {[string match *frame* $name] ? "frame" : "data"}]]
  }
  if {[string match sg13g2_IOPad* $master]} {
    return [list pad [regsub {\.u_pad$} [string map {u_pad_ {}} $name] {}]]
  }
  if {$pin in {RESET_B SET_B}} {
    return [list other "reset pin in [unit_of $name]"]
  }
  if {$pin in {SCD SCE}} {
    return [list "scan input" "[unit_of $name] $pin"]
  }
  if {$pin eq "D" && ([$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL")} {
    return [list "flip-flop D" [unit_of $name]]
  }
  return [list other "logic gate"]
}

# Sort every hold cell into the class of its chain's end points
# A cell whose chain ends in more than one class counts under the first of them in the table's order.
set class_order {SRAM "flip-flop D" "scan input" "ADC delay line" pad port partition other}
set table [dict create]
set class_of [dict create]
set end_points [dict create]
set end_point_cells [dict create]
set mixed 0
foreach entry $hold_cells {
  set inst [lindex $entry 1]
  set loads [lmap load [final_loads $inst] { list {*}[end_class $load] $load }]
  if {![llength $loads]} {
    set loads {{other "no load" ""}}
  }
  set chosen ""
  foreach class $class_order {
    set chosen [lsearch -inline -exact -index 0 $loads $class]
    if {$chosen ne ""} break
  }
  if {[llength [lsort -unique [lmap load $loads { lindex $load 0 }]]] > 1} { incr mixed }
  set stage [expr {[dict exists $stage_of $inst] ? [dict get $stage_of $inst] : "all"}]
  dict incr table [list {*}[lrange $chosen 0 1] $stage]
  dict set class_of [$inst getName] [lrange $chosen 0 1]

  # Keep the end points of the chosen class, which the cell serves, apart from the gates that share its nets
  foreach load $loads {
    lassign $load class detail pin
    if {$class ne [lindex $chosen 0] || $pin eq ""} continue
    set key [expr {[string match *dbBTerm* $pin] ? "port [$pin getName]" : "[[$pin getInst] getName]/[[$pin getMTerm] getName]"}]
    dict set end_points $key $load
    dict lappend end_point_cells $key [$inst getName]
  }
}

# Print the count by class and stage
set columns [expr {[llength $stages] ? $stages : {all}}]
set header [format "%-16s %-40s" class detail]
foreach stage $columns { append header [format " %15s" $stage] }
puts "hold cells: count by end point"
puts "$header   total"
foreach class $class_order {
  set details [lsort -unique [lmap key [dict keys $table] { if {[lindex $key 0] ne $class} continue; lindex $key 1 }]]
  set class_total 0
  foreach detail $details {
    set line [format "%-16s %-40s" $class $detail]
    set row_total 0
    foreach stage $columns {
      set count [expr {[dict exists $table [list $class $detail $stage]] ? [dict get $table [list $class $detail $stage]] : 0}]
      append line [format " %15d" $count]
      incr row_total $count
    }
    puts [format "%s %7d" $line $row_total]
    incr class_total $row_total
  }
  if {[llength $details]} {
    puts [format "%-16s %-40s %[expr {16 * [llength $columns] + 7}]d" $class "all" $class_total]
  }
}
set line [format "%-16s %-40s" total ""]
foreach stage $columns {
  set sum 0
  dict for {key count} $table { if {[lindex $key 2] eq $stage} { incr sum $count } }
  append line [format " %15d" $sum]
}
puts [format "%s %7d" $line [llength $hold_cells]]
puts "hold cells: $mixed cells end in more than one class"

# Read the early clock arrival of one edge at a pin, and the clock that reaches a register's clock pin
proc in_ns {seconds} {
  expr {$seconds * 1e9}
}
proc clock_arrival {pin clock edge} {
  set found ""
  foreach transition {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $transition min]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\d+ \S+ [\^v]min (\S+) ([\^v])} [$path tag] -> name tag_edge]} continue
      if {$name ne $clock || $tag_edge ne $edge} continue
      if {$found eq "" || [$path arrival] < $found} { set found [$path arrival] }
    }
    $paths finish
  }
  return $found
}
proc pin_clock {pin} {
  set found ""
  foreach transition {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $transition min]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\d+ \S+ [\^v]min (\S+) \^ \(clock prop\)} [$path tag] -> name]} continue
      set latency [in_ns [expr {[$path arrival] - [lindex [[get_clocks $name] waveform] 0]}]]
      if {$found eq "" || $latency < [lindex $found 1]} { set found [list $name $latency] }
    }
    $paths finish
  }
  return $found
}
proc register_clock_pin {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} { return "" }
  set name [get_property $pin lib_pin_name]
  set candidates [expr {[string match {[AB]_*} $name] ? [list "[string index $name 0]_CLK"] : {CLK GATE clk}}]
  foreach candidate $candidates {
    set clock_pin [get_pins -quiet [get_full_name $cell]/$candidate]
    if {$clock_pin ne ""} { return $clock_pin }
  }
  return ""
}

# Split a hold path into its clocks, its own delay, its hold cells' delay and the check's requirement
# Path points count from the launching clock's first edge of their kind and leave out the clock network, so both
# registers' early clock arrivals are read at their clock pins. Every figure is in ns from the capturing edge: the
# launch, the capturing clock's early arrival, the derating that pessimism removal leaves on the capturing clock,
# the library hold with the uncertainty, and what the launching and capturing edges differ by beyond that.
proc edge_time {clock edge} {
  lindex [[get_clocks $clock] waveform] [expr {$edge eq "^" ? 0 : 1}]
}
proc path_figures {path_end} {
  set points [get_property $path_end points]
  set first [lindex $points 0]
  set last [lindex $points end]
  if {![regexp {^\d+ \S+ [\^v]min (\S+) ([\^v])} [$first tag] -> clock edge]} { return "" }
  set start [get_property $path_end startpoint]
  set port [expr {[get_ports -quiet [get_full_name $start]] ne ""}]
  set launch_arrival [$first arrival]
  set clock_pin [expr {$port ? "" : [register_clock_pin $start]}]
  if {$clock_pin ne ""} {
    set arrival [clock_arrival $clock_pin $clock $edge]
    if {$arrival ne ""} { set launch_arrival $arrival }
  }
  set launch [in_ns [expr {$launch_arrival - [edge_time $clock $edge]}]]

  # Capturing clock, late as the check takes it and early as it reaches the pin
  set target [$path_end target_clk_path]
  set capture_edge [$path_end target_clk_time]
  set late [in_ns [expr {[$path_end target_clk_arrival] - $capture_edge}]]
  set early $late
  if {$target ne "NULL" && [regexp {^\d+ \S+ [\^v]max (\S+) ([\^v])} [$target tag] -> capture_clock capture_clock_edge]} {
    set arrival [clock_arrival [$target pin] $capture_clock $capture_clock_edge]
    if {$arrival ne ""} { set early [in_ns [expr {$arrival - [edge_time $capture_clock $capture_clock_edge]}]] }
  }
  set crpr [in_ns [$path_end crpr]]
  set requirement [in_ns [expr {[$path_end data_required_time] - [$path_end target_clk_arrival]}]]

  # Hold cells on the path, each with the wire that it drives
  set cells {}
  set delay 0.0
  for {set index 1} {$index + 1 < [llength $points]} {incr index} {
    set pin [[lindex $points $index] pin]
    set cell [get_cells -of_objects $pin]
    if {![regexp {^hold\d+$} [get_full_name $cell]] || [get_property $pin direction] ne "output"} continue
    lappend cells [get_full_name $cell]
    set delay [expr {$delay + [[lindex $points $index+1] arrival] - [[lindex $points $index-1] arrival]}]
  }
  set own [in_ns [expr {[$last arrival] - $launch_arrival - $delay}]]
  set delay [in_ns $delay]
  set slack [get_property $path_end slack]
  dict create start [get_full_name $start] port $port end [get_full_name [get_property $path_end endpoint]] \
    launch $launch capture $early derating [expr {$late - $early + $crpr}] hold [expr {$requirement - $crpr}] \
    data $own delay $delay cells $cells slack $slack bare [expr {$slack - $delay}] \
    edges [expr {[in_ns [expr {[$path_end data_arrival_time] - $capture_edge}]] - $launch - $own - $delay}]
}

# Name what the hold cells make up for
# An input port's path is held by its budget. A register's path that would pass with both clocks arriving together
# fails for the capturing clock's lag, and one that would still fail is a short path: its own delay is below the
# library hold, the uncertainty and the derating. A path that passes without its cells by the flow's hold margin
# needs none in this mode.
proc cause_of {figures} {
  set bare [dict get $figures bare]
  if {$bare >= $::hold_margin} { return "none" }
  if {$bare >= 0.0} { return "margin only" }
  if {[dict get $figures port]} { return "input budget" }
  set lag [expr {[dict get $figures capture] - [dict get $figures launch]}]
  if {$lag > 0.0 && $lag >= -$bare} { return "clock arrival" }
  return "short path"
}

# Time the worst hold path of every end point in this mode, and its worst setup path
# A path into a timing check is taken to its pin. One into a gate, a delay line or a pad runs on to the check or
# port behind it.
proc worst_path {args} {
  set path_ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  expr {[llength $path_ends] ? [lindex $path_ends 0] : ""}
}
proc slack_text {path_end} {
  expr {$path_end eq "" ? "-" : [format %.3f [get_property $path_end slack]]}
}
set timed [dict create]
set untimed 0
dict for {key load} $end_points {
  lassign $load class detail pin
  set object [expr {[string match *dbBTerm* $pin] ? [get_ports [$pin getName]] : [sta::db_to_sta_pin $pin]}]
  set direction [expr {$class in {"ADC delay line" pad} || $detail eq "logic gate" ? "-through" : "-to"}]
  set hold_path [worst_path $direction $object -path_delay min]
  if {$hold_path eq ""} {
    incr untimed
    continue
  }
  set figures [path_figures $hold_path]
  if {$figures eq ""} {
    incr untimed
    continue
  }
  dict set figures class $class
  dict set figures detail $detail
  dict set figures key $key
  dict set figures cause [cause_of $figures]
  dict set figures setup [slack_text [worst_path $direction $object -path_delay max]]
  dict set timed $key $figures
}
puts "hold cells: [dict size $timed] end points timed in $mode mode, $untimed without a path in this mode"

# Give each cell the cause of the path through it that needs the largest share of its hold delay
set cell_cause [dict create]
dict for {key figures} $timed {
  if {![llength [dict get $figures cells]]} continue
  set share [expr {($hold_margin - [dict get $figures bare]) / max([dict get $figures delay], 1e-3)}]
  foreach cell [dict get $figures cells] {
    if {![dict exists $cell_cause $cell] || $share > [lindex [dict get $cell_cause $cell] 1]} {
      dict set cell_cause $cell [list [dict get $figures cause] $share]
    }
  }
}

# Summarize each class
# The figures are means over the class's end points, as above. Bare is the worst slack without the hold cells and
# setup the worst setup slack at the same end points.
puts "hold cells: by class in $mode mode at the $corner corner"
puts [format "%-16s %5s %8s %8s %8s %8s %8s %8s %8s %8s %8s  %s" class ends launch capture derating hold data delay slack bare \
  setup "cells by cause"]
foreach class $class_order {
  set rows [lmap figures [dict values $timed] { if {[dict get $figures class] ne $class} continue; set figures }]
  if {![llength $rows]} continue
  set means {}
  foreach field {launch capture derating hold data delay slack} {
    lappend means [expr {[tcl::mathop::+ {*}[lmap figures $rows { dict get $figures $field }]] / [llength $rows]}]
  }
  set setups [lmap figures $rows { if {[dict get $figures setup] eq "-"} continue; dict get $figures setup }]
  set causes [dict create]
  foreach entry $hold_cells {
    set cell [[lindex $entry 1] getName]
    if {[lindex [dict get $class_of $cell] 0] ne $class} continue
    dict incr causes [expr {[dict exists $cell_cause $cell] ? [lindex [dict get $cell_cause $cell] 0] : "no path"}]
  }
  puts [format "%-16s %5d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8s  %s" $class [llength $rows] {*}$means \
    [tcl::mathfunc::min {*}[lmap figures $rows { dict get $figures bare }]] \
    [expr {[llength $setups] ? [format %.3f [tcl::mathfunc::min {*}$setups]] : "-"}] \
    [join [lmap {cause count} $causes { string cat $count " " $cause }] {, }]]
}

# Show the end points with the most hold delay in each class, one of each detail
puts "hold cells: end points with the most hold delay in $mode mode at the $corner corner"
puts [format "%-16s %-52s %-44s %5s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s  %s" class "end point" start cells launch capture \
  derating hold data delay edges slack bare setup cause]
foreach class $class_order {
  set rows [lmap figures [dict values $timed] { if {[dict get $figures class] ne $class} continue; list [dict get $figures delay] $figures }]
  set shown {}
  foreach row [lsort -real -decreasing -index 0 $rows] {
    set figures [lindex $row 1]
    if {[dict get $figures detail] in $shown} continue
    lappend shown [dict get $figures detail]
    set end [dict get $figures key]
    if {[dict get $figures end] ne [string map {\\ {}} $end]} { append end " -> [dict get $figures end]" }
    puts [format "%-16s %-52s %-44s %5d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8s  %s" $class $end \
      [dict get $figures start] [llength [dict get $figures cells]] {*}[lmap field {launch capture derating hold data delay edges slack bare} {
        dict get $figures $field }] [dict get $figures setup] [dict get $figures cause]]
    if {[llength $shown] >= $samples} break
  }
}

# Weigh an earlier clock at each memory port
# Bringing a port's clock earlier by a lead gives its inputs' hold that much, and takes it from their setup and from
# the hold of the read paths. A chain keeps as many cells next to its end point as bring its slack to the flow's
# hold margin, and a cell that no chain keeps can go. Arrivals are the early ones, at the port's clock pin, at the registers that launch into it and at
# those that capture its reads.
proc removable {ends lead} {
  set all {}
  set kept {}
  foreach figures $ends {
    set chain [dict get $figures cells]
    if {![llength $chain]} continue
    set step [expr {[dict get $figures delay] / [llength $chain]}]
    set short [expr {$::hold_margin - [dict get $figures bare] - $lead}]
    set needed [expr {$short > 0.0 ? int(ceil($short / $step)) : 0}]
    set all [concat $all $chain]
    if {$needed > 0} {
      set kept [concat $kept [lrange $chain end-[expr {$needed - 1}] end]]
    }
  }
  set kept [lsort -unique $kept]
  lmap cell [lsort -unique $all] { if {$cell in $kept} continue; set cell }
}
set leads {0.0 0.1 0.2 0.3}
set memory_ends [lmap figures [dict values $timed] { if {[dict get $figures class] ne "SRAM"} continue; set figures }]
puts "hold cells: memory ports in $mode mode at the $corner corner"
puts [format "%-28s %5s %-9s %7s %7s %7s %8s %8s %8s %8s  %s" "memory port" cells clock clock launch read "setup in" \
  "hold in" "setup rd" "hold rd" "cells beyond the margin at a lead of [join $leads { / }] ns"]
foreach memory [lsort [lmap cell [get_cells -filter "ref_name =~ RM_IHPSG13_*"] { get_full_name $cell }]] {
  foreach side {A B} {
    set clock_pin [get_pins -quiet $memory/${side}_CLK]
    if {$clock_pin eq "" || [pin_clock $clock_pin] eq ""} continue
    set inputs [get_pins -quiet [lmap field {ADDR* DIN* BM* WEN REN MEN} { string cat $memory/${side}_ $field }]]
    set outputs [get_pins -quiet $memory/${side}_DOUT*]
    set ends [lmap figures $memory_ends {
      if {![string match $memory/${side}_* [string map {\\ {}} [dict get $figures key]]]} continue
      set figures
    }]
    set cells [llength [lsort -unique [concat {*}[lmap figures $ends { dict get $end_point_cells [dict get $figures key] }]]]]
    set launch [expr {[llength $ends] ? [tcl::mathop::+ {*}[lmap figures $ends { dict get $figures launch }]] / [llength $ends] : 0.0}]
    set read_setup [expr {[llength $outputs] ? [worst_path -through $outputs -path_delay max] : ""}]
    set read_hold [expr {[llength $outputs] ? [worst_path -through $outputs -path_delay min] : ""}]
    set read_clock "-"
    if {$read_setup ne ""} {
      set capture_pin [register_clock_pin [get_property $read_setup endpoint]]
      if {$capture_pin ne "" && [pin_clock $capture_pin] ne ""} { set read_clock [format %.3f [lindex [pin_clock $capture_pin] 1]] }
    }
    puts [format "%-28s %5d %-9s %7.3f %7.3f %7s %8s %8s %8s %8s  %s" "[string map {u_core. {} .u_macro {}} $memory] $side" $cells \
      {*}[pin_clock $clock_pin] $launch $read_clock [slack_text [worst_path -to $inputs -path_delay max]] \
      [slack_text [worst_path -to $inputs -path_delay min]] [slack_text $read_setup] [slack_text $read_hold] \
      [join [lmap lead $leads { llength [removable $ends $lead] }] { / }]]
  }
}
puts [format "hold cells: %d cells serve memory inputs, %s of them beyond the margin at a lead of %s ns" \
  [llength [lsort -unique [concat {*}[lmap figures $memory_ends { dict get $end_point_cells [dict get $figures key] }]]]] \
  [join [lmap lead $leads { llength [removable $memory_ends $lead] }] { / }] [join $leads { / }]]

# Write each cell's class, cause, needed share and the least lead that frees it, for the sum over all sessions
if {$causes_file ne "none"} {
  set freed [dict create]
  foreach lead [lreverse $leads] {
    foreach cell [removable $memory_ends $lead] { dict set freed $cell $lead }
  }
  set channel [open $causes_file w]
  foreach entry $hold_cells {
    set cell [[lindex $entry 1] getName]
    lassign [expr {[dict exists $cell_cause $cell] ? [dict get $cell_cause $cell] : {"no path" -1e9}}] cause share
    puts $channel [join [list $cell {*}[dict get $class_of $cell] $cause [format %.3f $share] \
      [expr {[dict exists $freed $cell] ? [dict get $freed $cell] : "-"}] "$mode $corner"] "\t"]
  }
  close $channel
}

# Sum up every session's causes, each cell under the session that needs the largest share of its chain
# A cell that no session needs beyond the margin counts as not needed. A memory cell is freed by a lead where every
# session frees it.
if {$sessions_files ne "none"} {
  set worst [dict create]
  set freed_at [dict create]
  foreach file $sessions_files {
    require_file $file
    set channel [open $file]
    foreach line [split [string trim [read $channel]] "\n"] {
      lassign [split $line "\t"] cell class detail cause share lead session
      if {![dict exists $worst $cell] || $share > [lindex [dict get $worst $cell] 2]} {
        dict set worst $cell [list $class $cause $share $session]
      }
      if {$lead eq "-"} { set lead 1e9 }
      if {![dict exists $freed_at $cell] || $lead > [dict get $freed_at $cell]} { dict set freed_at $cell $lead }
    }
    close $channel
  }
  set summary [dict create]
  dict for {cell entry} $worst {
    lassign $entry class cause share session
    if {$share <= 0.0} {
      set cause "not needed"
      set session "any"
    }
    dict incr summary [list $class $cause $session]
  }
  puts "hold cells: over [llength $sessions_files] sessions, each cell by the session that needs most of its chain"
  puts [format "%-16s %-24s %-14s %7s" class cause session cells]
  foreach class $class_order {
    foreach key [lsort [dict keys $summary [list $class *]]] {
      puts [format "%-16s %-24s %-14s %7d" {*}$key [dict get $summary $key]]
    }
  }
  set memory_cells [lmap cell [dict keys $worst] { if {[lindex [dict get $worst $cell] 0] ne "SRAM"} continue; set cell }]
  puts [format "hold cells: of %d memory cells, %s are freed in every session at a lead of %s ns" [llength $memory_cells] \
    [join [lmap lead $leads { llength [lmap cell $memory_cells { if {[dict get $freed_at $cell] > $lead} continue; set cell }] }] { / }] \
    [join $leads { / }]]
}
