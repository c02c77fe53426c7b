# Scan chains reordered on legal positions, ahead of the clock tree
#
# scan_stitch.tcl orders the chains after global placement by the distance
# from each QN to the next SI. What the scan wiring costs is only the wire
# that an SI adds to its launching flop's net, and most of those nets run on
# to functional loads. Here the runs of flops between two chain elements that
# stay (ports, lockup latches) are ordered again by the distance from an SI to
# the box of the launching net's other pins (scan_reorder.py). A flop may move
# to another run, in any chain, only if that run is on its own clock branch,
# so the lockup latches stay where they are. Buffers left with no load are
# removed.

namespace eval scan_reorder {
  variable block [ord::get_db_block]
  variable dbu [$block getDbUnitsPerMicron]
  variable chains [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : 8}]
  variable in_port [expr {[info exists ::env(SCAN_IN)] ? $::env(SCAN_IN) : "scan_in"}]
  variable out_port [expr {[info exists ::env(SCAN_OUT)] ? $::env(SCAN_OUT) : "scan_out"}]
  variable first_bit [expr {[info exists ::env(SCAN_FIRST_BIT)] ? $::env(SCAN_FIRST_BIT) : 0}]
  variable sync_first [expr {[info exists ::env(SCAN_SYNC_FIRST)] ? $::env(SCAN_SYNC_FIRST) : "*_sync*meta*"}]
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

# Clock net behind buffers and inverters
proc scan_reorder::branch {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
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

# Runs and nodes for scan_reorder.py: a node is a flop, or a synchronizer's
# two stages, which only move together and stay in their run
set work [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "."}]
set runs_file [file join $work scan_reorder_runs.txt]
set orders_file [file join $work scan_reorder_orders.txt]
set stream [open $runs_file w]
set index 0
set node_count 0
foreach run $scan_reorder::runs {
  lassign $run k start flops end
  set frozen [expr {[string match $scan_reorder::sync_first [[lindex $flops end] getName]]}]
  set branches [lsort -unique [lmap flop $flops {scan_reorder::branch $flop}]]
  if {[llength $branches] != 1} {
    set frozen 1
  }
  set x ""
  foreach iterm [$start getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [scan_reorder::xy $iterm] x y
    }
  }
  foreach bterm [$start getBTerms] {
    set box [$bterm getBBox]
    set x [expr {double([$box xCenter]) / $scan_reorder::dbu}]
    set y [expr {double([$box yCenter]) / $scan_reorder::dbu}]
  }
  if {[string match *dbBTerm* $end]} {
    set box [$end getBBox]
    set end_xy [list [expr {double([$box xCenter]) / $scan_reorder::dbu}] [expr {double([$box yCenter]) / $scan_reorder::dbu}]]
  } else {
    set end_xy [scan_reorder::xy $end]
  }
  set scan_reorder::run_start(r$index) $start
  set scan_reorder::run_end(r$index) $end
  puts $stream [format "run r%d %d %s %d %.4f %.4f %.4f %.4f" $index $k [lindex $branches 0] $frozen $x $y {*}$end_xy]
  for {set i 0} {$i < [llength $flops]} {incr i} {
    set flop [lindex $flops $i]
    set members [list $flop]
    if {[string match $scan_reorder::sync_first [$flop getName]] && $i + 1 < [llength $flops]} {
      incr i
      lappend members [lindex $flops $i]
    }
    set scan_reorder::members(n$node_count) $members
    lassign [scan_reorder::xy [$flop findITerm SI]] sx sy
    puts $stream [format "node n%d r%d %d %d %.4f %.4f %.4f %.4f %.4f %.4f" $node_count $index \
      [expr {[llength $members] > 1}] [llength $members] $sx $sy {*}[scan_reorder::qbox [lindex $members end]]]
    incr node_count
  }
  incr index
}
close $stream
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
puts [exec $python [file join [file dirname [info script]] scan_reorder.py] $runs_file $orders_file]

# Each run connected again in its new order
set stream [open $orders_file]
set placed 0
while {[gets $stream line] >= 0} {
  set nodes [lassign $line keyword run]
  if {$keyword ne "run" || ![info exists scan_reorder::run_start($run)]} {
    error "scan_reorder.tcl: unparsed line in $orders_file: $line"
  }
  set data $scan_reorder::run_start($run)
  foreach node $nodes {
    set members $scan_reorder::members($node)
    set si [[lindex $members 0] findITerm SI]
    $si disconnect
    $si connect $data
    set data [[[lindex $members end] findITerm QN] getNet]
    incr placed
  }
  set end $scan_reorder::run_end($run)
  $end disconnect
  $end connect $data
}
close $stream
if {$placed != $node_count} {
  error "scan_reorder.tcl: $placed of $node_count nodes connected again"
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

puts [format "Scan reorder: %d runs, %d nodes, %d chains left alone, %d buffers removed" \
  [llength $scan_reorder::runs] $node_count $scan_reorder::skipped $scan_reorder::removed]
