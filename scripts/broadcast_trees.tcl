# Discrepancy broadcast trees on a database

set database $::env(BROADCAST_DB)
set tag $::env(BROADCAST_TAG)
read_db $database
set block [ord::get_db_block]
set units [$block getDefUnits]

# Tell repair repeaters from logic
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|dlygate)} $master]} { return 1 }
  if {[regexp {^sg13g2_inv} $master] && ![regexp {^_[0-9]+_$} [$inst getName]]} { return 1 }
  return 0
}

proc output_net {inst} {
  foreach it [$inst getITerms] {
    if {[$it isOutputSignal]} { return [$it getNet] }
  }
  return ""
}

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} { return 0 }
  return [$wire getLength]
}

set loads_file [open $::env(BROADCAST_OUT)/${tag}_loads.tsv w]
set trees_file [open $::env(BROADCAST_OUT)/${tag}_trees.tsv w]
puts $loads_file "register\tbit\tlevel\tinstance\tmaster\tpin\tx_um\ty_um\tdistance_um"
puts $trees_file "register\tbit\tsynthesis_repeaters\tdriver_x_um\tdriver_y_um\tnets\trepeaters\trepeater_masters\tlevels\twire_um\tloads\tscan_loads\tfarthest_um"

foreach family {discrepancy_copy gamma_copy} {
  for {set copy 0} {$copy < 4} {incr copy} {
    for {set bit 0} {$bit < 8} {incr bit} {
      set name "u_kes.${family}\[$copy\]\[$bit\]"
      set net [$block findNet $name]
      if {$net eq "NULL" || $net eq ""} {
        puts "FAIL cannot run: no net $name"
        exit 1
      }

      # Find the register pin that drives the net
      set origin ""
      foreach it [$net getITerms] {
        if {[$it isOutputSignal]} { set origin [lrange [$it getAvgXY] 1 2] }
      }
      lassign $origin x0 y0

      # Walk the tree breadth first
      set frontier [list $net]
      set level 0
      set nets 0
      set repeaters 0
      set masters {}
      set repeater_names {}
      set wire 0
      set loads 0
      set scan_loads 0
      set farthest 0
      set depth 0
      while {[llength $frontier] > 0} {
        set next {}
        foreach current $frontier {
          incr nets
          set wire [expr {$wire + [wire_length $current]}]
          foreach it [$current getITerms] {
            if {![$it isInputSignal]} { continue }
            set inst [$it getInst]
            if {[is_repeater $inst]} {
              incr repeaters
              lappend masters [[$inst getMaster] getName]
              lappend repeater_names [$inst getName]
              set out [output_net $inst]
              if {$out ne ""} { lappend next $out }
              set depth [expr {max($depth, $level + 1)}]
              continue
            }
            lassign [lrange [$it getAvgXY] 1 2] x y
            set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($units)}]
            set pin [[$it getMTerm] getName]
            if {$pin eq "SCD"} { incr scan_loads } else { incr loads }
            if {$pin ne "SCD" && $distance > $farthest} { set farthest $distance }
            puts $loads_file [format "%s\t%d\t%d\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f" "${family}\[$copy\]" $bit $level [$inst getName] [[$inst getMaster] getName] $pin [expr {$x / double($units)}] [expr {$y / double($units)}] $distance]
          }
        }
        set frontier $next
        incr level
      }
      set summary {}
      foreach m [lsort -unique $masters] { lappend summary "$m:[llength [lsearch -all $masters $m]]" }
      set synthesis_repeaters [llength [lsearch -all -regexp $repeater_names {^_[0-9]+_$}]]
      puts $trees_file [format "%s\t%d\t%d\t%.2f\t%.2f\t%d\t%d\t%s\t%d\t%.1f\t%d\t%d\t%.1f" "${family}\[$copy\]" $bit $synthesis_repeaters [expr {$x0 / double($units)}] [expr {$y0 / double($units)}] $nets $repeaters [join $summary ,] $depth [expr {$wire / double($units)}] $loads $scan_loads $farthest]
    }
  }
}
close $loads_file
close $trees_file

# Locate each element's registers
set places [open $::env(BROADCAST_OUT)/${tag}_elements.tsv w]
puts $places "element\tregisters\tx_um\ty_um\tx_min\tx_max\ty_min\ty_max"
for {set element 0} {$element < 25} {incr element} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    if {[regexp "^u_kes\\.(delta|theta)_bank\\\[0\\\]\\\[$element\\\]\\\[" $plain]} {
      lassign [$inst getLocation] x y
      lappend xs [expr {$x / double($units)}]
      lappend ys [expr {$y / double($units)}]
    }
  }
  if {[llength $xs] == 0} { continue }
  set sx 0; foreach v $xs { set sx [expr {$sx + $v}] }
  set sy 0; foreach v $ys { set sy [expr {$sy + $v}] }
  puts $places [format "%d\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $element [llength $xs] [expr {$sx / [llength $xs]}] [expr {$sy / [llength $ys]}] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}
close $places
puts "done $tag"
