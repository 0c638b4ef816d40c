$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
rtl/ifl_clock_gate.sv
rtl/ifl_sram_sp256x32.sv
rtl/ifl_rs_gf_pkg.sv
rtl/ifl_rs_syndrome.sv
rtl/ifl_rs_pe.sv
rtl/ifl_rs_kes.sv
rtl/ifl_rs_chien_forney.sv
rtl/ifl_rsdec.sv
tb/unit/ifl_rsdec_tb.sv
