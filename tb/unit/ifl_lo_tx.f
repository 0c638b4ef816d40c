+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/ifl_clock_or.sv
rtl/ifl_clock_mux.sv
rtl/ifl_ddr_out.sv
rtl/ifl_lo_tx.sv
tb/unit/ifl_lo_tx_tb.sv
