+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/ifl_clock_gate.sv
rtl/ifl_sync.sv
rtl/ifl_li_rx.sv
tb/unit/ifl_li_rx_tb.sv
