# Timing views of the top for the chip: the functional mode without driving
# cells, which the model would otherwise count into every arc from an input

set core_period 941.18
set test_mode 0
set scan_enable 0
set top_drivers 0
source [file join [file dirname [info script]] washita_dbf.sdc]
