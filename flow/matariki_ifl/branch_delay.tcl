# Routed balance of the core clock's halves

# Rising-edge registers of clk_core by half, with their arrival in one scene
# The core output registers and the line-out divider's registers are clocked apart and left out.
proc core_clock_sinks {scene} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set apart [lmap port $::core_output_ports { [port_register $port] getName }]
  foreach register [get_cells {u_core.u_lo_tx.divider_phase*}] {
    lappend apart [[sta::sta_to_db_inst $register] getName]
  }
  set sinks {}
  foreach pin [all_registers -rise_clock clk_core -clock_pins -edge_triggered] {
    set instance [sta::sta_to_db_inst [$pin instance]]
    if {[[$instance getMaster] isBlock] || [$instance getName] in $apart} continue
    lassign [clock_pin_arrival [get_full_name $pin] $scene] clock arrival
    if {$clock ne "clk_core"} continue
    lassign [$instance getLocation] x y
    dict set sinks [$instance getName] [list [expr {$y > $middle ? "north" : "south"}] $arrival]
  }
  return $sinks
}

proc half_means {sinks} {
  set sums {north 0.0 south 0.0}
  set counts {north 0 south 0}
  dict for {name entry} $sinks {
    lassign $entry half arrival
    dict set sums $half [expr {[dict get $sums $half] + $arrival}]
    dict incr counts $half
  }
  return [list [expr {[dict get $sums north] / [dict get $counts north]}] [expr {[dict get $sums south] / [dict get $counts south]}]]
}

# Clock cells above each register, nearest first
proc clock_drivers {instance} {
  set drivers {}
  set inst $instance
  for {set depth 0} {$depth < 64} {incr depth} {
    set input ""
    foreach terminal [$inst getITerms] {
      if {[$terminal isInputSignal] && [[$terminal getMTerm] getName] in {CLK A A0 A1} && [$terminal getNet] ne "NULL"} {
        set input $terminal
        break
      }
    }
    if {$input eq ""} break
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend drivers $inst
  }
  return $drivers
}

# Delay each largest branch that clocks only the early half
# A branch qualifies with at least 50 registers, all but 5% of them in the early half. Each gets buffers at its
# driver's input, one at a time, until the halves' means lie within the aim.
proc balance_core_clock_halves {scene aim} {
  set block [ord::get_db_block]
  set sinks [core_clock_sinks $scene]
  lassign [half_means $sinks] north south
  puts [format "clock halves: north %.3f ns, south %.3f ns before" $north $south]
  if {abs($north - $south) <= $aim} return
  set early [expr {$north < $south ? "north" : "south"}]

  # Count each clock cell's registers by half
  set counts [dict create]
  set parents [dict create]
  dict for {name entry} $sinks {
    set drivers [clock_drivers [$block findInst $name]]
    set child ""
    foreach driver $drivers {
      set key [$driver getName]
      dict set counts $key [lindex $entry 0] [expr {[dict exists $counts $key [lindex $entry 0]] ? [dict get $counts $key [lindex $entry 0]] + 1 : 1}]
      if {$child ne ""} { dict set parents $child $key }
      set child $key
    }
  }
  set branches {}
  dict for {key halves} $counts {
    set total [tcl::mathop::+ {*}[dict values $halves]]
    set share [expr {[dict exists $halves $early] ? [dict get $halves $early] / double($total) : 0.0}]
    if {$total < 50 || $share < 0.95} continue
    set parent [expr {[dict exists $parents $key] ? [dict get $parents $key] : ""}]
    if {$parent ne ""} {
      set upper [dict get $counts $parent]
      set upper_total [tcl::mathop::+ {*}[dict values $upper]]
      if {$upper_total >= 50 && [dict exists $upper $early] && [dict get $upper $early] / double($upper_total) >= 0.95} continue
    }
    lappend branches $key
  }

  # Take the branches largest first, and one buffer at a time with the halves measured again after each
  # A round that delays every branch at once can carry the early half past the other, and the next round would then
  # widen the gap that it set out to close.
  set early_total 0
  dict for {name entry} $sinks {
    if {[lindex $entry 0] eq $early} { incr early_total }
  }
  set ranked [lmap key $branches { list [dict get $counts $key $early] $key }]
  set branches [lmap pair [lsort -integer -decreasing -index 0 $ranked] { lindex $pair 1 }]
  for {set round 1} {$round <= 4} {incr round} {
    set delayed 0
    foreach key $branches {
      set gap [expr {$early eq "south" ? $north - $south : $south - $north}]
      if {$gap <= $aim} break
      set shift [expr {[dict get $counts $key $early] / double($early_total) * $::branch_delay_estimate}]
      if {$shift > $gap + $aim} continue
      set driver [$block findInst $key]
      set input ""
      foreach terminal [$driver getITerms] {
        if {[$terminal isInputSignal] && [[$terminal getMTerm] getName] in {CLK A A0 A1} && [$terminal getNet] ne "NULL"} { set input $terminal }
      }
      set location [lmap coordinate [$driver getLocation] { expr {$coordinate / double([$block getDbUnitsPerMicron])} }]
      set name [string map {. _ / _ [ _ ] _} $key]
      set kept [$driver isDoNotTouch]
      $driver setDoNotTouch 0
      insert_buffer -buffer_cell $::branch_delay_buffer -load_pins [get_pins $key/[[$input getMTerm] getName]] \
        -location $location -buffer_name branch_delay_${round}_$name -net_name branch_delay_clock_${round}_$name
      $driver setDoNotTouch $kept
      set_dont_touch [get_cells branch_delay_${round}_$name*]
      lassign [half_means [core_clock_sinks $scene]] north south
      puts [format "clock halves: branch %s (%s) delayed by a buffer, round %d: north %.3f ns, south %.3f ns" \
        $key [dict get $counts $key] $round $north $south]
      incr delayed
    }
    if {$delayed == 0} break
  }
  puts [format "clock halves: north %.3f ns, south %.3f ns after" $north $south]
}

