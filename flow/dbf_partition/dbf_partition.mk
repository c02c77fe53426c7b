# dbf_partition targets, included by the project's Makefile from the root

include flow/common/orfs.mk

PARTITION_CONFIG = flow/dbf_partition/config.mk
PARTITION_WORK = build/dbf_partition
PARTITION_RESULTS = $(PARTITION_WORK)/results/asap7/dbf_partition/base
PARTITION_LOGS = $(PARTITION_WORK)/logs/asap7/dbf_partition/base
PARTITION_VIEWS = $(PARTITION_WORK)/views
PARTITION_MODES = func shift capture bist
PARTITION_OPENROAD = openroad -no_init -no_splash -exit -threads $(ORFS_THREADS)

# Extra ORFS variables, for example VERILOG_FILES of a stand-in netlist
PARTITION_ORFS_ARGS ?=
partition_orfs = $(call orfs,$(PARTITION_CONFIG),$(PARTITION_WORK),$(PARTITION_ORFS_ARGS) $(1))

# Database and stage that the checks judge
PARTITION_CHECK_DB ?= $(PARTITION_RESULTS)/3_3_place_gp.odb
PARTITION_CHECK_STAGE ?= placed

.PHONY: partition-synth partition-floorplan partition-place-gp partition-place \
	partition-flow-checks partition-floorplan-check partition-early partition-ci \
	partition-lef partition-image partition-clean

# Stages; each saves its database, and make restarts from the one that changed
partition-synth:
	$(call partition_orfs,synth)

partition-floorplan:
	$(call partition_orfs,floorplan)

partition-place-gp:
	$(call partition_orfs,$(abspath $(PARTITION_RESULTS))/3_3_place_gp.odb)

partition-place:
	$(call partition_orfs,place)

# Liberty files of each corner, as the flow reads them
$(PARTITION_WORK)/corner_libs.txt: $(PARTITION_CONFIG) flow/common/asap7.mk
	@mkdir -p $(@D)
	@$(call partition_orfs,print-WC_LIB_FILES print-BC_LIB_FILES) | sed 's/_LIB_FILES://' | tr '\n' ' ' > $@

# Unmatched constraints, unconstrained endpoints, illegal macros and
# unconnected supplies, in every mode
partition-flow-checks: $(PARTITION_WORK)/corner_libs.txt
	@mkdir -p $(PARTITION_LOGS)
	@for mode in $(PARTITION_MODES); do \
	  CORNER_LIBS="$$(cat $<)" DATABASE=$(PARTITION_CHECK_DB) SDC=constraints/dbf_partition/$$mode.sdc \
	    $(PARTITION_OPENROAD) flow/common/flow_checks.tcl > $(PARTITION_LOGS)/flow_checks_$$mode.log 2>&1; \
	  status=$$?; grep -E "^FAIL|FLOW CHECKS" $(PARTITION_LOGS)/flow_checks_$$mode.log | head -20; \
	  if [ $$status -ne 0 ]; then exit 1; fi; \
	done

# Floorplan and scan targets against the database and config.mk
partition-floorplan-check:
	$(PARTITION_OPENROAD) -python flow/dbf_partition/check_floorplan.py $(PARTITION_CONFIG) $(PARTITION_CHECK_DB) $(PARTITION_CHECK_STAGE)

partition-early:
	signoff run signoff/dbf_partition.toml --early $(PARTITION_CHECK_DB) --out $(PARTITION_WORK)/signoff_early -j $(ORFS_THREADS)

# CI: the flow through global placement, then every check on it
partition-ci: partition-place-gp
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) partition-flow-checks partition-floorplan-check partition-early

# LEF abstract for the top, from the floorplan on
PARTITION_ABSTRACT_DB ?= $(PARTITION_RESULTS)/2_floorplan.odb
partition-lef:
	@mkdir -p $(PARTITION_VIEWS)
	DATABASE=$(PARTITION_ABSTRACT_DB) LEF=$(PARTITION_VIEWS)/dbf_partition.lef $(PARTITION_OPENROAD) flow/dbf_partition/abstract.tcl

# Layout picture of the checked database
partition-image:
	$(PARTITION_OPENROAD) -python flow/common/layout_image.py dump $(PARTITION_CHECK_DB) $(PARTITION_WORK)/layout.json
	$(PYTHON_EXE) flow/common/layout_image.py draw $(PARTITION_WORK)/layout.json $(PARTITION_WORK)/layout.png

partition-clean:
	rm -rf $(PARTITION_WORK)/results $(PARTITION_WORK)/logs $(PARTITION_WORK)/reports $(PARTITION_WORK)/objects
