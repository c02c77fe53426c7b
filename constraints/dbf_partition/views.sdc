# Timing views for the top: the functional mode without driving cells, which
# the model would otherwise count into every arc from an input

set core_period 941.18
set partition_drivers 0
source [file join [file dirname [info script]] core_clk.sdc]

# Scan and BIST are off in functional operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_en]

source [file join [file dirname [info script]] interface.sdc]
