# Stage timing as the flow times it

source [file join [file dirname [info script]] .. flow matariki_ifl settings.tcl]
source [file join [file dirname [info script]] clock_session.tcl]
source [file join [file dirname [info script]] correlation_figures.tcl]

set stage [setting CORRELATION_STAGE]
set database [setting CORRELATION_DB]
set clocks [setting CORRELATION_CLOCKS]
set parasitics [setting CORRELATION_PARASITICS]
set figures [setting CORRELATION_FIGURES]
set out [file dirname $figures]
require_file $database

# Read the stage's database at both corners
set build [file dirname $database]
load_corners [file rootname [file tail $database]] $::env(TOP_SDC)
set build $out
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Write the layout for sign-off's session, then give the timer the stage's parasitics
# On a routed layout, routed is the routed repair stage's own reading, estimate the placement's estimate that the
# stage timed in release 1.1, and whole the extraction as the timer took it at once, every net at one scale for both corners.
write_def $out/$stage.def
switch $parasitics {
  estimate {
    estimate_parasitics -placement -spef_file $out/${stage}_estimate.spef
  }
  routed {
    read_routed_parasitics ${stage}_routed
  }
  whole {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out/${stage}_whole.spef
    read_spef $out/${stage}_whole.spef
  }
  default {
    cannot_run "CORRELATION_PARASITICS is $parasitics, not estimate, routed or whole"
  }
}
puts "correlation: [file tail $database] at both corners, $clocks clocks, parasitics: $parasitics"

write_figures $figures $stage flow {slow slow fast fast} [expr {$clocks eq "propagated"}]
