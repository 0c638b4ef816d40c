# Chip top scan chains

# Find a flip-flop's functional clock and whether it is inverted on the way
# Clock muxes are followed on their functional input and clock gates pass their clock on. The line-out clock starts
# at the divider's gate, and every other clock at its pad.
proc flop_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  for {set depth 0} {$depth < 40} {incr depth} {
    if {$net eq "NULL"} { error "scan stitch: [$inst getName] has an open clock" }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { error "scan stitch: clock of [$inst getName] has no driver" }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[[$source getMaster] isPad]} {
      set port [lindex [[[$source findITerm pad] getNet] getBTerms] 0]
      return [list [$port getName] [expr {$inversions % 2}]]
    } elseif {[string match sg13g2_or2_* $master]} {
      return [list clk_lo [expr {$inversions % 2}]]
    } elseif {[string match sg13g2_inv_* $master]} {
      incr inversions
      set net [[$source findITerm A] getNet]
    } elseif {[regexp {^sg13g2_(buf|dlygate|clkbuf)} $master]} {
      set net [[$source findITerm A] getNet]
    } elseif {[string match sg13g2_mux2_* $master]} {
      set net [[$source findITerm A0] getNet]
    } elseif {[string match sg13g2_*lgcp* $master]} {
      set net [[$source findITerm CLK] getNet]
    } else {
      error "scan stitch: clock of [$inst getName] comes from $master [$source getName]"
    }
  }
  error "scan stitch: clock of [$inst getName] is deeper than 40 cells"
}

# Give a pin a net of its own name when it has none
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc link_to {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  $inst setDoNotTouch $held
}

proc centroid {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# Join a list of chain elements from a net, each an instance or a partition segment, and return the last net
# A lockup latch goes ahead of a falling-edge flip-flop that follows a rising-edge one. It is clocked with the
# flip-flop before it and open while that clock is low, so the bit moves on once a cycle.
proc link_chain {net elements} {
  set block [ord::get_db_block]
  set previous_falling 1
  set previous_clock ""
  foreach element $elements {
    lassign $element kind object falling
    if {$kind eq "segment"} {
      set partition [$block findInst u_core.u_rsdec]
      link_to [$partition findITerm "scan_in\[$object\]"] $net
      set net [pin_net [$partition findITerm "scan_out\[$object\]"] "u_core.rsdec_scan_out_${object}__scan"]
      set previous_falling 0
      set previous_clock ""
      continue
    }
    if {$falling && !$previous_falling} {
      incr ::lockup_latches
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] "scan_lockup_$::lockup_latches"]
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] "scan_lockup_tie_$::lockup_latches"]
      if {$previous_clock eq ""} { error "scan stitch: no clock for the lockup latch ahead of [$object getName]" }
      [$latch findITerm GATE_N] connect $previous_clock
      [$tie findITerm L_HI] connect [odb::dbNet_create $block "scan_lockup_high_$::lockup_latches"]
      [$latch findITerm RESET_B] connect [[$tie findITerm L_HI] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block "scan_lockup_q_$::lockup_latches"]
      [$latch findITerm Q] connect $net
      lassign [$object getLocation] x y
      $latch setLocation $x $y
      $tie setLocation $x $y
      $latch setPlacementStatus PLACED
      $tie setPlacementStatus PLACED
    }
    link_to [$object findITerm SCD] $net
    set net [pin_net [$object findITerm Q] "[$object getName]__scan_q"]

    # Give the link from a divider flip-flop, whose output makes the line-out clock, a buffer of its own, so that
    # hold repair can pad the link without delaying the clock
    if {[string match *divider* [$object getName]]} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "[$object getName]__scan_buffer"]
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block "[$object getName]__scan_link"]
      [$buffer findITerm X] connect $net
      lassign [$object getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      $buffer setDoNotTouch 1
      if {[$object getGroup] ne "NULL"} { [$object getGroup] addInst $buffer }
    }
    set previous_falling $falling
    set previous_clock [[$object findITerm CLK] getNet]
  }
  return $net
}

