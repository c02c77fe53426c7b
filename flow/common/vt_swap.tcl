# Setup misses of a routed database mended by threshold-voltage swaps alone
#
# The kit's flavours of a cell share one layout, so a swap keeps placement
# and route. Reads ECO_INPUT (a final database), ECO_SPEF (its extraction) and
# ECO_SDC; writes 6_1_fill.odb and its SDC for the stock final stage.

source [file join [file dirname [info script]] eco_procs.tcl]

step "libraries and database"
load_design $::env(ECO_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
if {![file exists $::env(ECO_SPEF)]} {
  error "vt_swap.tcl: no SPEF $::env(ECO_SPEF)"
}
read_routed_spef $::env(ECO_SPEF)
timing_summary input
lassign [lindex $summary_rows end] stage setup_wns setup_tns setup_count input_hold_wns

step "swaps"
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
# Swapping a master marks its nets for global route, which needs the
# incremental session; no net is rerouted
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
global_route -end_incremental
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "vt_swap.tcl: new instance $name"
  }
  set master [[$inst getMaster] getName]
  if {[dict get $masters $name] ne $master} {
    lappend swaps [format "%-70s %-28s %s" $name [dict get $masters $name] $master]
  }
}
timing_summary swapped

step "write"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

set report [open $::env(REPORTS_DIR)/6_swap.rpt w]
puts $report "Threshold-voltage swaps on [file normalize $::env(ECO_INPUT)] under [file tail $::env(ECO_SDC)], setup margin $::env(ECO_SETUP_MARGIN) ps"
puts $report [format "%-9s %10s %12s %6s %10s %12s %6s %6s %6s" stage "setup WNS" "setup TNS" count "hold WNS" "hold TNS" count slew cap]
foreach row $summary_rows {
  puts $report [format "%-9s %10s %12s %6s %10s %12s %6s %6s %6s" {*}$row]
}
puts $report "[llength $swaps] swaps"
puts $report [join $swaps "\n"]
close $report
puts [exec cat $::env(REPORTS_DIR)/6_swap.rpt]

lassign [lindex $summary_rows end] stage setup_wns setup_tns setup_count hold_wns
if {$setup_count > 0} {
  error "vt_swap.tcl: setup still misses by $setup_wns ps at $setup_count endpoints"
}
if {$hold_wns < $input_hold_wns} {
  error "vt_swap.tcl: the swaps took hold from $input_hold_wns to $hold_wns ps"
}
