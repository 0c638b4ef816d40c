# Early SRAM clocks

# Clock and rising-edge arrival at one pin in one scene, the arrival the mean of its early and late figures
proc clock_pin_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 6 [get_pins $pin]}
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "clock lead: no clock arrival at $pin in the $scene scene"
  }
  return [list $clock [expr {($early + $late) / 2.0}]]
}

# Lead of a pin on the mean arrival of its clock's registers, in each scene
proc clock_pin_leads {pin scenes} {
  set leads {}
  foreach scene $scenes {
    lassign [clock_pin_arrival $pin $scene] clock arrival
    lappend leads [expr {[mean_clock_arrival $clock $scene] - $arrival}]
  }
  return $leads
}

# Move an SRAM clock pin up its tree until it leads its clock's registers
# The pin joins the input net of the buffer that drives it, one buffer at a time, while its lead at the first scene
# stays under the low bound or its lead at any scene under the least. A move that would take the lead in any scene
# past the high bound is undone. Only buffers are passed, so every clock gate and multiplexer stays between the pin
# and the clock's source.
proc lead_macro_clock {pin scenes low least high} {
  set block [ord::get_db_block]
  lassign [split $pin /] instance_name terminal_name
  set terminal [[$block findInst $instance_name] findITerm $terminal_name]
  set moves 0
  while 1 {
    estimate_parasitics -placement
    set leads [clock_pin_leads $pin $scenes]
    if {[lindex $leads 0] >= $low && [tcl::mathfunc::min {*}$leads] >= $least} break
    set net [$terminal getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
    set upper [[[$driver getInst] findITerm A] getNet]
    $terminal disconnect
    $terminal connect $upper
    estimate_parasitics -placement
    set moved [clock_pin_leads $pin $scenes]
    incr moves
    if {[tcl::mathfunc::max {*}$moved] <= $high} continue

    # Give back part of a step that went too far by a buffer of the pin's own beside it
    set name [string map {. _ / _ [ _ ] _} $pin]
    set location [[[ord::get_db_block] findInst $instance_name] getLocation]
    insert_buffer -buffer_cell $::clock_lead_buffer -load_pins [get_pins $pin] \
      -location [lmap coordinate $location { expr {$coordinate / double([[ord::get_db_block] getDbUnitsPerMicron])} }] \
      -buffer_name lead_buffer_$name -net_name lead_clock_$name
    estimate_parasitics -placement
    set trimmed [clock_pin_leads $pin $scenes]
    if {[tcl::mathfunc::max {*}$trimmed] <= $high && [tcl::mathfunc::min {*}$trimmed] >= [tcl::mathfunc::min {*}$leads]} break
    remove_buffers [get_cells lead_buffer_$name*]
    set terminal [[[ord::get_db_block] findInst $instance_name] findITerm $terminal_name]
    $terminal disconnect
    $terminal connect $net
    incr moves -1
    break
  }
  estimate_parasitics -placement
  set leads [clock_pin_leads $pin $scenes]
  puts [format "clock lead: %s %d buffers up, lead %s ns" $pin $moves \
    [join [lmap scene $scenes lead $leads { format "%.3f %s" $lead $scene }] ", "]]
  return $leads
}
