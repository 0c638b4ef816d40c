# Metal-only ECO

# A change list holds one change a line, and # starts a comment:
#   net NAME                  make a new net
#   connect INST PIN NET      the pin leaves its net, if any, and joins NET
#   disconnect INST PIN       the pin leaves its net
#   swap INST MASTER          give the instance another master (changes the base layers)
#   move INST X Y             move the instance's origin to x, y in um (changes the base layers)
# NET may be written @INST/PIN, the net on that pin before the change list runs. Only the first three keep the base
# layers. The last two are refused unless ECO_ALLOW_BASE is 1, which only the base-layer check's fault case sets.

set database $::env(ECO_DATABASE)
set change_list $::env(ECO_LIST)
set out $::env(ECO_OUT)
set layers $::env(ECO_LAYERS)
set allow_base [expr {[info exists ::env(ECO_ALLOW_BASE)] && $::env(ECO_ALLOW_BASE) eq "1"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

source [file join [file dirname [info script]] spare_cells.tcl]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
set arity [dict create net 2 connect 4 disconnect 3 swap 3 move 4]
set changes {}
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
set touched [dict create]
if {[llength $changes]} {
  global_route -start_incremental
}
foreach change $changes {
  set words [lassign $change line_number command]
  switch $command {
    net {
      set name [lindex $words 0]
      if {[$block findNet $name] ne "NULL"} { error "eco: line $line_number: net $name exists" }
      odb::dbNet_create $block $name
      puts "eco: net $name"
    }
    connect {
      lassign $words inst_name pin_name net_name
      set iterm [find_pin $inst_name $pin_name]
      set net [$block findNet $net_name]
      if {$net eq "NULL"} { error "eco: line $line_number: no net $net_name" }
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
      if {$master eq "NULL"} { error "eco: line $line_number: no master $master_name" }
      with_protection_lifted [list $inst] {
        if {![$inst swapMaster $master]} { error "eco: line $line_number: $inst_name can't take $master_name" }
      }
      foreach iterm [$inst getITerms] { touch [$iterm getNet] }
      puts "eco: $inst_name becomes a $master_name, which changes the base layers"
    }
    move {
      lassign $words inst_name x y
      set inst [find_instance $inst_name]
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      $inst setOrigin [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus $status
      foreach iterm [$inst getITerms] { touch [$iterm getNet] }
      puts "eco: $inst_name moves to $x, $y, which changes the base layers"
    }
  }
}

# Route the touched nets again, and leave every other wire as it is
set signal_nets {}
dict for {name net} $touched {
  if {[$net getSigType] in {POWER GROUND}} continue
  lappend signal_nets $net
}
if {[llength $changes]} {
  foreach net $signal_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  lassign [split $layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $out/route_drc.rpt
  detailed_route -check_only -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $out/route_check.rpt
  set report [open $out/route_check.rpt r]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  puts "eco: [llength $signal_nets] nets routed again, $violations router violations"
  if {$violations > 0} {
    error "eco: $violations router violations remain"
  }
} else {
  puts "eco: no change, so nothing is routed again"
}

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
