# Scan chains reordered on legal positions, ahead of the clock tree
#
# scan_stitch.tcl orders the chains after global placement by the distance
# from each QN to the next SI. What the scan wiring costs is only the wire
# that an SI adds to its launching flop's net, and most of those nets run on
# to functional loads. Here each run of flops between two chain elements that
# stay (ports, lockup latches) is ordered again by the distance from an SI to
# the box of the launching net's functional pins. A run keeps its flops, so
# its clock branch and its lockup latches stay as they are. Buffers left with
# no load are removed.

namespace eval scan_reorder {
  variable block [ord::get_db_block]
  variable dbu [$block getDbUnitsPerMicron]
  variable chains [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : 8}]
  variable in_port [expr {[info exists ::env(SCAN_IN)] ? $::env(SCAN_IN) : "scan_in"}]
  variable out_port [expr {[info exists ::env(SCAN_OUT)] ? $::env(SCAN_OUT) : "scan_out"}]
  variable first_bit [expr {[info exists ::env(SCAN_FIRST_BIT)] ? $::env(SCAN_FIRST_BIT) : 0}]
  variable sync_first [expr {[info exists ::env(SCAN_SYNC_FIRST)] ? $::env(SCAN_SYNC_FIRST) : "*_sync*meta*"}]
  variable window 80
  variable buffers {}
}

proc scan_reorder::xy {iterm} {
  variable dbu
  lassign [$iterm getAvgXY] found x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc scan_reorder::is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Next chain element on a net and the pin that leads to it: {flop inst pin},
# {latch inst pin}, {out bterm pin} or {stop reason}; buffers passed on the
# way are noted for clean-up
proc scan_reorder::next {net} {
  variable out_port
  variable buffers
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match "$out_port\\\[*" [$bterm getName]]} {
      lappend found [list out $bterm $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI" && [$inst findITerm SE] ne "NULL"} {
      lappend found [list flop $inst $iterm]
    } elseif {$pin eq "D" && [string match DLL* $master]} {
      lappend found [list latch $inst $iterm]
    } elseif {[is_buffer $inst]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        set behind [next $out]
        if {[lindex $behind 0] ne "none"} {
          lappend buffers $inst
          lappend found [list {*}[lrange $behind 0 1] $iterm]
        }
      }
    } elseif {[string match INV* $master]} {
      # inverted links are left alone
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && [lindex [next $out] 0] ne "none"} {
        lappend found [list stop "inverter [$inst getName]"]
      }
    } elseif {[[$inst getMaster] isBlock] && [string match "*scan_in*" $pin]} {
      lappend found [list stop "block pin [$inst getName]/$pin"]
    }
  }
  if {[llength $found] == 0} {
    return [list none]
  }
  if {[llength $found] > 1} {
    return [list stop "[llength $found] scan loads on [$net getName]"]
  }
  return [lindex $found 0]
}

