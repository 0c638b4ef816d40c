# Metal-only ECO

# A change list holds one change a line, and # starts a comment:
#   net NAME                  make a new net
#   connect INST PIN NET      the pin leaves its net, if any, and joins NET
#   disconnect INST PIN       the pin leaves its net
#   layers LOW HIGH           route the changed nets on LOW to HIGH alone (Metal2 Metal3, say)
#   swap INST MASTER          give the instance another master (changes the base layers)
#   move INST X Y             move the instance's origin to x, y in um (changes the base layers)
# NET may be written @INST/PIN, the net on that pin before the change list runs. Only the first four keep the base
# layers. The last two are refused unless ECO_ALLOW_BASE is 1, which only the base-layer check's fault case sets.
# Without a layers line the stage tries each range that reaches every pin of the changed nets, those that change the
# fewest masks first, and keeps the first that routes clean with no net much longer than on all of the level's layers.

set database $::env(ECO_DATABASE)
set change_list $::env(ECO_LIST)
set out $::env(ECO_OUT)
set allow_base [expr {[info exists ::env(ECO_ALLOW_BASE)] && $::env(ECO_ALLOW_BASE) eq "1"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

source [file join [file dirname [info script]] spare_cells.tcl]
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Take the level's routing layers from its routed database
set level_low [$block getMinRoutingLayer]
set level_high [$block getMaxRoutingLayer]
if {$level_low < 1 || $level_high <= $level_low} {
  error "eco: $database holds no routing layer range ($level_low to $level_high)"
}
proc layer_name {level} {
  return [[$::tech findRoutingLayer $level] getName]
}
proc layer_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} { error "eco: line $::line_number: no routing layer $name" }
  return [$layer getRoutingLevel]
}
puts "eco: the level routes on [layer_name $level_low] to [layer_name $level_high]"

proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco: line $::line_number: no instance $name" }
  return $inst
}
proc find_pin {inst_name pin_name} {
  set iterm [[find_instance $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL"} { error "eco: line $::line_number: $inst_name has no pin $pin_name" }
  return $iterm
}

# Read the change list, and find every net named by a pin before anything changes
set arity [dict create net 2 connect 4 disconnect 3 layers 3 swap 3 move 4]
set changes {}
set stated_range {}
set file [open $change_list r]
set line_number 0
while {[gets $file text] >= 0} {
  incr line_number
  set words [regexp -all -inline {\S+} [regsub {#.*} $text {}]]
  if {![llength $words]} continue
  set command [lindex $words 0]
  if {![dict exists $arity $command] || [llength $words] != [dict get $arity $command]} {
    error "eco: line $line_number: cannot read '$text'"
  }
  if {$command eq "layers"} {
    if {[llength $stated_range]} { error "eco: line $line_number: a second layers line" }
    set stated_range [list [layer_level [lindex $words 1]] [layer_level [lindex $words 2]]]
    lassign $stated_range low high
    if {$low > $high || $low < $level_low || $high > $level_high} {
      error "eco: line $line_number: [lindex $words 1] to [lindex $words 2] is not within the level's\
        [layer_name $level_low] to [layer_name $level_high]"
    }
    continue
  }
  if {$command eq "connect" && [string index [lindex $words 3] 0] eq "@"} {
    set reference [string range [lindex $words 3] 1 end]
    set split [string last / $reference]
    set net [[find_pin [string range $reference 0 [expr {$split - 1}]] [string range $reference [expr {$split + 1}] end]] getNet]
    if {$net eq "NULL"} { error "eco: line $line_number: $reference is on no net" }
    lset words 3 [$net getName]
  }
  if {$command in {swap move} && !$allow_base} {
    error "eco: line $line_number: '$command' changes the base layers, which a metal-only ECO must keep"
  }
  lappend changes [list $line_number {*}$words]
}
close $file
puts "eco: [llength $changes] changes in $change_list"

# Make the changes, and collect the nets whose pins change
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}
proc with_protection_lifted {objects body} {
  set kept {}
  foreach object $objects {
    if {$object eq "NULL"} continue
    lappend kept $object [$object isDoNotTouch]
    $object setDoNotTouch 0
  }
  uplevel 1 $body
  foreach {object flag} $kept {
    $object setDoNotTouch $flag
  }
}
proc apply_changes {changes} {
  set block $::block
  set ::touched [dict create]
  foreach change $changes {
    set words [lassign $change ::line_number command]
    switch $command {
      net {
        set name [lindex $words 0]
        if {[$block findNet $name] ne "NULL"} { error "eco: line $::line_number: net $name exists" }
        odb::dbNet_create $block $name
        puts "eco: net $name"
      }
      connect {
        lassign $words inst_name pin_name net_name
        set iterm [find_pin $inst_name $pin_name]
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { error "eco: line $::line_number: no net $net_name" }
        set old [$iterm getNet]
        touch $old
        touch $net
        with_protection_lifted [list [$iterm getInst] $old $net] {
          if {$old ne "NULL"} { $iterm disconnect }
          $iterm connect $net
        }
        puts "eco: $inst_name/$pin_name from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to $net_name"
      }
      disconnect {
        lassign $words inst_name pin_name
        set iterm [find_pin $inst_name $pin_name]
        set old [$iterm getNet]
        touch $old
        with_protection_lifted [list [$iterm getInst] $old] {
          if {$old ne "NULL"} { $iterm disconnect }
        }
        puts "eco: $inst_name/$pin_name leaves [expr {$old eq "NULL" ? "no net" : [$old getName]}]"
      }
      swap {
        lassign $words inst_name master_name
        set inst [find_instance $inst_name]
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} { error "eco: line $::line_number: no master $master_name" }
        with_protection_lifted [list $inst] {
          if {![$inst swapMaster $master]} { error "eco: line $::line_number: $inst_name can't take $master_name" }
        }
        foreach iterm [$inst getITerms] { touch [$iterm getNet] }
        puts "eco: $inst_name becomes a $master_name, which changes the base layers"
      }
      move {
        lassign $words inst_name x y
        set inst [find_instance $inst_name]
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setOrigin [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
        $inst setPlacementStatus $status
        foreach iterm [$inst getITerms] { touch [$iterm getNet] }
        puts "eco: $inst_name moves to $x, $y, which changes the base layers"
      }
    }
  }
  set nets {}
  dict for {name net} $::touched {
    if {[$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
  }
  return $nets
}

# Layers of a net's pins, each pin by its lowest layer
proc pin_levels {net} {
  set levels {}
  foreach iterm [$net getITerms] {
    set lowest {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        set level [$layer getRoutingLevel]
        if {$lowest eq "" || $level < $lowest} { set lowest $level }
      }
    }
    if {$lowest ne ""} { lappend levels $lowest }
  }
  foreach bterm [$net getBTerms] {
    set lowest {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        set level [$layer getRoutingLevel]
        if {$lowest eq "" || $level < $lowest} { set lowest $level }
      }
    }
    if {$lowest ne ""} { lappend levels $lowest }
  }
  return [lsort -integer $levels]
}

# Layers that a net's wire draws on: each segment's metal, and each via's cut and metals
proc wire_layers {net} {
  set layers [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $layers }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      dict set layers [[$shape getTechLayer] getName] metal
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [$shape getVia] }
    foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
      dict set layers [$layer getName] metal
    }
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "CUT"} { dict set layers [$layer getName] cut }
    }
  }
  return $layers
}

