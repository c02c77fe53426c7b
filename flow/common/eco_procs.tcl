# Procedures of the ECO round's sessions (eco.tcl, eco_route.tcl)

set start_time [clock seconds]
proc step {name} {
  puts [format "\n== %s (%d s)" $name [expr {[clock seconds] - $::start_time}]]
}

# Setup at the slow corner and hold at the fast one, one table row a stage
set summary_rows {}
proc timing_summary {stage} {
  set row [list $stage]
  foreach {check corner} {max WC min BC} {
    set worst [get_property [lindex [find_timing_paths -path_delay $check -scenes $corner -sort_by_slack] 0] slack]
    set total 0.0
    set count 0
    foreach path [find_timing_paths -path_delay $check -scenes $corner -slack_max 0 \
                    -group_path_count 1000000 -endpoint_path_count 1] {
      set total [expr {$total + [get_property $path slack]}]
      incr count
    }
    lappend row [format %.1f $worst] [format %.1f $total] $count
  }
  lappend row [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
  lappend ::summary_rows $row
  puts [format "%-8s setup WC: WNS %s ps, TNS %s ps, %s endpoints; hold BC: WNS %s ps, TNS %s ps, %s endpoints; slew %s, cap %s" {*}$row]
}

# A routed extraction into both corners: read without -corner, the fast
# corner is timed without the SPEF's wire capacitance
proc read_routed_spef {spef} {
  read_spef -corner WC $spef
  read_spef -corner BC $spef
}

# Pins of a net, to tell which nets the repair changed
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Both corners' Liberty and a database
proc load_design {database} {
  define_corners WC BC
  foreach library $::env(WC_LIB_FILES) {
    read_liberty -corner WC $library
  }
  foreach library $::env(BC_LIB_FILES) {
    read_liberty -corner BC $library
  }
  read_db $database
  source $::env(LAYER_PARASITICS_FILE)
}

# Routed length of a wire in database units: the steps between the points of
# each path, vias left out
proc wire_length {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set previous {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      set previous {}
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [expr {$op == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] x y
      if {[llength $previous]} {
        set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
      }
      set previous [list $x $y]
    }
  }
  return $length
}

proc pins_hpwl {points} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Clock leaves that the router took round a crowded area (signoff_03: 96 and
# 108 um for boxes of 27 and 36 um, 105 ps of slew at TT) are split: the
# sinks far from the driver get a copy of the leaf buffer among them, fed
# from the buffer's own input net, which is routed on the clock layers. A
# leaf is a net driven by a buffer whose loads are all clock pins, routed
# over RATIO times its pins' half perimeter and MINIMUM um.
proc split_clock_detours {ratio minimum} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
      continue
    }
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "NULL" || [llength $loads] < 2 || [llength [$net getBTerms]]
        || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set points {}
    foreach iterm [concat [list $driver] $loads] {
      lassign [$iterm getAvgXY] ok x y
      lappend points [list $x $y]
    }
    set length [wire_length [$net getWire]]
    set hpwl [pins_hpwl $points]
    if {$length < $minimum * $dbu || $length < $ratio * $hpwl} {
      continue
    }
    # Two groups about the two loads furthest apart, the driver's nearest kept
    set load_points [lrange $points 1 end]
    set far {0 0 -1}
    for {set i 0} {$i < [llength $load_points]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $load_points]} {incr j} {
        lassign [lindex $load_points $i] xi yi
        lassign [lindex $load_points $j] xj yj
        set d [expr {abs($xi - $xj) + abs($yi - $yj)}]
        if {$d > [lindex $far 2]} {
          set far [list $i $j $d]
        }
      }
    }
    lassign [lindex $points 0] xd yd
    lassign [lindex $load_points [lindex $far 0]] xa ya
    lassign [lindex $load_points [lindex $far 1]] xb yb
    if {abs($xa - $xd) + abs($ya - $yd) > abs($xb - $xd) + abs($yb - $yd)} {
      lassign [list $xb $yb $xa $ya] xa ya xb yb
    }
    set moved {}
    set sx 0
    set sy 0
    foreach iterm $loads point $load_points {
      lassign $point x y
      if {abs($x - $xb) + abs($y - $yb) < abs($x - $xa) + abs($y - $ya)} {
        lappend moved $iterm
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
    }
    set source [[$driver getInst] findITerm A]
    if {![llength $moved] || $source eq "NULL" || [$source getNet] eq "NULL"} {
      continue
    }
    set master [[$driver getInst] getMaster]
    set index 0
    while {[$block findInst eco_clock_split_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $master eco_clock_split_$index]
    $buffer setLocation [expr {$sx / [llength $moved] - [$master getWidth] / 2}] [expr {$sy / [llength $moved]}]
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block eco_clock_split_net_$index]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect [$source getNet]
    [$buffer findITerm Y] connect $leaf
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $leaf
    }
    puts [format "clock detour: %s routed %.1f um for %.1f um, %d of %d loads to %s" [$net getName] \
      [expr {double($length) / $dbu}] [expr {double($hpwl) / $dbu}] [llength $moved] [llength $loads] [$buffer getName]]
    incr split
  }
  return $split
}

