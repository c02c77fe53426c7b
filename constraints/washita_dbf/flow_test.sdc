# Flow constraints of the test modes: test_mode at 1 and scan enable left free,
# so that a repair sees the shift and the capture paths together. In these
# modes the clock mux gives the AHB half core_clk, and the bus crossings
# become core_clk paths with hold checks that the functional flow never sees.

set core_period 10000
set test_mode 1
set scan_enable free
source [file join [file dirname [info script]] washita_dbf.sdc]
