# Partition views for the top

source flow/common/settings.tcl
source flow/ifl_rsdec/settings.tcl

read_db $build_dir/13_final.odb
read_kit_liberty

# Read the constraints without drivers
# A driver on the clock port would count its delay into every arc of the view, and a driver on the data inputs
# would hide the top's own drivers.
file mkdir $build_dir/views
set source [open $sdc_file r]
set target [open $build_dir/views/views_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $target $line
  }
}
close $source
close $target
set ::clock_tree_built 1
read_sdc $build_dir/views/views_$corner.sdc
set_kit_rc
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/views/views_$corner.spef
read_spef $build_dir/views/views_$corner.spef

# Write the abstract once and one timing view per session, so that each corner keeps its own delays
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef.full

  # Drop the TopMetal1 obstruction
  # Its only shapes are the supply straps, which are the pins, and the top lands its vias on them.
  set source [open $build_dir/views/$design.lef.full r]
  set target [open $build_dir/views/$design.lef w]
  set in_obstruction 0
  set skipping 0
  foreach line [split [read $source] \n] {
    set words [string trim $line]
    if {$words eq "OBS"} {
      set in_obstruction 1
    } elseif {$in_obstruction && [string match "LAYER *" $words]} {
      set skipping [string match "LAYER TopMetal1*" $words]
    } elseif {$in_obstruction && $words eq "END"} {
      set in_obstruction 0
      set skipping 0
    }
    if {!$skipping} {
      puts $target $line
    }
  }
  close $source
  close $target
  file delete $build_dir/views/$design.lef.full
}
lassign [dict get $corner_files $corner] cells sram_corner
write_timing_model -library_name ${design}_$sram_corner $build_dir/views/${design}_$sram_corner.lib
