# Decoder partition constraints of one mode

source flow/common/settings.tcl
source flow/ifl_rsdec/settings.tcl
source scripts/handoff_common.tcl

set handoff $::env(HANDOFF_DIR)/$design
set mode $::env(IFL_MODE)
lassign [dict get $corner_files $corner] cells corner_name

# Time the routed partition with its extraction at the corner
read_kit_liberty
read_db $build_dir/13_final.odb
read_spef $handoff/${design}_$corner_name.spef

# Write the mode's constraints as the timer holds them
# The port budgets refer to the register nearest the clock tree's mean arrival, which the constraints find on the
# built tree, so the written file names that register's clock pin.
set ::clock_tree_built 1
read_sdc $sdc_file
set sdc $handoff/${design}_$mode.sdc
write_sdc $sdc
add_header $sdc "#" "" "Constraints of $design in the $mode mode, at the $corner_name corner"
puts "handoff: $sdc"