# One route of the change list with its nets held to routing levels low to high
# It runs in a trial, which the caller keeps or takes back, and returns what the route gave: violations, faults of
# the wiring, each net's length and pins, the wire outside the range that is no way into a pin, and the layers that
# the nets' wiring drew on before and after.
proc route_changes {changes low high} {
  global block out level_low level_high
  begin_trial
  global_route -start_incremental
  set nets [apply_changes $changes]
  set result [dict create range "[layer_name $low]-[layer_name $high]" nets [lmap net $nets {$net getName}] \
    outside {} lengths {} pins {} before {} after {}]
  foreach net $nets {
    dict set result before [$net getName] [wire_layers $net]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  set_net_routing -layers [dict get $result range] [dict get $result nets]
  global_route -end_incremental

  # Route with the level's own layer limits, so that no other net is routed anew
  set limits [list -bottom_routing_layer [layer_name $level_low] -top_routing_layer [layer_name $level_high]]
  detailed_route {*}$limits -output_drc $out/route_drc.rpt
  detailed_route -check_only {*}$limits -output_drc $out/route_check.rpt
  set report [open $out/route_check.rpt r]
  dict set result violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  dict set result faults [check_wiring]

  # Measure each net, and find its wire above the range, or below it away from its own pins
  foreach net $nets {
    set name [$net getName]
    set pins [pin_levels $net]
    dict set result pins $name $pins
    set wire [$net getWire]
    dict set result lengths $name [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double([$block getDbUnitsPerMicron])}]
    if {[llength $pins] > 1 && $wire eq "NULL"} { dict lappend result outside "$name unrouted" }
    dict set result after $name [wire_layers $net]
    dict for {layer kind} [dict get $result after $name] {
      if {$kind ne "metal"} continue
      set level [[$::tech findLayer $layer] getRoutingLevel]
      if {$level > $high || ($level < $low && $level ni $pins)} { dict lappend result outside "$name on $layer" }
    }
  }
  return $result
}

# Why a route fails, or an empty list: with a reference route, no net may be much longer than there
proc route_faults {result reference} {
  set faults {}
  if {[dict get $result violations]} { lappend faults "[dict get $result violations] router violations" }
  if {[dict get $result faults]} { lappend faults "[dict get $result faults] wiring faults" }
  foreach text [dict get $result outside] { lappend faults $text }
  if {$reference ne ""} {
    dict for {name length} [dict get $result lengths] {
      set limit [expr {[dict get $reference lengths $name] * $::detour_ratio + $::detour_um}]
      if {$length > $limit} { lappend faults [format "%s %.1f um long, over %.1f um" $name $length $limit] }
    }
  }
  return $faults
}

