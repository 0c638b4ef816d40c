rtl/ifl_sync.sv
rtl/ifl_li_rx.sv
tb/unit/ifl_li_rx_tb.sv
