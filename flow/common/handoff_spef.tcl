# One corner's parasitics for the hand-off, extracted as the final report does
#
# openroad handoff_spef.tcl with DATABASE, CORNER, RCX_RULES, OUTPUT and
# SOURCE (the commit that writes the views) in the environment.

read_db $::env(DATABASE)

# The kit's rules hold a single model, so every corner takes model 0, as the
# final report's extraction does
define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUTPUT).part

# Origin ahead of the header
set output [open $::env(OUTPUT) w]
puts $output "// [file rootname [file tail $::env(OUTPUT)]]: corner $::env(CORNER), extracted from\
  $::env(DATABASE) with $::env(RCX_RULES) (model 0) at $::env(SOURCE)"
set input [open $::env(OUTPUT).part]
fcopy $input $output
close $input
close $output
file delete $::env(OUTPUT).part
puts "handoff_spef.tcl: $::env(OUTPUT)"
