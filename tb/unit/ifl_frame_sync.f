rtl/ifl_frame_sync.sv
tb/unit/ifl_frame_sync_tb.sv
