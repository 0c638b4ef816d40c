# Partition spare cells

source flow/common/settings.tcl
source flow/ifl_rsdec/settings.tcl

read_db $build_dir/4_power_grid.odb

# Place the groups on the free rows
set groups [insert_spare_cells $spare_pitch {}]
if {[spare_reach $groups {}] > $spare_reach_limit} {
  error "spare cells: a row point lies farther than $spare_reach_limit um from every group"
}
report_spare_cells 5_spare_cells

write_db $build_dir/5_spare_cells.odb
