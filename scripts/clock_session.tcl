# Clock session helpers

proc cannot_run {text} {
  puts "FAIL cannot run: $text"
  exit 2
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    cannot_run "$name is not set"
  }
  return $default
}

proc require_file {path} {
  if {![file isfile $path]} {
    cannot_run "no file $path"
  }
}

proc read_liberty_files {} {
  foreach liberty [setting CHECK_LIBERTY] {
    require_file $liberty
    read_liberty $liberty
  }
}

# Refuse a clock net whose driver the parasitics leave out
# A net that joins a pad's outside pin to the chip's port has no wire in the layout, since the pad meets its bond pad
# by abutment, and it carries the board's load from the SDC, so it is left out.
proc refuse_bare_clock_nets {spef_files} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set bare {}
  set listing 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line]} {
      set listing 1
    } elseif {$listing && [regexp {^ (\S+)$} $line -> driver]} {
      set pin [get_pins -quiet $driver]
      if {$pin eq "" || ![sta::is_clock $pin]} continue
      set net [get_nets -quiet -of_objects $pin]
      if {[llength [get_ports -quiet -of_objects $net]]} continue
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      if {[llength $loads]} {
        lappend bare $driver
      }
    } elseif {[string trim $line] ne ""} {
      cannot_run "unexpected line in the parasitic annotation report: $line"
    }
  }
  if {!$listing} {
    cannot_run "no parasitic annotation report"
  }
  if {[llength $bare]} {
    cannot_run "[llength $bare] clock nets without parasitics in $spef_files, driven by [lrange $bare 0 4]"
  }
}

# Propagate every real clock and return their names
proc propagate_clocks {} {
  set names [lsort [lmap clock [all_clocks] { if {[$clock is_virtual]} continue; get_name $clock }]]
  if {![llength $names]} {
    cannot_run "the SDC defines no clock"
  }
  foreach name $names {
    set_propagated_clock [get_clocks $name]
  }
  return $names
}
