+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/ifl_delay_line.sv
rtl/ifl_adc_rx.sv
tb/unit/ifl_adc_rx_tb.sv
