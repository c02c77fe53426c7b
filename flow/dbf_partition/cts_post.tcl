# After the tree: macro clock taps, the constraints again, timing repair

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
source $::env(PARTITION_SDC_DIR)/flow.sdc
estimate_parasitics -placement
report_worst_slack -max

# Latest clock arrival at a pin, in ps
proc clock_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# Register whose output reaches a macro input through buffers and inverters
# only (SDFH has only QN)
proc driving_register {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      return $driver
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Driver of a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock buffer of its own for a group of clock pins, and its delay to them
# from a trial on a tree net
proc tap_buffer {name master x y pins trial_net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  [$buffer findITerm A] connect $trial_net
  estimate_parasitics -placement
  set delay 0.0
  foreach iterm $pins {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set delay [expr {max($delay, [clock_arrival $pin] - [clock_arrival [$buffer getName]/A])}]
  }
  [$buffer findITerm A] disconnect
  return [list $buffer $delay]
}

# Worst clock slew at a group of latches, in ps
proc latch_clock_slew {latches} {
  set slew 0.0
  foreach latch $latches {
    set slew [expr {max($slew, [get_property [get_pins [$latch getName]/CLK] slew_max])}]
  }
  return $slew
}

# Free-running tree nets: driven by a buffer with no clock gate above it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree_nets {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set above [[$inst findITerm A] getNet]
  set free 1
  while {$above ne "NULL" && ![llength [$above getBTerms]]} {
    set driver [net_driver $above]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set free 0
      break
    }
    set above [[[$driver getInst] findITerm A] getNet]
  }
  if {$free} {
    lassign [$inst getLocation] x y
    lappend tree_nets [list $net [clock_arrival [$inst getName]/Y] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
puts "Free-running tree nets: [llength $tree_nets]"

# Macro clock taps. Each macro's clock pins join the free-running tree at a
# net whose arrival is about 40 ps ahead of the registers that drive its
# inputs, so that the macros' 50 ps of hold holds at FF with few buffers.
# Each micron from the net's driver counts as half a picosecond of error.
# With CTS_TAP_BUFFERS set, each macro gets a clock buffer of its own beside
# its pins. A macro clock pin loads its net with 25 fF, as much as ten leaf
# buffers, and the leaves that share a net with a register file's two pins
# came 20 to 25 ps after the rest of the tree.
set macro_lead 40.0
set tap_buffers [expr {[info exists ::env(CTS_TAP_BUFFERS)] && $::env(CTS_TAP_BUFFERS)}]
set clock_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set tap_offset 5.0
set tapped [dict create]
set macro_taps [dict create]
foreach entry $::macro_clock_pins {
  dict lappend tapped [lindex $entry 0] [lindex $entry 1]
}
dict for {macro_name pins} $tapped {
  set macro [$block findInst $macro_name]
  set arrivals {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in $pins} {
      continue
    }
    set register [driving_register [$iterm getNet]]
    if {$register ne ""} {
      lappend arrivals [clock_arrival [$register getName]/CLK]
    }
  }
  if {![llength $arrivals]} {
    error "cts_post.tcl: no input register found for $macro_name"
  }
  set register_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set target [expr {$register_arrival - $macro_lead}]

  set pin_box [[$macro findITerm [lindex $pins 0]] getBBox]
  set pin_x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
  set pin_y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]

  set buffer_delay 0.0
  if {$tap_buffers} {
    # Buffer a few microns into the rows, away from the macro. At the row end
    # beside its memory one read 0.503% of drop at sign-off (dbf_partition_cts_01).
    set macro_box [$macro getBBox]
    set outward [expr {$pin_x * $dbu - [$macro_box xMin] < [$macro_box xMax] - $pin_x * $dbu ? -1 : 1}]
    set buffer_x [expr {$pin_x + $outward * $tap_offset}]
    lassign [tap_buffer macro_clock_[dict size $macro_taps] $clock_master [expr {round($buffer_x * $dbu)}] \
      [expr {round($pin_y * $dbu)}] [lmap pin $pins { $macro findITerm $pin }] [lindex $tree_nets 0 0]] buffer buffer_delay
  }

  set best ""
  set best_error 1e9
  foreach candidate $tree_nets {
    lassign $candidate net arrival x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set error [expr {abs($arrival + $buffer_delay - $target) + 0.5 * $distance}]
    if {$error < $best_error} {
      set best $net
      set best_arrival $arrival
      set best_distance $distance
      set best_error $error
    }
  }
  if {$best eq ""} {
    error "cts_post.tcl: no tree net found for $macro_name"
  }
  if {$tap_buffers} {
    [$buffer findITerm A] connect $best
  } else {
    foreach pin $pins {
      [$macro findITerm $pin] connect $best
    }
  }
  dict set macro_taps $macro_name [list [lindex $pins 0] $register_arrival]
  puts [format "Macro clock %-36s on %-36s %6.1f ps at %5.1f um, its input registers %6.1f ps (%d)" \
    $macro_name [$best getName] [expr {$best_arrival + $buffer_delay}] $best_distance $register_arrival [llength $arrivals]]
}
if {$tap_buffers} {
  estimate_parasitics -placement
  dict for {macro_name tap} $macro_taps {
    lassign $tap pin register_arrival
    set arrival [clock_arrival $macro_name/$pin]
    puts [format "Macro clock buffer for %-36s %6.1f ps at the pin, %5.1f ps ahead of its input registers" \
      $macro_name $arrival [expr {$register_arrival - $arrival}]]
  }
}

