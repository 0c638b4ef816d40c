rtl/ifl_vcxo_loop.sv
tb/unit/ifl_vcxo_loop_tb.sv
