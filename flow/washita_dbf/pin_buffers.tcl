# Buffers beside the die's ports and the partitions' output pins
#
# buffer_ports inserts the port buffers before global placement, which then
# draws them up to 120 um towards their loads, so the port nets ran unbuffered
# to them and broke the slew limit (signoff_01: 33 pins at SS). Here every port
# buffer goes back beside its port, test_mode (held by case analysis, so
# skipped by buffer_ports) and each partition output pin get one of their own,
# and repair_design in the resize step then buffers the long nets behind them.
# The nets to and from the partitions' scan pins must cross a partition on M7
# without a repeater, so they get a spaced rule.
#
# Sourced after scan_retime.tcl in the global placement hook.

set ::block [ord::get_db_block]
set block $::block
set db [ord::get_db]
set ::core [$block getCoreArea]
set ::buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set buffer_master $::buffer_master

proc place_beside {inst x y} {
  set core $::core
  $inst setLocation [expr {max([$core xMin], min([$core xMax] - 2000, $x))}] \
    [expr {max([$core yMin], min([$core yMax] - 2000, $y))}]
  $inst setPlacementStatus PLACED
}

# port buffers of buffer_ports
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(input|output)\d+$} [$inst getName]]} continue
    set box [$bterm getBBox]
    place_beside $inst [$box xCenter] [$box yCenter]
    incr moved
  }
}

# test_mode
# A chain of buffers from the port to each load, up the centre column and along
# the middle channel, since repair_design sees no slew on a net held by case
# analysis.
set ::chain_step 40000
proc buffer_chain {net load name} {
  set box [[$::block findBTerm test_mode] getBBox]
  set x0 [$box xCenter]
  set y0 [$box yCenter]
  lassign [$load getAvgXY] -> x1 y1
  set points {}
  set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
  for {set along $::chain_step} {$along < $length} {incr along $::chain_step} {
    if {$along <= abs($y1 - $y0)} {
      lappend points [list $x0 [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]]
    } else {
      set rest [expr {$along - abs($y1 - $y0)}]
      lappend points [list [expr {$x0 + ($x1 > $x0 ? $rest : -$rest)}] $y1]
    }
  }
  set index 0
  foreach point $points {
    set buffer [odb::dbInst_create $::block $::buffer_master ${name}_$index]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $::block ${name}_$index]
    [$buffer findITerm Y] connect $net
    place_beside $buffer {*}$point
    incr index
  }
  $load disconnect
  $load connect $net
  return $index
}

set port [$block findBTerm test_mode]
set old_net [$port getNet]
set head_net [odb::dbNet_create $block test_mode_port]
set buffer [odb::dbInst_create $block $buffer_master test_mode_buffer]
$port disconnect
$port connect $head_net
[$buffer findITerm A] connect $head_net
set test_net [odb::dbNet_create $block test_mode_head]
[$buffer findITerm Y] connect $test_net
set box [$port getBBox]
place_beside $buffer [$box xCenter] [$box yCenter]
set chain_buffers 1
set chain 0
foreach load [$old_net getITerms] {
  incr chain_buffers [buffer_chain $test_net $load test_mode_chain_$chain]
  incr chain
}
odb::dbNet_destroy $old_net

# partition output pins
set pin_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dbf_partition"} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set old_net [$iterm getNet]
    set name [$inst getName]_[regsub -all {[\[\]]} [[$iterm getMTerm] getName] _]
    set new_net [odb::dbNet_create $block ${name}pin]
    set buffer [odb::dbInst_create $block $buffer_master ${name}buffer]
    $iterm disconnect
    $iterm connect $new_net
    [$buffer findITerm A] connect $new_net
    [$buffer findITerm Y] connect $old_net
    lassign [$iterm getAvgXY] -> x y
    place_beside $buffer $x $y
    incr pin_buffers
  }
}

# spaced nets over the partitions
# The scan ports sit on the south edge, the partitions' scan pins face the
# middle channel, so each link crosses a partition. dont_touch keeps repair
# from splitting it with repeaters that could only land off its path.
# Spacing only: at double width, 249 of 259 violations left at the 20th
# detailed-route pass were Rect Only on these nets (top_place_06).
create_ndr -name scan_crossing -spacing *2
set wide 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dbf_partition"} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^scan_(in|out)\[} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} { set net [[[$load getInst] findITerm Y] getNet] }
      }
    }
    assign_ndr -ndr scan_crossing -net [$net getName]
    $net setDoNotTouch 1
    incr wide
  }
}
puts "pin_buffers.tcl: $moved port buffers beside their ports, $chain_buffers test_mode buffers in $chain chains, $pin_buffers partition output pins buffered, $wide nets on the spaced rule"
global_connect
