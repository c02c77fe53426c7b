# Flow constraints: the functional mode with scan enable left free, so that
# placement and repair also see the shift paths. The flow reads a copy of this
# file from its results folder, so the shared file is found through the
# environment.

set core_period 941.18
set test_mode 0
set scan_enable free
source $::env(TOP_CONSTRAINTS)/washita_dbf.sdc
