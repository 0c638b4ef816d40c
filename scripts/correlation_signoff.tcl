# Stage timing as sign-off times it

source [file join [file dirname [info script]] .. flow matariki_ifl settings.tcl]
source [file join [file dirname [info script]] clock_session.tcl]
source [file join [file dirname [info script]] correlation_figures.tcl]

set stage [setting CORRELATION_STAGE]
set def [setting CORRELATION_DEF]
set spef [setting CORRELATION_SPEF]
set clocks [setting CORRELATION_CLOCKS]
set figures [setting CORRELATION_FIGURES]
set partition_lef [setting PARTITION_LEF]
set partition_lib [string map [list slow_1p08V_125C [lindex [dict get $corner_files $corner] 1]] [setting PARTITION_LIB]]
set sdc [setting TOP_SDC]
foreach file [list $def $spef $partition_lef $partition_lib $sdc] {
  require_file $file
}

# Read one corner's views and the layout from its DEF
read_kit_lefs
read_lef $io_lef
read_lef $bondpad_lef
read_lef $partition_lef
read_kit_liberty 1
read_liberty $partition_lib
read_liberty $root/flow/matariki_ifl/views/bondpad_70x70.lib
read_def $def

# Read the constraints, then the parasitics
# Clocks stay ideal before the tree, as sign-off's early run keeps them.
set ::clock_tree_built 1
read_sdc $sdc
if {$clocks eq "propagated"} {
  propagate_clocks
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef
puts "correlation: [file tail $def] at the $corner corner, $clocks clocks, parasitics from [file tail $spef]"

write_figures $figures $stage signoff [list "" $corner] [expr {$clocks eq "propagated"}] 1
