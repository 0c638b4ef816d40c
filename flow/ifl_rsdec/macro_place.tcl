# Codeword buffer placement

source flow/common/settings.tcl
source flow/ifl_rsdec/settings.tcl

read_db $build_dir/1_floorplan.odb
read_kit_liberty

# Turn the buffer so that its pins face east, into the logic, against the west edge below the output pins
set buffer [[ord::get_db_block] findInst $buffer_inst]
if {$buffer eq "NULL"} {
  error "macro place: no instance $buffer_inst"
}
place_macro -macro_name $buffer_inst -location $buffer_origin -orientation R90 -exact
$buffer setPlacementStatus FIRM

# Remove the rows under the buffer and its halo
cut_rows -halo_width_x $buffer_halo -halo_width_y $buffer_halo

# Place inputs east, outputs west, clock and control north, once the buffer is fixed
# The data pins keep to y 300-700, beside the deinterleaver's read side and the destuffer in the top's columns.
set control_pins {clk rst_n enable scan_en test_mode}
set input_pins {}
set output_pins {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name in $control_pins} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    lappend input_pins $name
  } else {
    lappend output_pins $name
  }
}
set_io_pin_constraint -pin_names $control_pins -region top:*
set_io_pin_constraint -pin_names $input_pins -region right:300-700
set_io_pin_constraint -pin_names $output_pins -region left:300-700
lassign $pin_layers horizontal_layer vertical_layer
place_pins -hor_layers $horizontal_layer -ver_layers $vertical_layer -corner_avoidance 20

write_db $build_dir/2_macro_place.odb
