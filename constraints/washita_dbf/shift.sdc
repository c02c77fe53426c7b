# Scan shift at 100 MHz

set core_period 10000
set test_mode 1
set scan_enable 1
source [file join [file dirname [info script]] washita_dbf.sdc]
