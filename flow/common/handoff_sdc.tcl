# One mode's constraints for the hand-off, written back by the timer
#
# openroad handoff_sdc.tcl with DATABASE, CORNER_LIBS (as flow_checks.tcl),
# CORNER_SPEFS ("slow a.spef fast b.spef"), SDC, OUTPUT and SOURCE (the commit
# that writes the views) in the environment.

# Libraries and parasitics of every corner
set corners {}
foreach word $::env(CORNER_LIBS) {
  if {![string match *.lib* $word]} {
    lappend corners $word
    dict set libraries $word {}
  } else {
    dict lappend libraries [lindex $corners end] $word
  }
}
define_corners {*}$corners
foreach corner $corners {
  foreach library [dict get $libraries $corner] {
    read_liberty -corner $corner $library
  }
}
read_db $::env(DATABASE)
foreach {corner spef} $::env(CORNER_SPEFS) {
  if {![file exists $spef]} {
    error "handoff_sdc.tcl: no SPEF $spef for corner $corner"
  }
  read_spef -corner $corner $spef
}

# The project's constraints on the routed tree. The port delays then refer
# to the register whose clock arrival is nearest the mean at every corner
# loaded here, so one file serves all of them.
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(SDC)
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp -nocase {not found|matches nothing|no match|warning} $line]} {
    error "handoff_sdc.tcl: $::env(SDC): $line"
  }
}

write_sdc -no_timestamp -digits 3 $::env(OUTPUT).part

# Origin and units ahead of the timer's text. set_units only checks the
# units of the Liberty files that a reader has loaded.
set output [open $::env(OUTPUT) w]
puts $output "# [file rootname [file tail $::env(OUTPUT)]]: $::env(SDC) as the timer read it on $::env(DATABASE)"
puts $output "# with the SPEF of corners [dict keys $::env(CORNER_SPEFS)], written at $::env(SOURCE)"
puts $output "set_units -time ps -capacitance fF"
set input [open $::env(OUTPUT).part]
fcopy $input $output
close $input
close $output
file delete $::env(OUTPUT).part
puts "handoff_sdc.tcl: $::env(SDC) on [llength $corners] corners written to $::env(OUTPUT)"
