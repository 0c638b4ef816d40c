+define+FUNCTIONAL
rtl/ifl_framer.sv
tb/unit/ifl_framer_tb.sv
