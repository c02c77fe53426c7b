# Detailed route of an ECO round's pre-route database (eco.tcl), then fill,
# the routed result's timing and the round's report. ECO_ROUTE_TRY counts the
# sessions; a DRT-1231 adds its pins to 6_eco_blocked.txt for the next.

source [file join [file dirname [info script]] eco_procs.tcl]

step "libraries and database"
load_design $::env(RESULTS_DIR)/6_eco_preroute.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set summary_rows [split [string trim [exec cat $::env(RESULTS_DIR)/6_eco_rows.txt]] "\n"]
source $::env(FASTROUTE_TCL)

# On a routed block the router can stop with DRT-1231 (a pin without access
# point). Where the message names a routed net, its wires are taken out. Where
# it names a pin whose net has no wire, the pin is blocked by the cells that
# the round placed beside it (top_route_03: the SE pin of an adder-tree flop):
# that instance is moved by the legalizer with a site of padding on each
# side (one more each try), and its nets are routed afresh. Each try starts
# from the pre-route database in a session of its own, with every pin named
# so far (make's eco_round, at most five tries).
proc eco_unblock {message padding} {
  set block [ord::get_db_block]
  set wires {}
  set insts {}
  foreach word [regexp -all -inline {[^\s(),:]+} $message] {
    set net [$block findNet $word]
    set iterm [$block findITerm $word]
    if {$iterm ne "NULL"} {
      set net [$iterm getNet]
      lappend insts [$iterm getInst]
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      lappend wires $net
    }
  }
  if {![llength $wires] && ![llength $insts]} {
    error "eco: DRT-1231 named no net or pin: $message"
  }
  global_route -start_incremental
  if {[llength $insts]} {
    set statuses [dict create]
    foreach inst [$block getInsts] {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
    foreach inst $insts {
      $inst setPlacementStatus PLACED
      set cells [get_cells -quiet [$inst getName]]
      if {[llength $cells] != 1} {
        error "eco: DRT-1231 names [$inst getName], which the timer does not find"
      }
      set_placement_padding -instances $cells -left $padding -right $padding
      puts "DRT-1231: [$inst getName] at [$inst getLocation] moved by the legalizer"
    }
    detailed_placement
    foreach inst [$block getInsts] {
      $inst setPlacementStatus [dict get $statuses [$inst getName]]
    }
    foreach inst $insts {
      puts "DRT-1231: [$inst getName] now at [$inst getLocation]"
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" && $net ni $wires} {
          lappend wires $net
        }
      }
    }
  }
  foreach net $wires {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  puts "DRT-1231: [llength $insts] cells moved, wires of [llength $wires] nets taken out, routing again"
}
set blocked_file $::env(RESULTS_DIR)/6_eco_blocked.txt
if {[file exists $blocked_file]} {
  step "pins blocked on earlier tries"
  eco_unblock [exec cat $blocked_file] [expr {$::env(ECO_ROUTE_TRY) - 1}]
}

step "detailed route"
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
foreach {variable option} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
                           REPAIR_PDN_VIA_LAYER -repair_pdn_vias} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend route_args $option $::env($variable)
  }
}
# The error itself reads only "DRT-1231": the pin is in the router's log,
# which is taken as it runs.
utl::teeStringBegin
set failed [catch {detailed_route {*}$route_args} message]
set route_log [utl::teeStringEnd]
if {$failed} {
  set named [regexp -all -inline {Pin \S+ does not have access point} $route_log]
  if {[string match *DRT-1231* $message] && [llength $named]} {
    set stream [open $blocked_file a]
    puts $stream [join $named "\n"]
    close $stream
    close [open $::env(RESULTS_DIR)/6_eco_retry w]
    puts "DRT-1231 on try $::env(ECO_ROUTE_TRY): [join $named {, }]"
  }
  error $message
}

# Rerouted long nets can break the antenna rule again
for {set round 1} {[check_antennas] && $round <= 3} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}

step "checks of the route"
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.rpt]
set routed [design_is_routed -verbose]
puts "Routing violations $violations, antenna violations $antennas, all nets routed: $routed"
if {$violations > 0 || $antennas > 0 || !$routed} {
  write_db $::env(RESULTS_DIR)/6_eco-failed.odb
  error "eco: the route has $violations violations and $antennas antenna violations, all nets routed: $routed"
}

step "fill and supplies"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

step "write"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Extraction drops the router's patches, so it comes after the database is written
step "timing of the routed result"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco.spef
read_routed_spef $::env(RESULTS_DIR)/6_eco.spef
timing_summary routed

set report [open $::env(REPORTS_DIR)/6_eco_timing.rpt w]
puts $report "ECO of [file normalize $::env(ECO_INPUT)], hold margin $::env(ECO_HOLD_MARGIN) ps, setup margin $::env(ECO_SETUP_MARGIN) ps"
puts $report "Input timed with its SPEF, the nets that the round changes on placement estimates, routed with a fresh extraction (ps)"
puts $report [format "%-9s %10s %12s %6s %10s %12s %6s %6s %6s" stage "setup WNS" "setup TNS" count "hold WNS" "hold TNS" count slew cap]
foreach row $summary_rows {
  puts $report [format "%-9s %10s %12s %6s %10s %12s %6s %6s %6s" {*}$row]
}
puts $report "Routing violations $violations, antenna violations $antennas, all nets routed, run time [expr {[clock seconds] - $start_time}] s"
close $report
puts [exec cat $::env(REPORTS_DIR)/6_eco_timing.rpt]

