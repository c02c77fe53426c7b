# Scan chains in placement order, with lockup latches at clock-branch changes
#
# Sourced after global placement (POST_GLOBAL_PLACE_TCL). It joins the new
# latches to the supplies itself, so it can take supply_connect.tcl's place.

# Settings: chains, ports, flops left out, synchronizer first stages
namespace eval scan {
  variable block [ord::get_db_block]
  variable db [ord::get_db]
  variable dbu [$block getDbUnitsPerMicron]
  variable chains [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : 8}]
  variable in_port [expr {[info exists ::env(SCAN_IN)] ? $::env(SCAN_IN) : "scan_in"}]
  variable out_port [expr {[info exists ::env(SCAN_OUT)] ? $::env(SCAN_OUT) : "scan_out"}]
  variable first_bit [expr {[info exists ::env(SCAN_FIRST_BIT)] ? $::env(SCAN_FIRST_BIT) : 0}]
  variable end_lockup [expr {[info exists ::env(SCAN_END_LOCKUP)] ? $::env(SCAN_END_LOCKUP) : 1}]
  variable exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : ""}]
  variable sync_first [expr {[info exists ::env(SCAN_SYNC_FIRST)] ? $::env(SCAN_SYNC_FIRST) : "*_sync*meta*"}]
  # A branch change costs a latch and a clock sink, so the walk takes up to
  # this much more wire (um) to stay on one branch.
  variable penalty [expr {[info exists ::env(SCAN_BRANCH_PENALTY)] ? $::env(SCAN_BRANCH_PENALTY) : 3.0}]
  variable window [expr {[info exists ::env(SCAN_WINDOW)] ? $::env(SCAN_WINDOW) : 60}]
}

# Net behind buffers and inverters
proc scan::branch_of {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Flop whose D a synchronizer's first stage feeds, through buffers and inverters
proc scan::second_stage {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $flop || ![$iterm isInputSignal]} {
        continue
      }
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm SI] ne "NULL"} {
        return $inst
      }
    }
  }
  return NULL
}

proc scan::pin_xy {iterm} {
  variable dbu
  lassign [$iterm getAvgXY] found x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Link cost: QN of one node to SI of the next, plus the branch penalty
proc scan::cost {a b} {
  variable qx
  variable qy
  variable sx
  variable sy
  variable bo
  variable bi
  variable penalty
  set length [expr {abs($qx($a) - $sx($b)) + abs($qy($a) - $sy($b))}]
  if {$bo($a) ne $bi($b) && $bo($a) ne "port" && $bi($b) ne "port"} {
    set length [expr {$length + $penalty}]
  }
  return $length
}

# Nearest-neighbour walk through the nodes, away from a port node, or
# towards it when backward is 1
proc scan::walk {port nodes backward} {
  set order [list $port]
  set current $port
  while {[llength $nodes]} {
    set best 0
    set best_cost 1e30
    set index 0
    foreach node $nodes {
      set c [expr {$backward ? [cost $node $current] : [cost $current $node]}]
      if {$c < $best_cost} {
        set best_cost $c
        set best $index
      }
      incr index
    }
    set current [lindex $nodes $best]
    lappend order $current
    set nodes [lreplace $nodes $best $best]
  }
  return [expr {$backward ? [lreverse $order] : $order}]
}

# 2-opt and segment moves inside a window, ends fixed. Costs are asymmetric
# (QN and SI sit at opposite ends of the flop), so a reversed stretch is
# costed link by link.
proc scan::improve {order} {
  variable window
  set n [llength $order]
  for {set pass 0} {$pass < 40} {incr pass} {
    set moves 0

    for {set i 0} {$i < $n - 3} {incr i} {
      set a [lindex $order $i]
      set b [lindex $order [expr {$i + 1}]]
      set ab [cost $a $b]
      set forward 0.0
      set backward 0.0
      set last [expr {min($n - 2, $i + $window)}]
      for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
        set p [lindex $order [expr {$j - 1}]]
        set c [lindex $order $j]
        set d [lindex $order [expr {$j + 1}]]
        set forward [expr {$forward + [cost $p $c]}]
        set backward [expr {$backward + [cost $c $p]}]
        set old [expr {$ab + $forward + [cost $c $d]}]
        set new [expr {[cost $a $c] + $backward + [cost $b $d]}]
        if {$new < $old - 1e-6} {
          set order [lreplace $order [expr {$i + 1}] $j {*}[lreverse [lrange $order [expr {$i + 1}] $j]]]
          incr moves
          break
        }
      }
    }

    foreach length {1 2 3} {
      for {set i 1} {$i + $length < $n} {incr i} {
        set end [expr {$i + $length - 1}]
        set head [lindex $order $i]
        set tail [lindex $order $end]
        set before [lindex $order [expr {$i - 1}]]
        set after [lindex $order [expr {$end + 1}]]
        set saved [expr {[cost $before $head] + [cost $tail $after] - [cost $before $after]}]
        set segment [lrange $order $i $end]
        set rest [lreplace $order $i $end]
        set from [expr {max(1, $i - $window)}]
        set to [expr {min([llength $rest] - 1, $i + $window)}]
        for {set k $from} {$k <= $to} {incr k} {
          set p [lindex $rest [expr {$k - 1}]]
          set q [lindex $rest $k]
          if {[cost $p $head] + [cost $tail $q] - [cost $p $q] < $saved - 1e-6} {
            set order [linsert $rest $k {*}$segment]
            incr moves
            break
          }
        }
      }
    }

    if {!$moves} {
      break
    }
  }
  return $order
}