# The top's tree reaches the four partition clock pins up to 37 ps apart at
# SS and 41 ps at FF (signoff_03, flat timing per instance), more than each
# partition's own register spread. Two of the pins hang on one leaf 90 um
# long at 195 ps of slew, which the partition's view does not see, so their
# registers come later still. Each pin gets a MASTER beside it, so that all
# four see one slew, and then more, one STEP ps each, up to six, until it
# lies within STEP/2 of the top registers' mean less the partition's
# insertion at SS. Returns the buffers added.
proc partition_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set iterm [$inst findITerm core_clk]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc partition_clock_report {label} {
  foreach iterm [partition_clock_pins] {
    set pin [get_pins [[$iterm getInst] getName]/core_clk]
    puts [format "partition clock %s: %s arrival %.1f ps, slew %.1f ps" $label [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
  }
}

proc partition_clock_buffer {iterm master} {
  set block [ord::get_db_block]
  set index 0
  set stem eco_partition_clock_[[$iterm getInst] getName]
  while {[$block findInst ${stem}_$index] ne "NULL"} {
    incr index
  }
  lassign [$iterm getAvgXY] -> x y
  set buffer [odb::dbInst_create $block $master ${stem}_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${stem}_${index}_net]
  $net setSigType CLOCK
  set driver_net [$iterm getNet]
  $iterm disconnect
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
}

# Mean SS arrival of the top's own registers, clock gates and memories left out
proc top_register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match ICG* $master] || [string match fake* $master]} {
      continue
    }
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time] && $time > -1e20} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  if {!$count} {
    error "balance_partition_clocks: no top register with a clock arrival"
  }
  return [expr {$sum / $count}]
}

