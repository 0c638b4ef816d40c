$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/ifl_ddr_out.sv
rtl/ifl_dac_tx.sv
tb/unit/ifl_dac_tx_tb.sv