# Layers of all the nets' wiring before or after, in the order of the stack
proc layer_union {result key} {
  set layers [dict create]
  dict for {name drawn} [dict get $result $key] {
    set layers [dict merge $layers $drawn]
  }
  set levels {}
  foreach layer [dict keys $layers] { lappend levels [list [[$::tech findLayer $layer] getNumber] $layer] }
  return [lmap entry [lsort -integer -index 0 $levels] {lindex $entry 1}]
}

# Masks that wiring on routing levels low to high draws on, with the vias down to pins below low
proc range_masks {low high pin_levels} {
  set masks {}
  for {set level [tcl::mathfunc::min $low {*}$pin_levels]} {$level <= $high} {incr level} {
    set layer [$::tech findRoutingLayer $level]
    lappend masks [$layer getName]
    if {$level < $high} { lappend masks [[$layer getUpperLayer] getName] }
  }
  return $masks
}

# Route the changed nets again, and leave every other wire as it is
# A first route on all of the level's layers gives each net the length that a narrower range is held to. There a
# net may be at most 20% and 10 um longer, since a detour costs delay. Each range is tried in a trial of its own,
# which keeps the first that routes clean.
set detour_ratio 1.2
set detour_um 10.0
set kind none
if {[llength $changes]} {
  set reference [route_changes $changes $level_low $level_high]
  end_trial -undo
  set faults [route_faults $reference {}]
  if {[llength $faults]} {
    error "eco: the change does not route even on [dict get $reference range]: [join $faults {, }]"
  }

  # Order the ranges that reach every pin by the masks that they and the nets' old wiring change together
  # The old wiring's masks are made again whatever the range, so a range within them costs nothing more, and of
  # ranges that change equally many masks the widest is tried first. Pins below the level's lowest layer are
  # reached from that layer.
  set levels [concat {*}[dict values [dict get $reference pins]]]
  if {![llength $levels]} { set levels [list $level_low] }
  if {[llength $stated_range]} {
    lassign $stated_range low high
    set candidates [list [list $low $high]]
    set kind stated
  } else {
    set low [expr {max($level_low, min($level_high, [tcl::mathfunc::min {*}$levels]))}]
    set old_masks [layer_union $reference before]
    set costs {}
    for {set high [expr {max($low, [tcl::mathfunc::max {*}$levels])}]} {$high <= $level_high} {incr high} {
      set masks [lsort -unique [concat $old_masks [range_masks $low $high $levels]]]
      lappend costs [list $low $high [llength $masks]]
    }
    set ordered [lsort -integer -index 2 [lsort -integer -decreasing -index 1 $costs]]
    set candidates [lmap entry $ordered {lrange $entry 0 1}]
    puts "eco: ranges in order: [join [lmap entry $ordered {
      format "%s-%s up to %d masks" [layer_name [lindex $entry 0]] [layer_name [lindex $entry 1]] [lindex $entry 2]
    }] {, }]"
    set kind derived
  }
  set routed {}
  foreach candidate $candidates {
    set result [route_changes $changes {*}$candidate]
    set faults [route_faults $result [expr {$kind eq "derived" ? $reference : ""}]]
    if {![llength $faults]} {
      end_trial -keep
      set routed $result
      break
    }
    end_trial -undo
    puts "eco: [dict get $result range] fails: [join $faults {, }]"
  }
  if {$routed eq "" && $kind eq "stated"} {
    error "eco: the change does not route clean on the stated [layer_name $low]-[layer_name $high]"
  }
  if {$routed eq ""} {
    error "eco: no range from [layer_name $low] up routes the change clean"
  }

  # Report the range, each net's length against the reference, and the layers of the nets' wiring
  puts "eco: [llength [dict get $routed nets]] nets routed again on [dict get $routed range] ($kind),\
    [dict get $routed violations] router violations"
  dict for {name length} [dict get $routed lengths] {
    puts [format "eco: net %s %.1f um, %.1f um on all of the level's layers" $name $length \
      [dict get $reference lengths $name]]
  }
  puts "eco: the nets' wiring lay on [join [layer_union $routed before] {, }] before the change"
  puts "eco: the nets' wiring lies on [join [layer_union $routed after] {, }] after it"
} else {
  puts "eco: no change, so nothing is routed again"
}

# Record the range and the wiring's layers for the mask report
set record [open $out/routing.txt w]
if {$kind eq "none"} {
  puts $record "range none"
  puts $record "before"
  puts $record "after"
} else {
  puts $record "range [dict get $routed range] $kind"
  puts $record "before [layer_union $routed before]"
  puts $record "after [layer_union $routed after]"
}
close $record

# Count the spare cells now in use
set used 0
set spares 0
foreach inst [$block getInsts] {
  if {![is_spare $inst] || [string match *_tie* [$inst getName]]} continue
  incr spares
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr used
      puts "eco: spare [$inst getName] ([[$inst getMaster] getName]) in use"
    }
  }
}
puts "eco: $used of $spares spare cells in use"

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8} $out/final.v
