# Scan shift at 100 MHz

set core_period 10000
source [file join [file dirname [info script]] core_clk.sdc]

# Shift: test mode on, every scan flop takes its scan input, BIST off
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_en]

source [file join [file dirname [info script]] interface.sdc]
