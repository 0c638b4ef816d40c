# Decoder partition hand-off views

source flow/common/settings.tcl
source flow/ifl_rsdec/settings.tcl
source scripts/handoff_common.tcl

set handoff $::env(HANDOFF_DIR)/$design
lassign [dict get $corner_files $corner] cells corner_name
file mkdir $handoff

# Read the corner's views and the routed partition
read_kit_liberty
read_db $build_dir/13_final.odb
puts "handoff: $design at the $corner corner ($corner_name)"

# Extract the routed wires with the kit's rules
set spef $handoff/${design}_$corner_name.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef

# Copy the views that the top was built with
# Each was written from the same layout in a session of its corner.
set model $handoff/${design}_$corner_name.lib
file copy -force $build_dir/views/${design}_$corner_name.lib $model
add_header $model "/*" "*/" "Timing model of $design at $corner_name, as the chip top reads it" \
  "Written by flow/ifl_rsdec/views.tcl from the routed layout and copied by make handoff"
if {$corner eq "slow"} {
  file copy -force $build_dir/views/$design.lef $handoff/$design.lef
  add_header $handoff/$design.lef "#" "" "Abstract of $design, as the chip top reads it" \
    "Written by flow/ifl_rsdec/views.tcl from the routed layout and copied by make handoff"
}