# Launching box of a node: its QN and the functional loads of its net
proc scan_reorder::qbox {flop} {
  set qn [$flop findITerm QN]
  lassign [xy $qn] x0 y0
  set x1 $x0
  set y1 $y0
  foreach iterm [[$qn getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" || [string match DLL* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [xy $iterm] x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  return [list $x0 $y0 $x1 $y1]
}

# Link cost: SI of b outside the launching box of a
proc scan_reorder::cost {a b} {
  variable box
  variable si
  lassign $box($a) x0 y0 x1 y1
  lassign $si($b) x y
  return [expr {max($x0 - $x, 0.0, $x - $x1) + max($y0 - $y, 0.0, $y - $y1)}]
}

proc scan_reorder::path_cost {order} {
  set total 0.0
  foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
    set total [expr {$total + [cost $a $b]}]
  }
  return $total
}

# 2-opt and segment moves inside a window, ends fixed; costs are asymmetric,
# so a reversed stretch is costed link by link
proc scan_reorder::improve {order} {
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

# Chains traced from their ports
set scan_reorder::runs {}
set scan_reorder::skipped 0
for {set k 0} {$k < $scan_reorder::chains} {incr k} {
  set bit [expr {$scan_reorder::first_bit + $k}]
  set bterm [$scan_reorder::block findBTerm "$scan_reorder::in_port\[$bit\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan_reorder.tcl: no net on $scan_reorder::in_port\[$bit\]"
  }
  # A run: start pin, flops in order, end pin
  # A run: the net into its first SI, its flops, the pin that its last QN
  # drives; buffers at either end stay
  set flops {}
  set net [$bterm getNet]
  set count 0
  while {1} {
    lassign [scan_reorder::next $net] kind object pin
    if {$kind eq "flop"} {
      if {![llength $flops]} {
        set start [[$object findITerm SI] getNet]
      }
      lappend flops $object
      set net [[$object findITerm QN] getNet]
      incr count
    } elseif {$kind eq "latch" || $kind eq "out"} {
      if {[llength $flops]} {
        lappend scan_reorder::runs [list $k $start $flops $pin]
      }
      if {$kind eq "out"} {
        break
      }
      set flops {}
      set net [[$object findITerm Q] getNet]
    } else {
      puts "scan_reorder.tcl: chain $k left as it is after $count flops: [expr {$kind eq "none" ? "no scan load on [$net getName]" : $object}]"
      incr scan_reorder::skipped
      break
    }
  }
}

# Reorder each run and connect it again
set scan_reorder::before 0.0
set scan_reorder::after 0.0
set scan_reorder::moved 0
set scan_reorder::flops 0
foreach run $scan_reorder::runs {
  lassign $run k start flops end
  # a run that ends on a synchronizer's first stage is left as it is
  if {[llength $flops] < 3 || [string match $scan_reorder::sync_first [[lindex $flops end] getName]]} {
    continue
  }
  incr scan_reorder::flops [llength $flops]
  # Nodes: a flop, or a synchronizer's two stages
  array unset scan_reorder::box
  array unset scan_reorder::si
  array unset scan_reorder::members
  # start: the driver of the net into the first SI
  set x ""
  foreach iterm [$start getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [scan_reorder::xy $iterm] x y
    }
  }
  if {$x eq ""} {
    foreach bterm [$start getBTerms] {
      set box [$bterm getBBox]
      set x [expr {double([$box xCenter]) / $scan_reorder::dbu}]
      set y [expr {double([$box yCenter]) / $scan_reorder::dbu}]
    }
  }
  set scan_reorder::box(start) [list $x $y $x $y]
  set end_pin $end
  if {[string match *dbBTerm* $end_pin]} {
    set box [$end_pin getBBox]
    set scan_reorder::si(end) [list [expr {double([$box xCenter]) / $scan_reorder::dbu}] [expr {double([$box yCenter]) / $scan_reorder::dbu}]]
  } else {
    set scan_reorder::si(end) [scan_reorder::xy $end_pin]
  }
  set order [list start]
  for {set i 0} {$i < [llength $flops]} {incr i} {
    set flop [lindex $flops $i]
    set node $i
    set scan_reorder::members($node) [list $flop]
    if {[string match $scan_reorder::sync_first [$flop getName]]} {
      incr i
      lappend scan_reorder::members($node) [lindex $flops $i]
    }
    set scan_reorder::si($node) [scan_reorder::xy [$flop findITerm SI]]
    set scan_reorder::box($node) [scan_reorder::qbox [lindex $scan_reorder::members($node) end]]
    lappend order $node
  }
  lappend order end
  set old [scan_reorder::path_cost $order]
  set new_order [scan_reorder::improve $order]
  set new [scan_reorder::path_cost $new_order]
  set scan_reorder::before [expr {$scan_reorder::before + $old}]
  if {$new >= $old - 1e-6} {
    set scan_reorder::after [expr {$scan_reorder::after + $old}]
    continue
  }
  set scan_reorder::after [expr {$scan_reorder::after + $new}]
  incr scan_reorder::moved

  set data $start
  foreach node [lrange $new_order 1 end-1] {
    set flop [lindex $scan_reorder::members($node) 0]
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $data
    set data [[[lindex $scan_reorder::members($node) end] findITerm QN] getNet]
  }
  $end_pin disconnect
  $end_pin connect $data
}

# Buffers left without a load
set scan_reorder::removed 0
set changed 1
while {$changed} {
  set changed 0
  set kept {}
  foreach inst [lsort -unique $scan_reorder::buffers] {
    set out [[$inst findITerm Y] getNet]
    set loads 0
    if {$out ne "NULL"} {
      foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      incr loads [llength [$out getBTerms]]
    }
    if {$loads} {
      lappend kept $inst
      continue
    }
    odb::dbInst_destroy $inst
    if {$out ne "NULL"} {
      odb::dbNet_destroy $out
    }
    incr scan_reorder::removed
    set changed 1
  }
  set scan_reorder::buffers $kept
}

puts [format "Scan reorder: %d runs of %d flops, %d reordered, %d chains left alone, %d buffers removed, link cost %.0f -> %.0f um" \
  [llength $scan_reorder::runs] $scan_reorder::flops $scan_reorder::moved $scan_reorder::skipped $scan_reorder::removed \
  $scan_reorder::before $scan_reorder::after]
