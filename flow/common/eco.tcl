# ECO round on a routed database: timing repair, incremental placement and
# global route. eco_route.tcl routes the result in a session of its own.

source [file join [file dirname [info script]] eco_procs.tcl]

step "libraries and database"
load_design $::env(ECO_INPUT)
set block [ord::get_db_block]

step "structural edits"
remove_fillers
source $::env(FASTROUTE_TCL)
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# Clock leaves routed round a crowded area
if {[info exists ::env(ECO_CLOCK_DETOUR)] && $::env(ECO_CLOCK_DETOUR) ne ""} {
  puts "Clock leaves split: [split_clock_detours {*}$::env(ECO_CLOCK_DETOUR)]"
}

# Registers left on trunk nets see the slew of the whole fanout
if {[info exists ::env(ECO_TRUNK_SINKS)] && $::env(ECO_TRUNK_SINKS)} {
  puts "Trunk sinks moved: [move_trunk_sinks]"
}

# Output ports that the scan stitch joined to a flop after the flow had
# buffered the ports get a buffer beside the pin
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL" || [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  regexp {_ASAP7_75t_(\w+)$} [[[$driver getInst] getMaster] getName] -> vt
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_$vt] eco_port_buffer_$port_buffers]
  set box [$bterm getBBox]
  $buffer setLocation [expr {max([$core xMin], min([$core xMax] - 2000, [$box xCenter]))}] \
    [expr {max([$core yMin], min([$core yMax] - 2000, [$box yCenter]))}]
  $buffer setPlacementStatus PLACED
  set port_net [odb::dbNet_create $block eco_port_net_$port_buffers]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  incr port_buffers
}
global_connect
puts "ECO port buffers: $port_buffers"

step "parasitics and constraints"
# The tree is built, so the SDC propagates the clocks and counts the port
# budgets from the registers' mean arrival. Its port loads are timed right
# only once the SPEF is read again.
read_spef -corner WC $::env(ECO_SPEF_WC)
read_spef -corner BC $::env(ECO_SPEF_BC)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
read_spef -corner WC $::env(ECO_SPEF_WC)
read_spef -corner BC $::env(ECO_SPEF_BC)
timing_summary input

# Partition clock pins to the latest at SS
if {[info exists ::env(ECO_PARTITION_BALANCE)] && $::env(ECO_PARTITION_BALANCE) ne ""} {
  puts "Partition clock buffers: [balance_partition_clocks {*}$::env(ECO_PARTITION_BALANCE)]"
}

# Long nets from ports and partition pins
if {[info exists ::env(ECO_PIN_NET_BUFFERS)] && $::env(ECO_PIN_NET_BUFFERS) ne ""} {
  puts "Pin net buffers: [buffer_pin_nets {*}$::env(ECO_PIN_NET_BUFFERS)]"
}

global_connect

# Placement estimates, so that nets which the repair adds or changes are
# estimated again, and the SPEF once more over every routed net (the nets
# edited above keep the parasitics of their old wires). With the SPEF alone,
# repair_design saw new nets without wire (EST-0027) and put a long-wire
# buffer beside its driver, 159 um from its loads (signoff_06). Once the
# estimates are in, the estimator stops on edits through the database
# (EST-0104), so those come first.
estimate_parasitics -placement
read_spef -corner WC $::env(ECO_SPEF_WC)
read_spef -corner BC $::env(ECO_SPEF_BC)
timing_summary edited

step "repair"
# Buffers are kept, so that the round only adds and resizes cells, which the
# frozen check then lists. Setup is repaired first by sizing and Vt only:
# rebuffering builds its trees from the global routes as the database holds
# them, and stopped there with RSZ-0074. A second setup pass may buffer.
# Slew and capacitance first where the level asks for it
if {[info exists ::env(ECO_REPAIR_DESIGN)] && $::env(ECO_REPAIR_DESIGN)} {
  set wire_limit {}
  if {[info exists ::env(ECO_MAX_WIRE_LENGTH)] && $::env(ECO_MAX_WIRE_LENGTH) ne ""} {
    set wire_limit [list -max_wire_length $::env(ECO_MAX_WIRE_LENGTH)]
  }
  repair_design -verbose {*}$wire_limit
  timing_summary design
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -verbose
timing_summary sized
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_buffer_removal -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
timing_summary repaired

step "placement of new and resized cells"
# Every cell that the repair left alone is locked, so that the legalizer
# moves only new and resized cells. Statuses are restored afterwards.
set statuses [dict create]
set unchanged 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set statuses $name [$inst getPlacementStatus]
  if {[dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
    incr unchanged
  } else {
    $inst setPlacementStatus PLACED
    dict set statuses $name PLACED
  }
}
puts "Cells unchanged $unchanged, new or resized [expr {[llength [$block getInsts]] - $unchanged}]"
if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
detailed_placement
foreach inst [$block getInsts] {
  $inst setPlacementStatus [dict get $statuses [$inst getName]]
}
check_placement -verbose

step "incremental global route"
# Wires of every net whose pins changed or moved are taken out, so that the
# router connects them afresh
set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]
      || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    dict set moved $name 1
  }
}
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $moved [[$iterm getInst] getName]]} {
      set changed 1
    }
  }
  if {$changed} {
    lappend rerouted $net
  }
}
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Cells new, resized or moved: [dict size $moved], nets rerouted: [llength $rerouted]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt
estimate_parasitics -global_routing
timing_summary groute

step "write"
# A detailed route that stops with DRT-1231 leaves the database in memory
# without its wires (top_route_04: the retry then routed the whole top), so
# routing starts from this file in a session of its own, and again from it on
# each retry.
write_db $::env(RESULTS_DIR)/6_eco_preroute.odb
set rows [open $::env(RESULTS_DIR)/6_eco_rows.txt w]
foreach row $summary_rows {
  puts $rows $row
}
close $rows
