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

# Spare cells: one group on every point of this grid that has free rows within half its pitch
set spare_pitch 150.0
set spare_reach_limit 180.0

# Placement
set place_density 0.70
set port_buffer sg13g2_buf_2

# Scan
# The chains snake east and west across bands of 40 um, so that a chain's neighbours are never far apart.
set scan_band 40.0

# Clock tree
# Skew is bounded, because the tree builder otherwise spends it on timing. The codeword buffer's clock pin may
# come up to 0.3 ns before the registers' mean, which eases hold at its inputs.
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_max_skew 0.15
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set sram_clock_lead_target 0.2
set sram_clock_lead_least 0.08
set clock_lead_buffer sg13g2_buf_2
set sram_clock_lead_limit 0.3
set clock_gate_slew 0.110

# Timing repair at the slow and fast corners
# The codeword buffer's inputs need hold margin beyond the cells' own.
set setup_margin 0.05
set hold_margin 0.1

# Routing
set route_adjustments {Metal2 0.5 Metal3 0.3 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 15
set route_slack_floor 0.2
