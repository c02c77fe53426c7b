# dbf_partition: ORFS settings by stage

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PARTITION_FLOW_DIR = $(PROJECT_ROOT)/flow/dbf_partition
export COMMON_FLOW_DIR = $(PROJECT_ROOT)/flow/common

export DESIGN_NAME = dbf_partition
export DESIGN_NICKNAME = dbf_partition

include $(COMMON_FLOW_DIR)/asap7.mk

# Sources
export VERILOG_FILES ?= $(shell $(PYTHON_EXE) $(COMMON_FLOW_DIR)/sources.py $(PROJECT_ROOT) $(DESIGN_NAME))
export SDC_FILE = $(PROJECT_ROOT)/constraints/dbf_partition/flow.sdc
export PARTITION_SDC_DIR = $(PROJECT_ROOT)/constraints/dbf_partition

# Macros
PARTITION_MACROS = fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach m,$(PARTITION_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(PARTITION_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
export ABC_CLOCK_PERIOD_IN_PS = 941.18

# Floorplan. The outline is 1.2:1, and both sides are 0.024 um more than a
# multiple of the M4 and M5 pitch (0.048 um), so that pins stay on track when
# the top mirrors the partition. The core keeps a margin of four rows.
# Size (TAPS 3, two analysis windows, dbf_partition_bank): the cells after
# placement repair (8,251 um2) with 3% growth to global route, taps and macros
# (2,127 um2) are 54% of the core.
export DIE_AREA = 0 0 155.928 130.2
export CORE_AREA = 1.08 1.08 154.818 129.06
export FOOTPRINT_TCL = $(PARTITION_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PARTITION_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(PARTITION_FLOW_DIR)/pdn.tcl

# Placement. Buffers and ties that a step adds join the supplies at once.
export PLACE_DENSITY = 0.62
# Scan: 8 chains stitched in placement order, each ending on a lockup latch
# since the top's first flop may sit on another branch
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 8
export SCAN_END_LOCKUP = 1
export POST_RESIZE_TCL = $(COMMON_FLOW_DIR)/supply_connect.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW_DIR)/supply_connect.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Repair
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# Clock tree of SLVT BUFx12f on estimated M5 wires, in clusters of at most
# 12 sinks within 40 um, with gated branches balanced by level. Against LVT
# buffers and the builder's own clusters this took the registers' latest
# arrival at SS from 329 to 288 ps and their spread from 72 to 58 ps. The
# macros are tapped from the register tree after it is built, and timing is
# repaired only once the constraints have been read again with the tree.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -sink_clustering_size 12 -sink_clustering_max_diameter 40 -buf_list BUFx12f_ASAP7_75t_SL
export PRE_CTS_TCL = $(PARTITION_FLOW_DIR)/cts_pre.tcl
# Chains ordered again on the legal placement by the wire that each SI adds
# to its launching net (scan_reorder.tcl, dbf_partition_scan_01)
export SCAN_REORDER ?= 1
# Macros and chain end latches tapped through clock buffers of their own
# (cts_post.tcl, dbf_partition_cts_02); 0 hangs them on the tree nets
export CTS_TAP_BUFFERS ?= 1
export POST_CTS_TCL = $(PARTITION_FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
