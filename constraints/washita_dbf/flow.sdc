# Flow constraints: the functional mode with scan enable left free, so that
# placement and repair also see the shift paths. The flow reads a copy of this
# file from its results folder, so the shared file is found through the
# environment.

set core_period 941.18
set test_mode 0
set scan_enable free
source $::env(TOP_CONSTRAINTS)/washita_dbf.sdc

# scan_en is held at 0 in functional operation and switches only at the
# 100 MHz of the test modes, which time it at that period. The flow leaves it
# free for the hold of the shift paths, so only its setup at the functional
# period is taken out.
set_false_path -setup -from [get_ports scan_en]
