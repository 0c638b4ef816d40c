# Decoder partition constraints

source /opt/signoff/sdc.tcl

# Select the mode (func or shift) from IFL_MODE
set mode func
if {[info exists ::env(IFL_MODE)]} {
  set mode $::env(IFL_MODE)
}
if {$mode ni {func shift}} {
  error "ifl_rsdec.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "func"} {
  set clock_name clk_core
  set period 8.6806
} else {
  set clock_name clk_scan
  set period 40.0
}
create_clock -name $clock_name -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks $clock_name]
set_clock_uncertainty -hold 0.05 [get_clocks $clock_name]

# Clock-path slew
# Every pin of the tree stays under 150 ps. The tree is built to it at the slow corner, where slews are longest.
set_max_transition -clock_path 0.150 [get_clocks $clock_name]

# Test controls
# Hold the scan enable and test mode at their value in each mode. In func both are 0, in shift both are 1, so the
# scan multiplexers and the clock gates' test enables are timed in the path that each mode uses.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# Port budgets
# Leave a quarter of the period outside every port. The data ports face the deinterleaver's read side and the
# destuffer in the columns beside the partition, and the controls come from registers of the top, so that share
# covers the top's clock-to-output or setup, its route and the skew between the two clock trees.
set data_inputs [delete_from_list [all_inputs] [get_ports clk]]
set outside [at_mean_arrival $clock_name]
set budget [expr {0.25 * $period}]
set_input_delay {*}$outside -max $budget $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
