# Register clock arrivals of a partition database, one corner a session
#
# openroad clock_arrivals.tcl with DATABASE, VIEW_LIBS, SDC, PLATFORM_DIR and
# PARTITION_SDC_DIR. Wires are estimated from placement, or from a fresh
# global route with GLOBAL_ROUTE=1.

foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source [file join [file dirname [info script]] .. common parasitics.tcl]

# Global route with the flow's layers and adjustment
if {[info exists ::env(GLOBAL_ROUTE)] && $::env(GLOBAL_ROUTE)} {
  set_global_routing_layer_adjustment M2-M6 0.25
  set_routing_layers -clock M4-M6 -signal M2-M6
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc location {inst} {
  global dbu
  lassign [$inst getLocation] x y
  return [format "(%.1f, %.1f)" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc statistics {values} {
  set values [lsort -real $values]
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  set square 0.0
  foreach value $values {
    set square [expr {$square + ($value - $mean) ** 2}]
  }
  return [list $count [lindex $values 0] [lindex $values end] $mean \
    [expr {[lindex $values end] - [lindex $values 0]}] [expr {sqrt($square / $count)}]]
}

# Path of each clock pin up to the port: leaf driver, clock gate, depth
proc clock_path {iterm} {
  set net [$iterm getNet]
  set leaf ""
  set gate ""
  set depth 0
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {$leaf eq ""} {
      set leaf [$inst getName]
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
    incr depth
  }
  return [list $leaf $gate $depth]
}

set registers {}
set macros {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    continue
  }
  set time [arrival $pin]
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [get_full_name $pin] $time]
    continue
  }
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  lappend registers [list [$inst getName] $time {*}[clock_path $iterm] $master]
}

puts "\n== register clock arrivals, [file tail $::env(DATABASE)] (ps, latest rising edge)"
lassign [statistics [lmap register $registers { lindex $register 1 }]] count low high mean spread sigma
puts [format "registers %d  min %.1f  max %.1f  mean %.1f  spread %.1f  sigma %.1f" $count $low $high $mean $spread $sigma]
set flops [lsearch -all -inline -regexp -index 5 $registers {^(SDF|DFF)}]
lassign [statistics [lmap register $flops { lindex $register 1 }]] count low high mean spread sigma
puts [format "flip-flops %d  min %.1f  max %.1f  mean %.1f  spread %.1f  sigma %.1f" $count $low $high $mean $spread $sigma]
set register_mean $mean

puts "\n== earliest and latest registers"
set sorted [lsort -real -index 1 $registers]
foreach register [concat [lrange $sorted 0 9] [lrange $sorted end-9 end]] {
  lassign $register name time leaf gate depth master
  puts [format "%7.1f  %-56s %-18s leaf %-44s gate %-40s depth %d %s" $time $name $master $leaf \
    [expr {$gate eq "" ? "-" : $gate}] $depth [location [$block findInst $name]]]
}

puts "\n== by clock gate"
set groups [dict create]
foreach register $registers {
  dict lappend groups [expr {[lindex $register 3] eq "" ? "free" : [lindex $register 3]}] [lindex $register 1]
}
dict for {gate times} $groups {
  lassign [statistics $times] count low high mean spread sigma
  set place [expr {$gate eq "free" ? "" : [location [$block findInst $gate]]}]
  set gate_arrival [expr {$gate eq "free" ? "" : [format "in %.1f" [arrival [get_pins $gate/CLK]]]}]
  puts [format "%-48s %5d  min %6.1f  max %6.1f  mean %6.1f (%+5.1f)  spread %5.1f  %s %s" $gate $count \
    $low $high $mean [expr {$mean - $register_mean}] $spread $gate_arrival $place]
}

puts "\n== by depth"
set levels [dict create]
foreach register $registers {
  dict lappend levels [lindex $register 4] [lindex $register 1]
}
foreach depth [lsort -integer [dict keys $levels]] {
  lassign [statistics [dict get $levels $depth]] count low high mean spread sigma
  puts [format "depth %2d %5d  min %6.1f  max %6.1f  mean %6.1f  spread %5.1f" $depth $count $low $high $mean $spread]
}

puts "\n== leaves, by mean arrival (earliest and latest 12)"
set leaves [dict create]
foreach register $registers {
  dict lappend leaves [lindex $register 2] [lindex $register 1]
}
set rows {}
dict for {leaf times} $leaves {
  lappend rows [list $leaf {*}[statistics $times]]
}
set rows [lsort -real -index 4 $rows]
puts "leaves [llength $rows]"
foreach row [concat [lrange $rows 0 11] [lrange $rows end-11 end]] {
  lassign $row leaf count low high mean spread sigma
  set inst [$block findInst $leaf]
  set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  set leaf_net [[$inst findITerm [expr {$input eq "CLK" ? "GCLK" : "Y"}]] getNet]
  set box [$leaf_net getTermBBox]
  set wire [expr {double([$box dx] + [$box dy]) / $dbu}]
  puts [format "%-44s %3d  mean %6.1f  min %6.1f  max %6.1f  in %6.1f  hpwl %5.1f  %s %s" $leaf $count $mean $low $high \
    [arrival [get_pins $leaf/$input]] $wire [[$inst getMaster] getName] [location $inst]]
}

puts "\n== macro clock pins"
foreach macro [lsort -index 0 $macros] {
  puts [format "%-48s %6.1f (%+5.1f)" [lindex $macro 0] [lindex $macro 1] [expr {[lindex $macro 1] - $register_mean}]]
}

puts "\n== cells"
set hold 0
set clock_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold
  }
  set output [$inst findITerm Y]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    incr clock_buffers
  }
}
puts "hold buffers $hold, clock buffers $clock_buffers"

puts "\n== slack"
puts [format "setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
