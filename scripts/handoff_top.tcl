# Chip top hand-off timing views

source flow/common/settings.tcl
source scripts/handoff_common.tcl

set design matariki_ifl
set handoff $::env(HANDOFF_DIR)/$design
lassign [dict get $corner_files $corner] cells corner_name pads
file mkdir $handoff

# Read the corner's views and the routed top
# Every session holds one corner, because with several loaded the fast model takes the slow corner's clock-to-output.
read_kit_liberty 1
read_liberty flow/matariki_ifl/views/bondpad_70x70.lib
read_liberty build/ifl_rsdec/views/ifl_rsdec_$corner_name.lib
read_db build/matariki_ifl/13_final.odb
puts "handoff: $design at the $corner corner ($corner_name)"

# Extract the routed wires with the kit's rules
set spef $handoff/${design}_$corner_name.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# Write every net but the pins' own, and time with that extraction
# A pin's net runs from its pad cell to the bond pad, where the specification's pin budgets and the board's loads
# stand, and sign-off leaves it out too. Extracted, the bond pad adds about 1.6 pF to every pin, and the board's
# driver in the constraints then arrives 1.1 ns late at the clock pad.
set pins [lmap net [get_nets -of_objects [get_ports *]] {get_full_name $net}]
set inside {}
foreach net [get_nets *] {
  if {[get_full_name $net] ni $pins} {
    lappend inside $net
  }
}
write_spef -nets $inside $spef
read_spef $spef

# Time the functional mode on the built clock trees
# The board's driver is left out, since the model would count its delay into every input arc.
read_sdc [sdc_without_drivers constraints/matariki_ifl_func.sdc $::env(HANDOFF_WORK)/${design}_func_$corner.sdc]
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Write the timing model of the chip's pins
set model $handoff/${design}_$corner_name.lib
write_timing_model -library_name ${design}_$corner_name $model
add_header $model "/*" "*/" "Timing model of $design at $corner_name, functional mode"
puts "handoff: $model"
