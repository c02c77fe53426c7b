# washita_dbf: ORFS settings by stage

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW_DIR = $(PROJECT_ROOT)/flow/washita_dbf
export COMMON_FLOW_DIR = $(PROJECT_ROOT)/flow/common

export DESIGN_NAME = washita_dbf
export DESIGN_NICKNAME = washita_dbf

include $(COMMON_FLOW_DIR)/asap7.mk

# Partition views
# The partition's build writes them; PARTITION_VIEWS may point at an early
# abstract instead.
PARTITION_VIEWS ?= $(PROJECT_ROOT)/build/dbf_partition/views
export PARTITION_LEF ?= $(PARTITION_VIEWS)/dbf_partition.lef
PARTITION_LIB_SLOW = $(wildcard $(PARTITION_VIEWS)/dbf_partition_slow.lib)
PARTITION_LIB_FAST = $(wildcard $(PARTITION_VIEWS)/dbf_partition_fast.lib)

# Sources
# The partition is a black box here, taken from its Liberty view, so its RTL
# stays out: the front end would elaborate it even as a black box.
export VERILOG_FILES ?= $(filter-out $(PROJECT_ROOT)/rtl/partition/%, \
                        $(shell $(PYTHON_EXE) $(COMMON_FLOW_DIR)/sources.py $(PROJECT_ROOT) $(DESIGN_NAME)))
export SYNTH_BLACKBOXES = dbf_partition
export TOP_CONSTRAINTS = $(PROJECT_ROOT)/constraints/washita_dbf
export SDC_FILE = $(TOP_CONSTRAINTS)/flow.sdc

# Macros
TOP_MACROS = fakeram7_256x256 fakeregfile_64x64
TOP_MACRO_LIBS = $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export ADDITIONAL_LEFS = $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(PARTITION_LEF)
export ADDITIONAL_LIBS = $(TOP_MACRO_LIBS) $(PARTITION_LIB_SLOW)
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_MACRO_LIBS) $(PARTITION_LIB_SLOW)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_MACRO_LIBS) $(PARTITION_LIB_FAST)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
# Modules keep their names, for the edge registers and the reports by module.
export ABC_CLOCK_PERIOD_IN_PS = 941.18
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW_DIR)/synth_memories.tcl

# Floorplan
# Die and core follow from the partition abstract (geometry.tcl). Partitions,
# macros and pins are placed by floorplan.tcl, the element flops by
# edge_registers.tcl.
TOP_GEOMETRY = PARTITION_LEF=$(PARTITION_LEF) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 tclsh $(TOP_FLOW_DIR)/geometry.tcl
export DIE_AREA := $(shell $(TOP_GEOMETRY) die)
export CORE_AREA := $(shell $(TOP_GEOMETRY) core)
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_swap.tcl
export POST_TAPCELL_TCL = $(TOP_FLOW_DIR)/edge_registers.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# Placement
# The routability model spreads each net over its box, and over the partitions
# only M7 is free to the top, so it found 65% of all tiles overflowed before any
# cell moved and global placement never converged (run top_place_03).
# Congestion is judged by global routing instead.
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 0

# Scan: the top's own flops in 8 chains on scan_in and scan_out[7:0]. They end
# at ports, so no end latch; the partitions' chains take scan_out[39:8], each
# through a retiming flop beside its port.
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_place.tcl
# 1: port and partition pin buffers, test_mode chains, spaced crossing nets
# (pin_buffers.tcl). Without them, 27 pins broke the slew limit at SS in
# signoff_03, the worst 0.83 ns on test_mode at the test clock mux; with them,
# detailed routing stalled at 15 to 16 violations from its 6th pass
# (signoff_04); of 30 after the 5th, 10 lay on spaced scan nets at u_part2's
# south-west corner and 20 in the output reorder buffer's crowded clock area.
export TOP_PIN_BUFFERS ?= 0
export SCAN_CHAINS = 8
export SCAN_FIRST_BIT = 0
export SCAN_END_LOCKUP = 0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Repair
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# Clock tree
# The memories and the test clock mux are tapped from the register tree after
# it is built, and repair follows the constraints read again with the tree.
# SLVT BUFx12f in clusters of at most 12 sinks within 40 um, as in the
# partition, where they took the registers' spread from 72 to 58 ps; the
# builder's own clusters spread the top's registers over 113 to 124 ps
# (top_route_03).
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 12 -sink_clustering_max_diameter 40 -buf_list BUFx12f_ASAP7_75t_SL
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_pre.tcl
# Own chains ordered again on the legal placement (scan_reorder.tcl,
# dbf_partition_scan_01)
export SCAN_REORDER ?= 0
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_post.tcl
# Register groups' delay chains trimmed to the partitions' register mean at
# SS plus this (ps, cts_balance.tcl); empty: as the builder left them
export CTS_BALANCE_OFFSET ?=
# Gated groups and partition clock pins retapped to the free-running
# registers' mean (cts_groups.tcl)
export CTS_GROUP_TAPS ?= 0
export SKIP_CTS_REPAIR_TIMING = 1

# Global route. The repair after it is skipped: with the two-window partitions
# OpenROAD's repair_timing crashed there with signal 11 after its 420th move,
# the same way in three runs (signoff_05), and the ECO round repairs setup and
# hold on the routed database instead.
export SKIP_INCREMENTAL_REPAIR = 1

# Final
# The partitions' layout comes from their own GDS. The stock drop analysis
# stops on M8 and M9, which have no resistance in the platform, and drop is
# analysed from the bumps by ir.tcl instead.
export ADDITIONAL_GDS = $(PARTITION_VIEWS)/dbf_partition.gds
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
