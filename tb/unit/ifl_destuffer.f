rtl/ifl_destuffer.sv
tb/unit/ifl_destuffer_tb.sv
