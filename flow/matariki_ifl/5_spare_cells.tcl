# Chip top spare cells

source [file dirname [info script]]/settings.tcl
load_stage 5_scan_swap

# Keep the groups out of the north and south bands
# Their rows hold the clock, reset and register logic beside the north pads and the VCXO loop beside the south pads.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keep_outs {}
foreach name $spare_free_regions {
  set region [$block findRegion $name]
  if {$region eq "NULL"} { error "spare cells: no region $name" }
  foreach box [$region getBoundaries] {
    lappend keep_outs [lmap coordinate [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$coordinate / double($dbu)} }]
  }
}

# Place the groups on the free rows
set groups [insert_spare_cells $spare_pitch $keep_outs]
if {[spare_reach $groups $keep_outs] > $spare_reach_limit} {
  error "spare cells: a row point outside the bands lies farther than $spare_reach_limit um from every group"
}

save_stage 5_spare_cells
