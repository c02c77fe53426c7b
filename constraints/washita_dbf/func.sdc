# Functional mode: core_clk at 1.0625 GHz, hclk and tck running, scan off

set core_period 941.18
set test_mode 0
set scan_enable 0
source [file join [file dirname [info script]] washita_dbf.sdc]
