# Kit settings for both levels

# Take the cells' views from the kit's flow platform, whose via rules sign-off reads, and the SRAMs' from the kit

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_cells {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set site CoreSite

# Corner of the session
# The SRAMs are characterized at -55 C where the cells are at -40 C, so the fast corner pairs the two.
set corner slow
if {[info exists ::env(FLOW_CORNER)]} {
  set corner $::env(FLOW_CORNER)
}
set corner_files {
  slow    {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C}
  typical {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C   sg13g2_io_typ_1p2V_3p3V_25C}
  fast    {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C sg13g2_io_fast_1p32V_3p6V_m40C}
}

# Cells that placement and repair leave alone
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set pad_cells {sg13g2_IOPad*}
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# Tie cells, placed this far (um) from the one load that each drives
set tie_separation 2.0

# Flip-flops and their scan twins
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

proc read_kit_lefs {} {
  global tech_lef cell_lef kit_dir sram_cells
  read_lef $tech_lef
  read_lef $cell_lef
  foreach sram $sram_cells {
    read_lef $kit_dir/sg13g2_sram/lef/$sram.lef
  }
}

proc read_kit_liberty {{with_pads 0}} {
  global kit_dir platform_dir sram_cells corner corner_files
  lassign [dict get $corner_files $corner] cells sram_corner pads
  read_liberty $platform_dir/lib/$cells.lib
  foreach sram $sram_cells {
    read_liberty $kit_dir/sg13g2_sram/lib/${sram}_$sram_corner.lib
  }
  if {$with_pads} {
    read_liberty $platform_dir/lib/$pads.lib
  }
}

# Read the slow and fast corners into one session, for repairs that must hold at both
proc read_kit_liberty_corners {{corners {slow fast}}} {
  global kit_dir platform_dir sram_cells corner_files
  define_corners {*}$corners
  foreach name $corners {
    lassign [dict get $corner_files $name] cells sram_corner
    read_liberty -corner $name $platform_dir/lib/$cells.lib
    foreach sram $sram_cells {
      read_liberty -corner $name $kit_dir/sg13g2_sram/lib/${sram}_$sram_corner.lib
    }
  }
}

# Wire values of the kit's flow
proc set_kit_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

# Spare cells and their count at the end of each stage
source [file join [file dirname [info script]] spare_cells.tcl]
