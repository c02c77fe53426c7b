# dbf_partition targets, included by the project's Makefile from the root

include flow/common/orfs.mk

PARTITION_CONFIG = flow/dbf_partition/config.mk
PARTITION_WORK = build/dbf_partition
PARTITION_VARIANT ?= base
PARTITION_RESULTS = $(PARTITION_WORK)/results/asap7/dbf_partition/$(PARTITION_VARIANT)
PARTITION_LOGS = $(PARTITION_WORK)/logs/asap7/dbf_partition/$(PARTITION_VARIANT)
PARTITION_VIEWS = $(PARTITION_WORK)/views
PARTITION_MODES = func shift capture bist
PARTITION_OPENROAD = openroad -no_init -no_splash -exit -threads $(ORFS_THREADS)

# Extra ORFS variables, for example VERILOG_FILES of a stand-in netlist
PARTITION_ORFS_ARGS ?=
partition_orfs = $(call orfs,$(PARTITION_CONFIG),$(PARTITION_WORK),FLOW_VARIANT=$(PARTITION_VARIANT) $(PARTITION_ORFS_ARGS) $(1))

# Database and stage that the checks judge
PARTITION_CHECK_DB ?= $(PARTITION_RESULTS)/3_3_place_gp.odb
PARTITION_CHECK_STAGE ?= placed

.PHONY: partition-synth partition-floorplan partition-place-gp partition-place partition-place-repair \
	partition-cts partition-grt partition-route partition-final \
	partition-flow-checks partition-floorplan-check partition-early partition-ci \
	partition-lef partition-views partition-handoff partition-report partition-clock-arrivals partition-image partition-picture partition-clean

# Stages; each saves its database, and make restarts from the one that changed
partition-synth:
	$(call partition_orfs,synth)

partition-floorplan:
	$(call partition_orfs,floorplan)

partition-place-gp:
	$(call partition_orfs,$(abspath $(PARTITION_RESULTS))/3_3_place_gp.odb)

partition-place:
	$(call partition_orfs,place)

# Setup repair on the placement, to tell what the flow can close from what the
# RTL must
partition-place-repair:
	$(call partition_orfs,place_repair_timing)

# Clock tree from the repaired placement, then routing and the final database
partition-cts:
	cp -p $(PARTITION_RESULTS)/3_6_place_repair_timing.odb $(PARTITION_RESULTS)/3_place.odb
	$(call partition_orfs,cts)

partition-grt:
	$(call partition_orfs,grt)

partition-route:
	$(call partition_orfs,route)

partition-final:
	$(call partition_orfs,finish)

# Liberty files of each corner, as the flow reads them; the typical corner
# takes the macros' views as they are
$(PARTITION_WORK)/libs_%.txt: $(PARTITION_CONFIG) flow/common/asap7.mk
	@mkdir -p $(@D)
	@$(call partition_orfs,print-$*_LIB_FILES) | sed 's/^$*_LIB_FILES: *//' > $@

$(PARTITION_WORK)/libs_TC.txt: $(PARTITION_CONFIG) flow/common/asap7.mk
	@mkdir -p $(@D)
	@$(call partition_orfs,print-TC_NLDM_LIB_FILES print-ADDITIONAL_LIBS) | sed 's/^[A-Z_]*: *//' | tr '\n' ' ' > $@

# Unmatched constraints, unconstrained endpoints, illegal macros and
# unconnected supplies, one mode a target (make -j runs them side by side)
partition-flow-checks: $(addprefix partition-flow-check-,$(PARTITION_MODES))

partition-flow-check-%: $(PARTITION_WORK)/libs_WC.txt $(PARTITION_WORK)/libs_BC.txt
	@mkdir -p $(PARTITION_LOGS)
	@CORNER_LIBS="WC $$(cat $(word 1,$^)) BC $$(cat $(word 2,$^))" DATABASE=$(PARTITION_CHECK_DB) SDC=constraints/dbf_partition/$*.sdc \
	  openroad -no_init -no_splash -exit flow/common/flow_checks.tcl > $(PARTITION_LOGS)/flow_checks_$*.log 2>&1; \
	  status=$$?; grep -E "^FAIL|FLOW CHECKS" $(PARTITION_LOGS)/flow_checks_$*.log | head -20; exit $$status