# Stitch eight chains from the scan input pads to the kept tail buffers
# Every link joins flip-flops of one clock, or of a clock and the core clock, since those crossings alone are bounded
# in functional mode. The core clock's flip-flops, ordered along a path that snakes across bands of the core, form the
# chains. Each other clock's flip-flops go in as one group, falling-edge ones first, where its chain passes nearest.
# Chains 0 to 3 each take one of the partition's segments and fewer core flip-flops, so that all eight are about as long.
# No chain ends on a synchronizer stage, and none enters the partition from one.
proc stitch_top_chains {band_height partition_segment} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round($band_height * $dbu)}]
  set core [$block getCoreArea]
  set ::lockup_latches 0

  # Sort the flip-flops by clock, along the snake
  set snake {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [is_spare $inst]} continue
    lassign [$inst getLocation] x y
    set row [expr {([$core yMax] - $y) / $band}]
    if {$row % 2} { set x [expr {-$x}] }
    lappend snake [list $row $x $inst]
  }
  set snake [lsort -integer -index 1 $snake]
  set snake [lsort -integer -index 0 $snake]
  set groups {}
  set core_flops {}
  set total 0
  foreach entry $snake {
    set inst [lindex $entry 2]
    lassign [flop_clock $inst] clock falling
    incr total
    if {$clock eq "clk_core" && !$falling} {
      lappend core_flops $inst
    } else {
      # The core clock's falling-edge flip-flop leads the line-out group, whose link from it is timed as one clock
      if {$clock eq "clk_core"} { set clock clk_lo }
      dict lappend groups $clock [list flop $inst $falling]
    }
  }

  # Put each group's falling-edge flip-flops first, the core clock's own ahead
  dict for {clock members} $groups {
    set falling [lsearch -all -inline -index 2 $members 1]
    set leading [lmap member $falling { if {![string match *divider* [[lindex $member 1] getName]]} continue; set member }]
    set trailing [lmap member $falling { if {[string match *divider* [[lindex $member 1] getName]]} continue; set member }]
    dict set groups $clock [concat $leading $trailing [lsearch -all -inline -index 2 $members 0]]
  }

  # Chains of the groups: the ADC's leads chain 4, since the scan inputs are ADC pins, and the line-out group leads chain 5
  set group_chain {adc_clk 4 clk_lo 5 li_clk 6 vcxo_clk 7 spi_sclk 7}
  dict for {clock members} $groups {
    if {![dict exists $group_chain $clock]} { error "scan stitch: no chain for the flip-flops on $clock" }
  }

  # Share the core flip-flops out so that the chains come out about equally long
  set chains 8
  set segments 4
  set length [expr {double($total + $segments * $partition_segment) / $chains}]
  set shares {}
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set others [expr {$chain < $segments ? $partition_segment : 0}]
    dict for {clock chain_of} $group_chain {
      if {$chain_of == $chain && [dict exists $groups $clock]} { incr others [llength [dict get $groups $clock]] }
    }
    set share [expr {max(1, round($length - $others))}]
    if {$chain == $chains - 1} { set share [expr {[llength $core_flops] - $start}] }
    lappend shares [lrange $core_flops $start [expr {$start + $share - 1}]]
    incr start $share
  }

  for {set chain 0} {$chain < $chains} {incr chain} {
    set backbone [lindex $shares $chain]

    # End on a flip-flop that is no synchronizer stage
    set last [expr {[llength $backbone] - 1}]
    while {$last >= 0 && [regexp {\.stage[12]\W} [[lindex $backbone $last] getName]]} { incr last -1 }
    if {$last < 0} { error "scan stitch: chain $chain has no flip-flop to end on" }
    set backbone [concat [lreplace $backbone $last $last] [list [lindex $backbone $last]]]
    set elements [lmap inst $backbone { list flop $inst 0 }]

    # Put the partition's segment in the middle, behind a flip-flop that is no synchronizer stage
    if {$chain < $segments} {
      set half [expr {[llength $elements] / 2}]
      while {$half > 1 && [regexp {\.stage[12]\W} [[lindex $elements $half-1 1] getName]]} { incr half -1 }
      set elements [linsert $elements $half [list segment $chain 0]]
    }

    # Put each group in where the chain passes nearest, or first for a leading group
    dict for {clock chain_of} $group_chain {
      if {$chain_of != $chain || ![dict exists $groups $clock]} continue
      set members [dict get $groups $clock]
      if {$clock in {adc_clk clk_lo}} {
        set elements [concat $members $elements]
        continue
      }
      lassign [centroid [lmap member $members { lindex $member 1 }]] gx gy
      set best 0
      set best_distance Inf
      for {set index 0} {$index < [llength $elements] - 1} {incr index} {
        lassign [lindex $elements $index] kind inst
        if {$kind ne "flop" || $inst ni $backbone || [lindex $elements $index+1 1] ni [concat $backbone [list $chain]]} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $gx) + abs($y - $gy)}]
        if {$distance < $best_distance} { set best $index; set best_distance $distance }
      }
      set elements [linsert $elements [expr {$best + 1}] {*}$members]
    }

    # Start at the scan input pad's core pin, ahead of the input delay line
    set net ""
    foreach iterm [[[$block findBTerm "adc_data\[$chain\]"] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isPad]} { set net [[[$iterm getInst] findITerm p2c] getNet] }
    }
    if {$net eq "" || $net eq "NULL"} { error "scan stitch: no pad on adc_data\[$chain\]" }
    set net [link_chain $net $elements]

    # End at the tail buffer that the test multiplexer puts on lo_data
    set tail [$block findInst "u_core.g_scan_out\\\[$chain\\\].u_tail.u_buf"]
    if {$tail eq "NULL"} { error "scan stitch: no tail buffer for chain $chain" }
    link_to [$tail findITerm A] $net
    set flops [llength [lsearch -all -index 0 $elements flop]]
    set falling [llength [lsearch -all -index 2 $elements 1]]
    puts [format "scan stitch: chain %d holds %d top flip-flops, %d falling-edge%s" $chain $flops $falling \
      [expr {$chain < $segments ? ", and the partition's segment $chain" : ""}]]
  }
  puts "scan stitch: $total top flip-flops in $chains chains, $::lockup_latches lockup latches"

  # Remove the tie cells that drove the tails and the partition's scan inputs
  foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { set used 1 }
    }
    if {!$used} { odb::dbInst_destroy $inst }
  }
}
