# Synthesis of one level

# Arguments: top, output folder, file list, SDC, then NAME=VALUE parameters and black boxes (box:NAME)
lassign $argv top out_dir file_list sdc_file
set extra [lrange $argv 4 end]
file mkdir $out_dir

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner slow_1p08V_125C
set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# Read the slow corner, cells first since the first library sets the units
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
set srams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
foreach sram $srams {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$corner.lib
}
if {$top eq "matariki_ifl"} {
  read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
}

# Read the partition's placed view when a black box has one
set boxes {}
set parameters {}
foreach word $extra {
  if {[string match box:* $word]} {
    set box [string range $word 4 end]
    lappend boxes $box
    set view build/$box/views/${box}_$corner.lib
    if {[file exists $view]} {
      puts "synth: black box $box takes its timing from $view"
      read_liberty $view
    } else {
      puts "synth: black box $box has no view yet, its pins are timed by estimate"
    }
  } else {
    lappend parameters $word
  }
}

# Read the wires of the process
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# Keep pads, clock gates and fill out of the logic
set_dont_use {sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
if {$top eq "matariki_ifl"} {
  set_dont_use {sg13g2_IOPad*}
}

# Free the scan clock gate and the set-and-clear flip-flop that the wrappers place, which the library bars from new logic
unset_dont_use {sg13g2_slgcp_1 sg13g2_sdfbbp_1}

# Keep every register of the text, stored as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the sources in list order
set sources {}
set handle [open $file_list r]
foreach line [split [read $handle] \n] {
  set line [string trim [regsub {//.*$|#.*$} $line ""]]
  if {$line ne ""} {
    lappend sources $line
  }
}
close $handle
set options [list -top $top]
foreach parameter $parameters {
  lappend options -parameter $parameter
}
foreach box $boxes {
  lappend options -blackbox $box
}
read_rtl {*}$options {*}$sources
link_design

# Keep the kit cells that the wrappers place
set placed [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_*"]
if {[llength $placed]} {
  puts "synth: [llength $placed] placed kit cells kept as written"
  set_dont_touch $placed
}

# Constraints of the functional mode
set ::env(IFL_MODE) func
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 5 > $out_dir/paths.txt
write_netlist $out_dir/netlist.v
