# Functional mode at 500 ps, which the layout can't meet, so that a flat timing
# run on these constraints must fail setup

set core_period 500
set test_mode 0
set scan_enable 0
source constraints/washita_dbf/washita_dbf.sdc
