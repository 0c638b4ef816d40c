+define+FUNCTIONAL
rtl/ifl_rs_encoder.sv
tb/unit/ifl_rs_encoder_tb.sv
