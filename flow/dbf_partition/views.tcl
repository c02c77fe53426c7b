# Liberty view of the partition at one corner, for the top
#
# openroad views.tcl with DATABASE, VIEW_LIBS (this corner's Liberty files),
# VIEW_CORNER, SDC, PLATFORM_DIR, LIB and SOURCE (the commit that writes the
# views) in the environment. One corner a session: with several loaded, every
# view gets the slow corner's clock-to-output.

foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(DATABASE)

# A routed database carries its tree, so the clock is propagated. A named
# SPEF must exist: the hand-off views of top_route_03 fell back to placement
# estimates unseen, 61 ps early at the registers.
set routed [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne ""}]
if {$routed && ![file exists $::env(SPEF)]} {
  error "views.tcl: no SPEF $::env(SPEF)"
}
set ::clock_tree_built $routed
read_sdc $::env(SDC)
source [file join [file dirname [info script]] .. common parasitics.tcl]

if {$routed} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
puts "views.tcl: [expr {$routed ? "routed parasitics $::env(SPEF)" : "placement estimates"}]"


# The model takes the tree's insertion delay as its own, not a source latency
set_clock_latency -source 0 [all_clocks]
set cell_name [expr {[info exists ::env(CELL_NAME)] ? $::env(CELL_NAME) : "dbf_partition"}]
write_timing_model -library_name [file rootname [file tail $::env(LIB)]] -cell_name $cell_name $::env(LIB)

# Run and corner in the library's comment
set stream [open $::env(LIB)]
set text [read $stream]
close $stream
set parasitics [expr {$routed ? $::env(SPEF) : "placement estimates"}]
set origin "$cell_name, corner $::env(VIEW_CORNER): write_timing_model of $::env(DATABASE) with $parasitics at $::env(SOURCE)"
if {![regexp -indices {comment\s*:\s*"";} $text span]} {
  error "views.tcl: no empty comment attribute in $::env(LIB)"
}
set stream [open $::env(LIB) w]
puts -nonewline $stream [string replace $text {*}$span "comment : \"$origin\";"]
close $stream

# Register clock arrivals behind the clock pin, for the top's clock tree
# (partition_clock_view.py). The model's max_clock_tree_path is the latest
# path only, where the top is to be balanced to the registers' mean.
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set time [get_property $pin arrival_max_rise]
  if {[string is double -strict $time] && $time > -1e20} {
    lappend arrivals $time
  }
}
if {![llength $arrivals]} {
  error "views.tcl: no register clock arrival"
}
set sum 0.0
foreach time $arrivals { set sum [expr {$sum + $time}] }
set stream [open [file rootname $::env(LIB)].clock w]
puts $stream [format "registers %d min %.2f max %.2f mean %.2f" [llength $arrivals] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [expr {$sum / [llength $arrivals]}]]
close $stream
