# Chip top scan flip-flop swap

source [file dirname [info script]]/settings.tcl
source $root/flow/common/scan_swap.tcl
load_stage 3_pdn

# Find the scan enable behind its pad
set block [ord::get_db_block]
set scan_enable ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  set pad [$iterm getInst]
  if {[[$pad getMaster] isPad]} { set scan_enable [[[$pad findITerm p2c] getNet] getName] }
}
if {$scan_enable eq ""} { error "scan swap: no pad on scan_en" }

swap_scan_flops $scan_enable $scan_twins
global_connect
puts "region: [join_regions] swapped flip-flops back in their units' regions"

save_stage 5_scan_swap