# Floorplan and scan targets against the database and config.mk
partition-floorplan-check:
	$(PARTITION_OPENROAD) -python flow/dbf_partition/check_floorplan.py $(PARTITION_CONFIG) $(PARTITION_CHECK_DB) $(PARTITION_CHECK_STAGE)

partition-early:
	signoff run signoff/dbf_partition.toml --early $(PARTITION_CHECK_DB) --out $(PARTITION_WORK)/signoff_early -j $(ORFS_THREADS)

# CI: the flow through global placement in a variant of its own, then every
# check on it. The checks don't depend on timing, so the floorplan drops
# ABC's buffers rather than repairing, and placement is not timing driven.
PARTITION_CI = PARTITION_VARIANT=ci PARTITION_ORFS_ARGS="REMOVE_ABC_BUFFERS=1 GPL_TIMING_DRIVEN=0"
partition-ci:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(PARTITION_CI) partition-place-gp
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(PARTITION_CI) -j $(ORFS_THREADS) partition-flow-checks partition-floorplan-check
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(PARTITION_CI) partition-early

# LEF abstract for the top, from the floorplan on
PARTITION_ABSTRACT_DB ?= $(PARTITION_RESULTS)/2_floorplan.odb
partition-lef:
	@mkdir -p $(PARTITION_VIEWS)
	DATABASE=$(PARTITION_ABSTRACT_DB) LEF=$(PARTITION_VIEWS)/dbf_partition.lef $(PARTITION_OPENROAD) flow/dbf_partition/abstract.tcl

# Liberty views, one corner a session, from the checked database: on its
# routed SPEF where one is named (CORNER for the corner's name), else on
# placement estimates with an ideal clock
PARTITION_VIEW_SPEF ?=
partition-views: $(PARTITION_WORK)/libs_WC.txt $(PARTITION_WORK)/libs_BC.txt $(PARTITION_WORK)/libs_TC.txt
	@mkdir -p $(PARTITION_VIEWS)
	@for view in slow:WC fast:BC typ:TC; do \
	  name=$${view%%:*}; \
	  VIEW_LIBS="$$(cat $(PARTITION_WORK)/libs_$${view#*:}.txt)" DATABASE=$(PARTITION_CHECK_DB) VIEW_CORNER=$$name \
	  SDC=constraints/dbf_partition/views.sdc SPEF=$(subst CORNER,$$name,$(PARTITION_VIEW_SPEF)) \
	  LIB=$(PARTITION_VIEWS)/dbf_partition_$$name.lib PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SOURCE="$(HANDOFF_SOURCE)" \
	    $(PARTITION_OPENROAD) flow/dbf_partition/views.tcl > $(PARTITION_LOGS)/views_$$name.log 2>&1 || exit 1; \
	  echo "$(PARTITION_VIEWS)/dbf_partition_$$name.lib"; \
	done

# Hand-off views of the routed partition: LEF, Liberty and SPEF a corner each,
# GDS, netlist and SDC a mode, as the top and its sign-off read them
# The signed-off database is the closing ECO round's (make partition-eco)
PARTITION_FINAL = $(PARTITION_WORK)/results/asap7/dbf_partition/$(ECO_VARIANT)/6_final
partition-handoff: $(PARTITION_WORK)/libs_WC.txt $(PARTITION_WORK)/libs_BC.txt $(PARTITION_WORK)/libs_TC.txt
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) PARTITION_ABSTRACT_DB=$(PARTITION_FINAL).odb partition-lef
	$(call handoff_spef,$(PARTITION_FINAL).odb,$(PARTITION_VIEWS)/dbf_partition,$(PARTITION_LOGS))
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) PARTITION_CHECK_DB=$(PARTITION_FINAL).odb PARTITION_VIEW_SPEF=$(PARTITION_VIEWS)/dbf_partition_CORNER.spef partition-views
	cp $(PARTITION_FINAL).gds $(PARTITION_VIEWS)/dbf_partition.gds
	cp $(PARTITION_FINAL).v $(PARTITION_VIEWS)/dbf_partition.v
	$(call handoff_sdc,$(PARTITION_FINAL).odb,$(PARTITION_VIEWS)/dbf_partition,$(PARTITION_LOGS),constraints/dbf_partition)

