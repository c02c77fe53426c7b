# Retiming flop on each partition chain, beside its scan output port
#
# A partition chain ends on its lockup latch, which opens half a period late;
# with the channel wire to the south ports that missed the scan_out port
# budget in func and bist (top_route_03: -70.7 ps at global route). An SDFH on
# the core_clk root, with D and SI both on the partition's scan_out, takes the
# bit on the next rising edge in every mode. Each partition chain at the top
# ports grows by one flop, and the partition's end latch is its lockup point.
#
# Sourced after scan_stitch.tcl in the global placement hook.

set block [ord::get_db_block]
set db [ord::get_db]
set clock_net [[$block findBTerm core_clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $enable_net eq "NULL"} {
  error "scan_retime.tcl: core_clk or scan_en has no net"
}

# Vt of the top's scan flops
set vt ""
foreach inst [$block getInsts] {
  if {[regexp {^SDFHx\d+_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} {
    break
  }
}
set master [$db findMaster SDFHx1_ASAP7_75t_$vt]
if {$master eq "NULL"} {
  error "scan_retime.tcl: no SDFHx1_ASAP7_75t_$vt"
}

set core [$block getCoreArea]
set retimed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dbf_partition"} continue
  for {set i 0} {$i < 8} {incr i} {
    set pin [$inst findITerm "scan_out\[$i\]"]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      error "scan_retime.tcl: [$inst getName] scan_out\[$i\] unconnected"
    }
    set out_net [$pin getNet]
    set ports [$out_net getBTerms]
    set port [expr {[llength $ports] ? [lindex $ports 0] : "NULL"}]
    if {$port eq "NULL"} {
      # port buffer between the pin and the port
      foreach iterm [$out_net getITerms] {
        if {[$iterm isInputSignal]} {
          set next [[[$iterm getInst] findITerm Y] getNet]
          if {[llength [$next getBTerms]]} {
            set port [lindex [$next getBTerms] 0]
          }
        }
      }
    }
    if {$port eq "NULL"} {
      error "scan_retime.tcl: [$inst getName] scan_out\[$i\] reaches no port"
    }

    # partition pin -> new net -> flop; flop QN -> the old net
    set name scan_retime_[$inst getName]_$i
    set flop [odb::dbInst_create $block $master $name]
    set in_net [odb::dbNet_create $block ${name}_d]
    $pin disconnect
    $pin connect $in_net
    [$flop findITerm D] connect $in_net
    [$flop findITerm SI] connect $in_net
    [$flop findITerm SE] connect $enable_net
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm QN] connect $out_net

    # beside the port, inside the core
    set box [$port getBBox]
    $flop setLocation [expr {max([$core xMin], min([$core xMax] - 2000, [$box xCenter]))}] \
      [expr {max([$core yMin], min([$core yMax] - 2000, [$box yCenter]))}]
    $flop setPlacementStatus PLACED
    incr retimed
  }
}
if {$retimed != 32} {
  error "scan_retime.tcl: $retimed partition chains retimed, not 32"
}
puts "Scan retime: $retimed partition chains end on a top flop ($vt)"
global_connect