proc balance_partition_clocks {master_name step} {
  if {$master eq "NULL"} {
    error "balance_partition_clocks: no cell $master_name"
  }
  set pins [partition_clock_pins]
  if {![llength $pins]} {
    error "balance_partition_clocks: no partition clock pin"
  }
  # The slow view's insertion is its registers' mean (partition_clock_view.py)
  set stream [open $::env(PARTITION_VIEWS)/dbf_partition_slow.lib]
  set text [read $stream]
  close $stream
  if {![regexp {pin\("core_clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> insertion]} {
    error "balance_partition_clocks: no max_clock_tree_path on core_clk in the slow view"
  }
  set top_mean [top_register_mean]
  set target [expr {$top_mean - $insertion}]
  puts [format "partition clock: top registers' mean %.1f ps, partition insertion %.1f ps, pin target %.1f ps at SS" \
    $top_mean $insertion $target]
  partition_clock_report input
  # The pin's load stays on its old net as dummy loads, so that the other
  # sinks there keep their arrival: without them the west port registers
  # behind u_part2's net came 17 ps earlier and broke port skew (top_eco_07).
  # Beside the pin they also keep the pin buffer's slow input slew, which the
  # input's SPEF does not show: routed, u_part1 and u_part3 came 45 ps late.
  set load_master [[ord::get_db] findMaster INVx13_ASAP7_75t_SL]
  set block [ord::get_db_block]
  set loads 0
  foreach iterm $pins {
    set net [$iterm getNet]
    set master_name [[[$iterm getInst] getMaster] getName]
    set pin_cap [get_property [lindex [get_lib_pins */$master_name/core_clk] 0] capacitance]
    partition_clock_buffer $iterm $master
    set buffer_cap [get_property [lindex [get_lib_pins */[$master getName]/A] 0] capacitance]
    set load_cap [get_property [lindex [get_lib_pins */[$load_master getName]/A] 0] capacitance]
    set count [expr {int(round(($pin_cap - $buffer_cap) / $load_cap))}]
    lassign [$iterm getAvgXY] -> x y
    for {set i 0} {$i < $count} {incr i} {
      set load [odb::dbInst_create $block $load_master eco_partition_clock_load_$loads]
      $load setLocation $x $y
      $load setPlacementStatus PLACED
      [$load findITerm A] connect $net
      incr loads
    }
  }
  puts "partition clock: $loads dummy loads of [$load_master getName] on the pins' old nets"
  partition_clock_report "pin buffers"
  set added [llength $pins]
  foreach iterm $pins {
    set name [[$iterm getInst] getName]/core_clk
    for {set i 0} {$i < 6 && [get_property [get_pins $name] arrival_max_rise] < $target - $step / 2.0} {incr i} {
      partition_clock_buffer $iterm $master
      incr added
    }
  }
  partition_clock_report balanced
  return $added
}

# Register clock pins that the tree builder left on a trunk net, among two or
# more clock buffers, move to the nearest of those buffers' outputs
proc move_trunk_sinks {} {
  set block [ord::get_db_block]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set buffers {}
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend buffers [$iterm getInst]
      } elseif {[regexp {^(DFF|SDF|DLL|DHL)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $iterm
      }
    }
    if {[llength $buffers] < 2} {
      continue
    }
    foreach sink $sinks {
      lassign [$sink getAvgXY] ok x y
      set best {}
      foreach buffer $buffers {
        lassign [[$buffer findITerm Y] getAvgXY] ok bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {![llength $best] || $distance < [lindex $best 1]} {
          set best [list $buffer $distance]
        }
      }
      set target [[[lindex $best 0] findITerm Y] getNet]
      $sink disconnect
      $sink connect $target
      puts "Trunk sink [[$sink getInst] getName] to [$target getName], [format %.1f [expr {[lindex $best 1] / 1000.0}]] um"
      incr moved
    }
  }
  return $moved
}

# Nets that an input port or a partition pin drives, over LIMIT ps of slew at
# a load, get a chain of buffers every SPACING um from the driver towards the
# loads' centre, or one a load where the loads lie apart; the last buffer of a
# chain drives its loads. repair_design passes over
# such nets: it can size no port or partition pin, and skips case-analysis
# constants such as test_mode.
proc buffer_pin_nets {spacing limit master_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    set driver {}
    set loads {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set box [$bterm getBBox]
        set driver [list [$box xCenter] [$box yCenter]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          lassign [$iterm getAvgXY] ok x y
          set driver [list $x $y]
        } else {
          set driver {}
          break
        }
      } else {
        lappend loads $iterm
      }
    }
    if {![llength $driver] || ![llength $loads]} {
      continue
    }
    set worst 0.0
    foreach iterm $loads {
      set pin [get_pins -quiet [$iterm getName]]
      if {$pin ne ""} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$worst > $limit} {
      lappend found [list $net $driver $loads]
    }
  }
  set master [[ord::get_db] findMaster $master_name]
  set added 0
  foreach entry $found {
    lassign $entry net driver loads
    lassign $driver xd yd
    # one chain to the loads' centre, or one a load where they lie apart
    set sx 0
    set sy 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set xc [expr {$sx / [llength $loads]}]
    set yc [expr {$sy / [llength $loads]}]
    set groups [list [list $xc $yc $loads]]
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      if {abs($x - $xc) + abs($y - $yc) > $spacing * $dbu} {
        set groups [lmap iterm $loads {lassign [$iterm getAvgXY] ok x y; list $x $y [list $iterm]}]
        break
      }
    }
    set buffers 0
    set longest 0
    foreach group $groups {
      lassign $group xg yg members
      set length [expr {abs($xg - $xd) + abs($yg - $yd)}]
      set longest [expr {max($longest, $length)}]
      set count [expr {max(1, int(ceil($length / ($spacing * $dbu))) - 1)}]
      # the first buffer beside the driver, the others along the way
      set previous $net
      for {set k 0} {$k < $count} {incr k} {
        set fraction [expr {double($k) / $count}]
        set buffer [odb::dbInst_create $block $master eco_pin_buffer_$added]
        $buffer setLocation [expr {max([$core xMin], min([$core xMax] - 2000, round($xd + ($xg - $xd) * $fraction)))}] \
          [expr {max([$core yMin], min([$core yMax] - 2000, round($yd + ($yg - $yd) * $fraction)))}]
        $buffer setPlacementStatus PLACED
        set next [odb::dbNet_create $block eco_pin_net_$added]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $next
        set previous $next
        incr added
        incr buffers
      }
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $previous
      }
    }
    puts [format "Pin net %s: %d buffers in %d chains, the longest over %.1f um" [$net getName] $buffers \
      [llength $groups] [expr {$longest / double($dbu)}]]
  }
  return $added
}