# Port registers near the mean. Registers on port paths must arrive within 5%
# of the period of the mean, and the tree leaves a few on late leaves 50 to
# 70 ps after it. Those on the free-running tree move to the tree net nearest
# the mean, counting half a picosecond per micron from its driver and 25 ps for
# a leaf buffer of their own beside them. Hung on the mid-tree net directly,
# their clock pins saw 127 ps of slew at sign-off.
estimate_parasitics -placement
set port_window 25.0
# First registers behind the data inputs (forward) or ahead of the data
# outputs (backward), through combinational cells
proc port_registers {port_names forward} {
  set block [ord::get_db_block]
  set found [dict create]
  set seen [dict create]
  set nets {}
  foreach name $port_names {
    lappend nets [[$block findBTerm $name] getNet]
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] == $forward} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[$inst findITerm CLK] ne "NULL"} {
        if {[$inst findITerm SI] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
          dict set found [$inst getName] $inst
        }
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] == $forward} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return $found
}
set data_inputs {}
set data_outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || [regexp {^(core_clk|rst_n|scan_|test_mode)} $name]} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend data_inputs $name
  } else {
    lappend data_outputs $name
  }
}
set port_registers [dict merge [port_registers $data_inputs 1] [port_registers $data_outputs 0]]
set arrivals {}
dict for {name inst} $port_registers {
  lappend arrivals [clock_arrival $name/CLK]
}
set port_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set free_nets [dict create]
foreach candidate $tree_nets {
  dict set free_nets [[lindex $candidate 0] getName] 1
}
set moved 0
set left {}
set groups [dict create]
dict for {name inst} $port_registers {
  set arrival [clock_arrival $name/CLK]
  if {abs($arrival - $port_mean) <= $port_window} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {![dict exists $free_nets [[$clock_pin getNet] getName]]} {
    lappend left [format "%s %.1f" $name $arrival]
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  set best ""
  set best_error 1e9
  foreach candidate $tree_nets {
    lassign $candidate net net_arrival net_x net_y
    set error [expr {abs($net_arrival + 0.5 * (abs($net_x - $x) + abs($net_y - $y)) + 25.0 - $port_mean)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  dict lappend groups [$best getName] $inst
  incr moved
  puts [format "Port register %-48s %6.1f ps, mean %6.1f ps, moved below %s" $name $arrival $port_mean [$best getName]]
}

# One leaf buffer for the moved registers of each tree net, at their centre
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set leaf 0
dict for {net_name insts} $groups {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block $leaf_master port_clock_buffer_$leaf]
  $buffer setLocation [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
  $buffer setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block port_clock_net_$leaf]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $net_name]
  [$buffer findITerm Y] connect $leaf_net
  foreach inst $insts {
    [$inst findITerm CLK] connect $leaf_net
  }
  incr leaf
}
global_connect
puts [format "Port registers: %d, mean %.1f ps, %d moved, %d gated ones left out of the window: %s" \
  [dict size $port_registers] $port_mean $moved [llength $left] [join $left ", "]]

# Chain end latches. Each scan_out port is timed in the functional mode too,
# where the latch opens half a period after its last flop and the port keeps
# only 60% of the period: 19 ps short on the register tree. The latch moves
# beside its port buffer and is clocked 42 ps ahead of the registers, which is
# safe because it closes on the same edge that launches its data. More lead
# would take it out of the 47 ps that port registers may stray from the mean.
# The port budgets count from the mean of every register, not of the port
# registers, which came 14 ps later on the two-window partition (signoff_06).
set register_sum 0.0
set register_count 0
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]
      || [string match DLL* [[$inst getMaster] getName]]} {
    continue
  }
  set register_sum [expr {$register_sum + [clock_arrival [$inst getName]/CLK]}]
  incr register_count
}
set register_mean [expr {$register_sum / $register_count}]
set end_lead 42.0
set end_target [expr {$register_mean - $end_lead}]
set end_latches {}
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} {
    continue
  }
  set driver [net_driver [$bterm getNet]]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq "NULL" || ![string match DLL* [[[$driver getInst] getMaster] getName]]} {
    error "cts_post.tcl: [$bterm getName] is not driven by a lockup latch"
  }
  set latch [$driver getInst]
  set port_box [$bterm getBBox]
  set core [$block getCoreArea]
  set latch_x [expr {max([$core xMin], min([$core xMax] - 2000, [$port_box xCenter]))}]
  set latch_y [expr {max([$core yMin], min([$core yMax] - 2000, [$port_box yCenter]))}]
  $latch setLocation $latch_x $latch_y
  set best ""
  set best_error 1e9
  foreach candidate $tree_nets {
    lassign $candidate net arrival x y
    set distance [expr {abs($x - double($latch_x) / $dbu) + abs($y - double($latch_y) / $dbu)}]
    set error [expr {abs($arrival - $end_target) + 0.5 * $distance}]
    if {$error < $best_error} {
      set best $net
      set best_arrival $arrival
      set best_distance $distance
      set best_error $error
    }
  }
  [$latch findITerm CLK] connect $best
  lappend end_latches $latch
  puts [format "Chain end %-14s %-18s on %-36s %6.1f ps at %5.1f um, target %6.1f ps" \
    [$bterm getName] [$latch getName] [$best getName] $best_arrival $best_distance $end_target]
}

