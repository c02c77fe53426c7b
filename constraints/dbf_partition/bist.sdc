# Memory BIST at core speed

set core_period 941.18
source [file join [file dirname [info script]] core_clk.sdc]

# BIST owns the macros, scan is off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports bist_en]

source [file join [file dirname [info script]] interface.sdc]
