# Scan chain stitching by location

# Order the scan flip-flops along a path that snakes across bands of the core, cut it into equal chains, and
# join each chain from its scan input port to its scan output port. The RTL drives each scan output through a
# buffer from a tie cell, and that buffer takes the last flip-flop of its chain instead.
proc stitch_scan_chains {chain_count band_height} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set band [expr {round($band_height * $dbu)}]

  # Collect the scan flip-flops with their band and place
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [is_spare $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    if {$row % 2} {
      set x [expr {-$x}]
    }
    lappend flops [list $row $x $inst]
  }
  # Sort by place within a band, then by band; the sort keeps the order of equal keys
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  if {$total < $chain_count} {
    error "scan stitch: $total scan flip-flops for $chain_count chains"
  }

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]

    # Start at the scan input port
    set input_port [$block findBTerm "scan_in\[$chain\]"]
    set net [$input_port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $input_port connect $net
    }

    # Join each flip-flop's scan data to the output before it
    for {set index $first} {$index <= $last} {incr index} {
      set inst [lindex $flops $index 2]
      set scan_data [$inst findITerm SCD]
      if {[$scan_data getNet] ne "NULL"} {
        $scan_data disconnect
      }
      $scan_data connect $net
      set output [$inst findITerm Q]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]__scan_q"]
        $output connect $net
      }
    }

    # End at the buffer that drives the scan output port
    set output_port [$block findBTerm "scan_out\[$chain\]"]
    set driver ""
    foreach pin [[$output_port getNet] getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      error "scan stitch: scan_out\[$chain\] has no buffer to take the chain"
    }
    set buffer_input [$driver findITerm A]
    $buffer_input disconnect
    $buffer_input connect $net
    puts "scan stitch: chain $chain holds [expr {$last - $first + 1}] flip-flops"
  }

  # Remove the tie cells that no longer drive anything
  foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    set used 0
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$pin isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
}
