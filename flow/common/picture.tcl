# Layout picture of a level

# Read the views and the layout
set root [file normalize [file dirname [info script]]/../..]
source $root/flow/common/settings.tcl
read_kit_lefs
foreach lef [split $::env(PICTURE_LEFS)] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)

# Draw cells, macros and routing, without fill and without labels
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Shape Types/Pins" visible false
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
