# Partition power grid

source flow/common/settings.tcl
source flow/ifl_rsdec/settings.tcl

read_db $build_dir/3_scan_swap.odb

# Join cell and SRAM supply pins to VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Draw Metal1 rails and TopMetal1 straps north-south, which are the partition's supply pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset 10.0 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# Join the buffer's supply bars to the straps that cross it
# Turned by 90 degrees, the buffer's Metal4 supply bars run east-west, so the TopMetal1 straps that run north-south
# over it reach every bar through stacked vias down to Metal4.
define_pdn_grid -name buffer_grid -macro -instances [string map {. \\.} $buffer_inst] -halo 0 -voltage_domains CORE
add_pdn_connect -grid buffer_grid -layers {Metal4 TopMetal1}

pdngen

write_db $build_dir/4_power_grid.odb