proc scan::lockup {name flop data} {
  variable block
  variable db
  regexp {_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> vt
  set master [$db findMaster DLLx1_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    error "scan_stitch.tcl: no DLLx1_ASAP7_75t_$vt"
  }
  set latch [odb::dbInst_create $block $master $name]
  lassign [$flop getLocation] x y
  $latch setOrient [$flop getOrient]
  $latch setLocation [expr {$x + [[$flop getMaster] getWidth]}] $y
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect $data
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  return $latch
}

# Scan ports and the point that sectors are taken around
set scan::port_x 0.0
set scan::port_y 0.0
for {set k 0} {$k < $scan::chains} {incr k} {
  set bit [expr {$scan::first_bit + $k}]
  foreach side {in out} stem [list $scan::in_port $scan::out_port] {
    set bterm [$scan::block findBTerm "$stem\[$bit\]"]
    if {$bterm eq "NULL"} {
      error "scan_stitch.tcl: no port $stem\[$bit\]"
    }
    set box [$bterm getBBox]
    set x [expr {double([$box xCenter]) / $scan::dbu}]
    set y [expr {double([$box yCenter]) / $scan::dbu}]
    set scan::port($side$k) $bterm
    set scan::qx($side$k) $x
    set scan::qy($side$k) $y
    set scan::sx($side$k) $x
    set scan::sy($side$k) $y
    set scan::bi($side$k) port
    set scan::bo($side$k) port
    set scan::port_x [expr {$scan::port_x + $x / (2 * $scan::chains)}]
    set scan::port_y [expr {$scan::port_y + $y / (2 * $scan::chains)}]
  }
}

# Scan flops by query
set flops {}
set excluded 0
foreach inst [$scan::block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $scan::exclude {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr excluded
    continue
  }
  lappend flops $inst
}
if {![llength $flops]} {
  error "scan_stitch.tcl: no scan flops"
}

# Synchronizer first stages travel with their second stage, so that the first
# stage feeds nothing but the next flop of its synchronizer.
set second {}
foreach flop $flops {
  if {[string match $scan::sync_first [$flop getName]]} {
    set next [scan::second_stage $flop]
    if {$next eq "NULL"} {
      error "scan_stitch.tcl: no second stage behind [$flop getName]"
    }
    dict set second $flop $next
  }
}
set taken [dict values $second]

# Nodes: one flop, or a synchronizer's two stages
set nodes {}
set by_angle {}
foreach flop $flops {
  if {$flop in $taken} {
    continue
  }
  set last [expr {[dict exists $second $flop] ? [dict get $second $flop] : $flop}]
  set node [llength $nodes]
  lappend nodes $node
  set scan::members($node) [expr {$last eq $flop ? [list $flop] : [list $flop $last]}]
  lassign [scan::pin_xy [$flop findITerm SI]] scan::sx($node) scan::sy($node)
  lassign [scan::pin_xy [$last findITerm QN]] scan::qx($node) scan::qy($node)
  set scan::bi($node) [scan::branch_of [[$flop findITerm CLK] getNet]]
  set scan::bo($node) [scan::branch_of [[$last findITerm CLK] getNet]]
  set angle [expr {atan2($scan::sy($node) - $scan::port_y, $scan::sx($node) - $scan::port_x)}]
  lappend by_angle [list $angle $node [llength $scan::members($node)]]
}

# Sectors of equal flop count
set total [llength $flops]
set sector 0
set count 0
set scan::sector(0) {}
foreach entry [lsort -real -index 0 $by_angle] {
  lassign $entry angle node size
  if {$count >= round(($sector + 1) * double($total) / $scan::chains) && $sector < $scan::chains - 1} {
    incr sector
    set scan::sector($sector) {}
  }
  lappend scan::sector($sector) $node
  incr count $size
}

# Order and stitch each chain
set lockups 0
set scan_wire 0.0
for {set k 0} {$k < $scan::chains} {incr k} {
  # Out through one half of the sector and back through the other, so that
  # both ends of the chain lie near the ports
  set half [expr {[llength $scan::sector($k)] / 2}]
  set order [concat [scan::walk in$k [lrange $scan::sector($k) 0 [expr {$half - 1}]] 0] \
                    [scan::walk out$k [lrange $scan::sector($k) $half end] 1]]
  set order [scan::improve $order]

  set data [$scan::port(in$k) getNet]
  if {$data eq "NULL"} {
    set data [odb::dbNet_create $scan::block [$scan::port(in$k) getName]]
    $scan::port(in$k) connect $data
  }
  set previous NULL
  set length 0
  set chain_lockups 0
  foreach node [lrange $order 1 end-1] {
    foreach flop $scan::members($node) {
      if {$previous ne "NULL" && [scan::branch_of [[$previous findITerm CLK] getNet]] ne [scan::branch_of [[$flop findITerm CLK] getNet]]} {
        set net [odb::dbNet_create $scan::block scan_lockup_${k}_${chain_lockups}_q]
        set latch [scan::lockup scan_lockup_${k}_$chain_lockups $previous $data]
        [$latch findITerm Q] connect $net
        set data $net
        incr chain_lockups
      }
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $data
      set data [[$flop findITerm QN] getNet]
      if {$data eq "NULL"} {
        set data [odb::dbNet_create $scan::block [$flop getName]_qn]
        [$flop findITerm QN] connect $data
      }
      set previous $flop
      incr length
    }
  }

  # The scan output port loses its tie cell
  set out_net [$scan::port(out$k) getNet]
  if {$out_net ne "NULL"} {
    foreach iterm [$out_net getITerms] {
      set inst [$iterm getInst]
      if {![string match TIE* [[$inst getMaster] getName]]} {
        error "scan_stitch.tcl: [$scan::port(out$k) getName] already has [$inst getName]"
      }
      odb::dbInst_destroy $inst
    }
  }
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $scan::block [$scan::port(out$k) getName]]
    $scan::port(out$k) connect $out_net
  }
  if {$scan::end_lockup} {
    set net [odb::dbNet_create $scan::block scan_lockup_${k}_${chain_lockups}_q]
    set latch [scan::lockup scan_lockup_${k}_$chain_lockups $previous $data]
    [$latch findITerm Q] connect $net
    set data $net
    incr chain_lockups
  }

  # Port buffer beside the pin, since the flow buffered the ports while a tie
  # cell still drove this one
  regexp {_ASAP7_75t_(\w+)$} [[$previous getMaster] getName] -> vt
  set buffer [odb::dbInst_create $scan::block [$scan::db findMaster BUFx4_ASAP7_75t_$vt] scan_out_buffer_$k]
  set box [$scan::port(out$k) getBBox]
  set core [$scan::block getCoreArea]
  $buffer setLocation [expr {max([$core xMin], min([$core xMax] - 2000, [$box xCenter]))}] \
    [expr {max([$core yMin], min([$core yMax] - 2000, [$box yCenter]))}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $data
  [$buffer findITerm Y] connect $out_net

  set wire 0.0
  foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
    set wire [expr {$wire + abs($scan::qx($a) - $scan::sx($b)) + abs($scan::qy($a) - $scan::sy($b))}]
  }
  set scan_wire [expr {$scan_wire + $wire}]
  incr lockups $chain_lockups
  puts [format "Scan chain %d (%s\[%d\]): %d flops, %d lockup latches, %.0f um of links" \
    $k $scan::in_port [expr {$scan::first_bit + $k}] $length $chain_lockups $wire]
}
puts [format "Scan stitch: %d flops in %d chains, %d lockup latches, %.0f um of links, %d flops left out" \
  $total $scan::chains $lockups $scan_wire $excluded]

global_connect
