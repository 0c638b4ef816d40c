# Decoder partition settings

set design ifl_rsdec
set build_dir build/ifl_rsdec
if {[info exists ::env(RSDEC_BUILD)]} {
  set build_dir $::env(RSDEC_BUILD)
}
set netlist build/synth/ifl_rsdec/netlist.v
if {[info exists ::env(RSDEC_NETLIST)]} {
  set netlist $::env(RSDEC_NETLIST)
}
set sdc_file constraints/ifl_rsdec.sdc

# Floorplan
# The die is the partition's slot in the top, x 240-540 and y 240-1760 of its core.
set die_area {0 0 300 1520}
set core_area {2.40 3.78 297.60 1515.78}
set signal_layers Metal2-Metal5
set pin_layers {Metal3 Metal4}

# Codeword buffer
set buffer_inst u_buffer.u_macro
set buffer_origin {2.40 30.24}
set buffer_halo 10.0

# Power grid
set strap_width 2.2
set strap_pitch 37.8

# Placement
set place_density 0.70

# Scan
# The chains snake east and west across bands of 40 um, so that a chain's neighbours are never far apart.
set scan_band 40.0