# Cells, flops, area and worst paths of the checked database, functional mode at SS
partition-report: $(PARTITION_WORK)/libs_WC.txt
	VIEW_LIBS="$$(cat $<)" DATABASE=$(PARTITION_CHECK_DB) SDC=constraints/dbf_partition/func.sdc \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 REPORT=$(basename $(PARTITION_CHECK_DB))_timing.txt \
	  $(PARTITION_OPENROAD) flow/common/timing_report.tcl > $(PARTITION_LOGS)/timing_report.log 2>&1 || { tail $(PARTITION_LOGS)/timing_report.log; exit 1; }

# Register clock arrivals of the checked database at SS and FF, on placement
# estimates or, with PARTITION_CLOCK_ROUTE=1, on a fresh global route
PARTITION_CLOCK_ROUTE ?= 0
partition-clock-arrivals: $(PARTITION_WORK)/libs_WC.txt $(PARTITION_WORK)/libs_BC.txt
	@mkdir -p $(PARTITION_LOGS)
	@for corner in WC BC; do \
	  VIEW_LIBS="$$(cat $(PARTITION_WORK)/libs_$$corner.txt)" DATABASE=$(PARTITION_CHECK_DB) SDC=constraints/dbf_partition/func.sdc \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PARTITION_SDC_DIR=$(abspath constraints/dbf_partition) GLOBAL_ROUTE=$(PARTITION_CLOCK_ROUTE) \
	    $(PARTITION_OPENROAD) flow/dbf_partition/clock_arrivals.tcl > $(PARTITION_LOGS)/clock_arrivals_$$corner.log 2>&1 || exit 1; \
	  echo "== corner $$corner"; sed -n '/^== register/,$$p' $(PARTITION_LOGS)/clock_arrivals_$$corner.log; \
	done

# Layout picture of the checked database
partition-image:
	$(PARTITION_OPENROAD) -python flow/common/layout_image.py dump $(PARTITION_CHECK_DB) $(PARTITION_WORK)/layout.json
	$(PYTHON_EXE) flow/common/layout_image.py draw $(PARTITION_WORK)/layout.json $(PARTITION_WORK)/layout.png

# Routed layout picture of the final database
PARTITION_PICTURE ?= $(PARTITION_WORK)/layout_final.png
partition-picture:
	QT_QPA_PLATFORM=offscreen DATABASE=$(PARTITION_FINAL).odb PICTURE=$(PARTITION_PICTURE) \
	  openroad -no_init -no_splash -exit flow/common/layout_picture.tcl

partition-clean:
	rm -rf $(PARTITION_WORK)/results $(PARTITION_WORK)/logs $(PARTITION_WORK)/reports $(PARTITION_WORK)/objects

# Grid vias over the partition's memories sit on the memories' supply pins:
# stands in for the top's drc, which sees those memories without pins
partition-memory-vias:
	@mkdir -p $(PARTITION_WORK)/memory_vias
	DATABASE=$(PARTITION_FINAL).odb OUTPUT=$(PARTITION_WORK)/memory_vias/pins.txt \
	  $(PARTITION_OPENROAD) flow/dbf_partition/memory_pins.tcl
	$(PYTHON_EXE) flow/dbf_partition/memory_vias.py $(PARTITION_FINAL).gds $(PARTITION_WORK)/memory_vias/pins.txt
