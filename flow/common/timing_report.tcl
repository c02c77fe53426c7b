# Cells, flops, area and the worst paths of a database at one corner
#
# openroad timing_report.tcl with DATABASE, VIEW_LIBS (the corner's Liberty
# files), SDC, PLATFORM_DIR and REPORT in the environment, and optionally
# CLOCK_TREE_BUILT and SPEF. Placed databases without a SPEF are timed with
# wire estimates from placement, others with no wire.

foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(DATABASE)

# Propagated clocks and port budgets from the tree, once it is built
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
}
read_sdc $::env(SDC)
source [file join [file dirname [info script]] parasitics.tcl]
set block [ord::get_db_block]

set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    set placed 1
    break
  }
}
if {[info exists ::env(SPEF)] && [file exists $::env(SPEF)]} {
  read_spef $::env(SPEF)
} elseif {$placed} {
  estimate_parasitics -placement
}

# Cell census
set cells 0
set flops 0
set gates 0
set buffers 0
set slvt 0
set area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  if {[string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} {
    continue
  }
  incr cells
  set area [expr {$area + $size}]
  if {[regexp {^(SDF|DFF|DHL|DLL)} $name]} {
    incr flops
  }
  if {[string match ICG* $name]} {
    incr gates
  }
  if {[regexp {^(BUF|HB)} $name]} {
    incr buffers
  }
  if {[string match *_SL $name]} {
    incr slvt
  }
}

set report [open $::env(REPORT) w]
puts $report [format "cells %d (buffers %d), flops %d, clock gates %d, SLVT %.1f%%" \
  $cells $buffers $flops $gates [expr {100.0 * $slvt / max($cells, 1)}]]
puts $report [format "cell area %.1f um2, macro area %.1f um2 (LEF outlines)" $area $macro_area]
puts $report [format "setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $report
puts [exec cat $::env(REPORT)]

# Failing endpoints by register or macro bus, bits taken together
set buses {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  set slack [get_property $path slack]
  regsub -all {\[[0-9]+\]} [get_full_name [get_property $path endpoint]] {[]} bus
  regsub {\$_[A-Z0-9_]+_/[A-Z]+$} $bus {} bus
  if {[dict exists $buses $bus]} {
    lassign [dict get $buses $bus] worst count
    dict set buses $bus [list [expr {min($worst, $slack)}] [incr count]]
  } else {
    dict set buses $bus [list $slack 1]
  }
}
set rows {}
dict for {bus figures} $buses {
  lappend rows [list {*}$figures $bus]
}

utl::redirectFileAppendBegin $::env(REPORT)
puts "\nFailing endpoints by bus, setup (worst ps, count)"
foreach row [lsort -real -index 0 $rows] {
  puts [format "%8.1f %5d  %s" {*}$row]
}
puts "\nWorst endpoints, setup"
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end
puts "\nWorst paths, setup"
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
puts "\nWorst endpoints, hold"
report_checks -path_delay min -group_path_count 20 -format end
utl::redirectFileEnd
