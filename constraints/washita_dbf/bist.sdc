# BIST mode: the engines run at core speed, started and read through the TAP

set core_period 941.18
set test_mode 0
set scan_enable 0
source [file join [file dirname [info script]] washita_dbf.sdc]
