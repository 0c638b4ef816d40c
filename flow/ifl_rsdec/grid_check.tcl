# Power grid check

source flow/common/settings.tcl
source flow/ifl_rsdec/settings.tcl

read_db $build_dir/4_power_grid.odb

# Fail on any supply shape or macro pin that the grid leaves apart
set failed 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $build_dir/5_grid_check_$net.rpt} message]} {
    puts "grid check: $net fails: $message"
    set failed 1
  } else {
    puts "grid check: $net is connected"
  }
}

if {$failed} {
  error "grid check failed"
}
puts "grid check: passed"