# Delay each leaf whose earliest register lies further below the latest register than the aim
# A leaf is the clock cell nearest to a register. One buffer goes ahead of each such leaf in a round, and a leaf that
# one buffer leaves beyond the aim gets another in the next round, up to three.
proc balance_core_clock_spread {scene aim} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= 3} {incr round} {
    set sinks [core_clock_sinks $scene]
    set latest [tcl::mathfunc::max {*}[lmap entry [dict values $sinks] { lindex $entry 1 }]]
    set leaves [dict create]
    dict for {name entry} $sinks {
      set leaf [lindex [clock_drivers [$block findInst $name]] 0]
      if {$leaf eq ""} continue
      set key [$leaf getName]
      set arrival [lindex $entry 1]
      if {![dict exists $leaves $key] || $arrival < [dict get $leaves $key]} { dict set leaves $key $arrival }
    }
    set delayed 0
    dict for {key earliest} $leaves {
      if {$latest - $earliest <= $aim} continue
      set driver [$block findInst $key]
      if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
      set location [lmap coordinate [$driver getLocation] { expr {$coordinate / double([$block getDbUnitsPerMicron])} }]
      set name [string map {. _ / _ [ _ ] _} $key]
      # Lift the leaf's own protection for the insertion, since the tree stage keeps a gate buffer's loads untouched
      set kept [$driver isDoNotTouch]
      $driver setDoNotTouch 0
      insert_buffer -buffer_cell $::branch_delay_buffer -load_pins [get_pins $key/A] \
        -location $location -buffer_name leaf_delay_${round}_$name -net_name leaf_delay_clock_${round}_$name
      $driver setDoNotTouch $kept
      set_dont_touch [get_cells leaf_delay_${round}_$name*]
      puts [format "clock spread: leaf %s from %.3f ns, %.3f ns under the latest register, delayed by a buffer, round %d" \
        $key $earliest [expr {$latest - $earliest}] $round]
      incr delayed
    }
    set arrivals [lmap entry [dict values [core_clock_sinks $scene]] { lindex $entry 1 }]
    puts [format "clock spread: %d leaves delayed in round %d, registers now %.3f to %.3f ns" $delayed $round \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    if {$delayed == 0} break
  }
}