# With tap buffers the port budgets' mean comes about 10 ps earlier, and the
# latches on their leaves lose that much of the scan_out ports' slack. They
# then share a buffer beside them, 40 ps ahead of the mean by its measured
# delay. The buffer's size sets the delay between two levels of the tree. At
# 25 ps the two-window partition's latches came 14 ps ahead and the ports
# missed by 17.2 ps at SS (signoff_05); 40 ps stays inside the 47 ps above.
if {$tap_buffers} {
  set end_target [expr {$register_mean - 40.0}]
  set sum_x 0
  set sum_y 0
  foreach latch $end_latches {
    lassign [$latch getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set latch_x [expr {$sum_x / [llength $end_latches]}]
  set latch_y [expr {$sum_y / [llength $end_latches]}]
  set choices {}
  foreach size {4 6 12} {
    set master [[ord::get_db] findMaster BUFx${size}f_ASAP7_75t_SL]
    lassign [tap_buffer chain_end_clock_$size $master $latch_x $latch_y \
      [lmap latch $end_latches { $latch findITerm CLK }] [lindex $tree_nets 0 0]] buffer delay
    foreach candidate $tree_nets {
      lassign $candidate net arrival x y
      set distance [expr {abs($x - double($latch_x) / $dbu) + abs($y - double($latch_y) / $dbu)}]
      lappend choices [list [expr {abs($arrival + $delay - $end_target) + 0.5 * $distance}] $net $buffer $arrival $delay $distance]
    }
  }

  # The six best estimates are tried in place, since the wire to the buffer
  # adds up to 7 ps that the estimate leaves out. Each tree net is also tried
  # without the buffer: on the two-window partition the nearest net that a
  # buffer can hang from left the latches 26 ps late (signoff_05). A choice
  # whose clock slew at the latches tops 40 ps is dropped: a mid-tree net 43 um
  # away gave them 67.3 ps at TT against the 60 ps limit (signoff_06).
  set end_slew 40.0
  set best ""
  set best_error 1e9
  foreach choice [lrange [lsort -real -index 0 $choices] 0 5] {
    lassign $choice estimate net buffer arrival delay distance
    foreach latch $end_latches {
      [$latch findITerm CLK] connect [[$buffer findITerm Y] getNet]
    }
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set error [expr {abs([clock_arrival [[lindex $end_latches 0] getName]/CLK] - $end_target) + 0.1 * $distance}]
    set slew [latch_clock_slew $end_latches]
    [$buffer findITerm A] disconnect
    if {$slew <= $end_slew && $error < $best_error} {
      set best $choice
      set best_error $error
    }
    foreach latch $end_latches {
      [$latch findITerm CLK] connect $net
    }
    estimate_parasitics -placement
    set error [expr {abs([clock_arrival [[lindex $end_latches 0] getName]/CLK] - $end_target) + 0.1 * $distance}]
    if {[latch_clock_slew $end_latches] <= $end_slew && $error < $best_error} {
      set best [list $estimate $net "" $arrival 0.0 $distance]
      set best_error $error
    }
  }
  if {$best eq ""} {
    error "cts_post.tcl: no clock for the chain end latches within $end_slew ps of slew"
  }
  lassign $best estimate net buffer arrival delay distance
  if {$buffer eq ""} {
    foreach latch $end_latches {
      [$latch findITerm CLK] connect $net
    }
  } else {
    foreach latch $end_latches {
      [$latch findITerm CLK] connect [[$buffer findITerm Y] getNet]
    }
    [$buffer findITerm A] connect $net
  }
  foreach size {4 6 12} {
    set other [$block findInst chain_end_clock_${size}_buffer]
    if {$other ne $buffer} {
      set other_net [[$other findITerm Y] getNet]
      odb::dbInst_destroy $other
      odb::dbNet_destroy $other_net
    }
  }
  estimate_parasitics -placement
  set through [expr {$buffer eq "" ? "directly" : "through [[$buffer getMaster] getName] ([format %.1f $delay] ps)"}]
  puts [format "Chain end latches %s on %s %.1f ps at %.1f um: %.1f ps, target %.1f ps, register mean %.1f ps, slew %.1f ps" \
    $through [$net getName] $arrival $distance [clock_arrival [[lindex $end_latches 0] getName]/CLK] $end_target \
    $register_mean [latch_clock_slew $end_latches]]
}

estimate_parasitics -placement

# Setup and hold repair with the tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Tree figures at the slow corner
set register_arrivals {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  lappend register_arrivals [clock_arrival [$inst getName]/CLK]
}
set register_arrivals [lsort -real $register_arrivals]
puts [format "Clock tree: %d registers, arrival %.1f to %.1f ps, mean %.1f ps" \
  [llength $register_arrivals] [lindex $register_arrivals 0] [lindex $register_arrivals end] \
  [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]]
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
source $::env(COMMON_FLOW_DIR)/supply_connect.tcl
