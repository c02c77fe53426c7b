# Flow constraints: functional timing with test_mode, scan_en and bist_en left
# free, so that placement and repair also see the shift and BIST paths. ORFS
# reads a copy of this file, so the shared files are found by the flow's
# variable.

set core_period 941.18
source $::env(PARTITION_SDC_DIR)/core_clk.sdc
source $::env(PARTITION_SDC_DIR)/interface.sdc
