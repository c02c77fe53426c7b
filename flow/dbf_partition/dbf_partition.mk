# dbf_partition targets, included by the project's Makefile from the root

include flow/common/orfs.mk

PARTITION_CONFIG = flow/dbf_partition/config.mk
PARTITION_WORK = build/dbf_partition
PARTITION_RESULTS = $(PARTITION_WORK)/results/asap7/dbf_partition/base
PARTITION_LOGS = $(PARTITION_WORK)/logs/asap7/dbf_partition/base
PARTITION_REPORTS = $(PARTITION_WORK)/reports/asap7/dbf_partition/base
PARTITION_OPENROAD = openroad -no_init -no_splash -exit -threads $(ORFS_THREADS)

# Extra ORFS variables, for example VERILOG_FILES of a stand-in netlist
PARTITION_ORFS_ARGS ?=
partition_orfs = $(call orfs,$(PARTITION_CONFIG),$(PARTITION_WORK),$(PARTITION_ORFS_ARGS) $(1))

.PHONY: partition-synth partition-floorplan partition-place-gp partition-place \
	partition-checks partition-ci partition-clean

# Stages; each saves its database, and make restarts from the one that changed
partition-synth:
	$(call partition_orfs,synth)

partition-floorplan:
	$(call partition_orfs,floorplan)

partition-place-gp:
	$(call partition_orfs,$(abspath $(PARTITION_RESULTS))/3_3_place_gp.odb)

partition-place:
	$(call partition_orfs,place)

partition-clean:
	rm -rf $(PARTITION_WORK)/results $(PARTITION_WORK)/logs $(PARTITION_WORK)/reports $(PARTITION_WORK)/objects
