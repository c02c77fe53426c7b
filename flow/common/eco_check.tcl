# Routed result of an ECO round timed under a second SDC (ECO_CHECK_SDC)
#
# The test-mode round repairs hold under the test constraints, so the
# functional constraints are read afresh on its routed result: a hold buffer
# in test mode must cost no functional setup or hold.

source [file join [file dirname [info script]] eco_procs.tcl]

step "libraries and database"
load_design $::env(RESULTS_DIR)/6_1_fill.odb
set ::clock_tree_built 1
read_sdc $::env(ECO_CHECK_SDC)
read_routed_spef $::env(RESULTS_DIR)/6_eco.spef
timing_summary checked

lassign [lindex $summary_rows end] stage setup_wns setup_tns setup_count hold_wns hold_tns hold_count
set report [open $::env(REPORTS_DIR)/6_eco_timing.rpt a]
puts $report [format "Under [file tail $::env(ECO_CHECK_SDC)]: setup WNS %s ps (%s endpoints), hold WNS %s ps (%s endpoints)" \
  $setup_wns $setup_count $hold_wns $hold_count]
close $report
if {$setup_count > 0 || $hold_count > 0} {
  error "eco_check.tcl: the round's result fails [file tail $::env(ECO_CHECK_SDC)]: setup $setup_wns ps, hold $hold_wns ps"
}
