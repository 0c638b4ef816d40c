+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
rtl/ifl_clock_gate.sv
rtl/ifl_sync.sv
rtl/ifl_sram_tp256x32.sv
rtl/ifl_sample_fifo.sv
rtl/ifl_framer.sv
tb/unit/ifl_framer_tb.sv
