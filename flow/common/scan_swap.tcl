# Scan flip-flop swap

# Replace each flip-flop by its scan twin under the same name and nets, with SCE on the scan enable. SCD stays open
# until the chains are stitched by location after global placement.
proc swap_scan_flops {scan_enable_name twins} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [$block findNet $scan_enable_name]
  if {$scan_enable eq "NULL"} {
    error "scan swap: no net $scan_enable_name"
  }

  set swapped 0
  set present 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]

    # Join scan flops that synthesis chose to the enable
    if {[string match sg13g2_sdf* $master_name]} {
      set enable_pin [$inst findITerm SCE]
      set old_net [$enable_pin getNet]
      if {$old_net ne "NULL" && [$old_net getName] ne $scan_enable_name} {
        $enable_pin disconnect
      }
      $enable_pin connect $scan_enable
      incr present
      continue
    }
    if {![dict exists $twins $master_name]} {
      continue
    }

    # Make the twin beside the flop, move every connection over, then take the flop's name
    set name [$inst getName]
    set twin [$db findMaster [dict get $twins $master_name]]
    set scan_inst [odb::dbInst_create $block $twin "${name}__scan"]
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL"} {
        continue
      }
      set pin_name [[$pin getMTerm] getName]
      $pin disconnect
      [$scan_inst findITerm $pin_name] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
  }
  puts "scan swap: $swapped flip-flops replaced, $present scan flip-flops from synthesis joined to $scan_enable_name"
  return $swapped
}
