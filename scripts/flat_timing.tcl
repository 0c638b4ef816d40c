# Flat timing of the chip top with the partition's netlist

# Session inputs
set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/matariki_ifl/settings.tcl
set mode $::env(FLAT_MODE)
set spef_corner [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set partition u_core.u_rsdec
set top_netlist $::env(FLAT_TOP_NETLIST)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF_DIR)/$spef_corner.spef
set partition_spef $::env(FLAT_PARTITION_SPEF_DIR)/$spef_corner.spef
set sdc $root/constraints/matariki_ifl_$mode.sdc
set bondpad_lib $root/flow/matariki_ifl/views/bondpad_70x70.lib
set result_file $::env(FLAT_RESULT)
set session "$mode at $corner"
puts "flat timing: $session"

# Record a failed session
proc fail {message} {
  puts "flat timing: $::session: FAILED, $message"
  set out [open $::result_file w]
  puts $out [list $::mode $::corner failed $message]
  close $out
  exit 1
}

# Check every input before reading any
foreach file [list $top_netlist $partition_netlist $top_spef $partition_spef $sdc $io_lef $bondpad_lef $bondpad_lib] {
  if {![file readable $file] || [file size $file] == 0} { fail "missing input $file" }
}

# Read the kit, the pads and both netlists
read_kit_lefs
read_lef $io_lef
read_lef $bondpad_lef
read_kit_liberty 1
read_liberty $bondpad_lib
read_verilog $partition_netlist
read_verilog $top_netlist

# Link with hierarchy kept, so that the partition stays an instance that its SPEF can be placed under
link_design -hier $design
if {[get_cells -quiet $partition] eq ""} { fail "no instance $partition in $top_netlist" }
if {[get_property [get_cells $partition] ref_name] ne "ifl_rsdec"} { fail "$partition is not an ifl_rsdec" }

# Count drivers without parasitics
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} { fail "no parasitic annotation report" }
  return $count
}

# Read one SPEF, which must name the expected design and annotate drivers
# A SPEF under the wrong instance or of the wrong level reads without error, only warning of every name that the
# netlist lacks, so any warning while it is read fails the session, and the count of unannotated drivers must fall.
proc read_parasitics {file module args} {
  set header [open $file]
  set text [read $header 2000]
  close $header
  if {![regexp {\*DESIGN\s+"([^"]+)"} $text -> name] || $name ne $module} { fail "$file is not a SPEF of $module" }
  set before [unannotated_drivers]
  sta::redirect_string_begin
  set status [catch {read_spef {*}$args $file} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} { fail "read_spef $file: $message" }
  set warnings [regexp -all -line {^\[WARNING} $text]
  if {$warnings > 0} { fail "$warnings warnings while reading $file" }
  set after [unannotated_drivers]
  puts "flat timing: [file tail [file dirname [file dirname $file]]] SPEF annotated [expr {$before - $after}] drivers"
  if {$after >= $before} { fail "$file annotated no driver" }
}
read_parasitics $top_spef $design
read_parasitics $partition_spef ifl_rsdec -path $partition
puts "flat timing: [unannotated_drivers] drivers left without parasitics (pads, open outputs)"

# Read the mode's constraints with the tree in place
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Report worst slacks
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
report_checks -path_delay max -format end -group_path_count 1 -digits 3
report_checks -path_delay min -format end -group_path_count 1 -digits 3

# Report the worst paths across the partition's edge
set edge_pins [get_pins $partition/*]
set edge_slack {}
foreach check {max min} {
  set paths [find_timing_paths -through $edge_pins -path_delay $check -group_path_count 5 -sort_by_slack]
  set paths [lrange $paths 0 4]
  if {$paths eq ""} { fail "no $check path through $partition" }
  puts "flat timing: $session: worst [llength $paths] [expr {$check eq "max" ? "setup" : "hold"}] paths across $partition"
  foreach path $paths {
    puts [format "  %9.3f  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  lappend edge_slack [get_property [lindex $paths 0] slack]
}

# Write the session's row
set verdict met
if {$setup < 0 || $hold < 0 || [lindex $edge_slack 0] < 0 || [lindex $edge_slack 1] < 0} { set verdict violated }
set out [open $result_file w]
puts $out [list $mode $corner $verdict [format %.3f $setup] [format %.3f $hold] \
  [format %.3f [lindex $edge_slack 0]] [format %.3f [lindex $edge_slack 1]]]
close $out
puts [format "flat timing: %s: setup %.3f ns, hold %.3f ns, across the edge %.3f and %.3f ns, %s" \
  $session $setup $hold {*}$edge_slack $verdict]
if {$verdict ne "met"} { exit 1 }
