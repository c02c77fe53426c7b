# A hand-off SDC read back against the hand-off netlist alone
#
# sta handoff_sdc_check.tcl with LIBS (one corner's Liberty files), NETLIST,
# TOP, SDC and optionally that corner's SPEF in the environment. Any message
# of the SDC or SPEF read fails, as does an SDC that names no clock or port
# delay.

foreach library $::env(LIBS) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

sta::redirect_string_begin
set failed [catch {read_sdc $::env(SDC)} error]
set messages [string trim [sta::redirect_string_end]]
if {$failed} {
  puts "FAIL: $::env(SDC): $error"
  exit 1
}
if {$messages ne ""} {
  puts $messages
  puts "FAIL: $::env(SDC) read with messages"
  exit 1
}

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  sta::redirect_string_begin
  set failed [catch {read_spef $::env(SPEF)} error]
  set messages [string trim [sta::redirect_string_end]]
  if {$failed || $messages ne ""} {
    puts "$error\n$messages"
    puts "FAIL: $::env(SPEF) read with messages"
    exit 1
  }
  puts "PASS: $::env(SPEF) reads back on $::env(NETLIST)"
}

# Clocks and port delays, and nothing that needs the writer's environment
set clocks [llength [all_clocks]]
set text [read [open $::env(SDC)]]
set delays [regexp -all -line {^set_(input|output)_delay } $text]
set sources [regexp -all -line {^\s*source\s} $text]
set variables [regexp -all {\$::env|\$env\(} $text]
if {!$clocks || !$delays || $sources || $variables} {
  puts "FAIL: $::env(SDC): $clocks clocks, $delays port delays, $sources source commands, $variables environment variables"
  exit 1
}
puts "PASS: $::env(SDC) reads back on $::env(NETLIST): $clocks clocks, $delays port delays"
