# washita_dbf targets, included by the project's Makefile from the root

include flow/common/orfs.mk

PYTHON ?= /usr/bin/python3

TOP_CONFIG = flow/washita_dbf/config.mk
TOP_WORK = build/washita_dbf
TOP_VARIANT ?= base
TOP_RESULTS = $(TOP_WORK)/results/asap7/washita_dbf/$(TOP_VARIANT)
TOP_OPENROAD = openroad -no_init -no_splash -exit -threads $(ORFS_THREADS)

# Partition views for the top's own scripts, as for the flow (config.mk)
export PARTITION_VIEWS ?= $(abspath build/dbf_partition/views)
export PARTITION_LEF ?= $(PARTITION_VIEWS)/dbf_partition.lef

# Extra ORFS variables, for example PARTITION_VIEWS of an early abstract
TOP_ORFS_ARGS ?=
top_orfs = $(call orfs,$(TOP_CONFIG),$(TOP_WORK),FLOW_VARIANT=$(TOP_VARIANT) $(TOP_ORFS_ARGS) $(1))

.PHONY: top-sources-check top-synth top-floorplan top-place top-place-repair top-clock-views top-cts top-grt top-route top-final top-clock-report top-reports top-ir top-picture top-early top-handoff top-final-picture top-gds-picture top-drc-trace top-clean

# Stages. Each after synthesis runs on the database of the one before, so that
# an RTL commit during a run never restarts synthesis halfway.
# Synthesis maps without SLVT, which only timing repair may then use, to keep
# the specification's 28% (run top_place_05).
TOP_SYNTH_DONT_USE ?= *_ASAP7_75t_SL
top-synth: ASAP7_DONT_USE += $(TOP_SYNTH_DONT_USE)
top-synth:
	$(call top_orfs,synth)
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_WORK)/synth.v

top-floorplan:
	$(call top_orfs,do-floorplan)

top-place:
	$(call top_orfs,do-place)

# Setup repair on the detailed placement, SLVT allowed
top-place-repair:
	$(call top_orfs,do-3_6_place_repair_timing)

# Partition views for the clock tree and after. A view of a partition without
# its own tree gets the plan's insertion budget (partition_clock_view.py).
TOP_PARTITION_INSERTION ?= 280
TOP_CLOCK_VIEWS = $(abspath $(TOP_WORK)/partition_clock_views)
top-clock-views:
	$(PYTHON) flow/washita_dbf/partition_clock_view.py $(PARTITION_VIEWS) $(TOP_CLOCK_VIEWS) \
		$(TOP_PARTITION_INSERTION) $(FLOW_HOME)/platforms/asap7

# Clock tree from the repaired placement, then global routing
top-cts: top-clock-views
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	$(call top_orfs,PARTITION_VIEWS=$(TOP_CLOCK_VIEWS) do-cts)

top-grt:
	$(call top_orfs,PARTITION_VIEWS=$(TOP_CLOCK_VIEWS) do-grt)

# Detailed routing from the global route, without routing globally again
top-route:
	$(call top_orfs,PARTITION_VIEWS=$(TOP_CLOCK_VIEWS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Fill, final report and GDS with the partitions' layout merged
top-final:
	$(call top_orfs,PARTITION_VIEWS=$(TOP_CLOCK_VIEWS) ADDITIONAL_GDS=$(PARTITION_VIEWS)/dbf_partition.gds do-finish do-gds)

# Clock arrivals at SS and FF in the functional and shift modes
top-clock-report:
	@for run in SS:func FF:func SS:shift FF:shift; do \
	  CLOCK_CORNER=$${run%%:*} CLOCK_MODE=$${run#*:} TOP_RESULTS=$(TOP_RESULTS) PARTITION_VIEWS=$(TOP_CLOCK_VIEWS) \
	    $(TOP_OPENROAD) flow/washita_dbf/clock_report.tcl > $(TOP_WORK)/clock_report_$${run%%:*}_$${run#*:}.log 2>&1 || exit 1; \
	  sed -n '/^== clock arrivals/,$$p' $(TOP_WORK)/clock_report_$${run%%:*}_$${run#*:}.log; \
	done

# Supply sources of the sign-off configuration on the grid's M9 wires
TOP_SOURCES_DB ?= $(TOP_RESULTS)/2_floorplan.odb
top-sources-check:
	DATABASE=$(TOP_SOURCES_DB) CONFIG=signoff/washita_dbf.toml $(TOP_OPENROAD) flow/washita_dbf/check_sources.tcl

# Placed timing at SS, region density and congestion
top-reports:
	TOP_RESULTS=$(TOP_RESULTS) $(TOP_OPENROAD) flow/washita_dbf/reports.tcl 2>&1 | tee $(TOP_WORK)/reports.log

# Static drop from the two bump arrays, on the placed top
top-ir:
	TOP_RESULTS=$(TOP_RESULTS) FLOW_HOME=$(FLOW_HOME) $(TOP_OPENROAD) flow/washita_dbf/ir.tcl 2>&1 | tee $(TOP_WORK)/ir.log

# Layout picture of the placed top (TOP_PICTURE_STAGE=2_floorplan for the floorplan)
TOP_PICTURE_STAGE ?= 3_place
top-picture:
	PICTURE_ODB=$(TOP_RESULTS)/$(TOP_PICTURE_STAGE).odb PICTURE_DUMP=$(TOP_WORK)/$(TOP_PICTURE_STAGE).outline \
		PICTURE_PARTITION_ODB=$(wildcard $(PARTITION_FINAL).odb) \
		$(TOP_OPENROAD) flow/washita_dbf/picture.tcl
	$(PYTHON_EXE) flow/washita_dbf/picture.py $(TOP_WORK)/$(TOP_PICTURE_STAGE).outline $(TOP_WORK)/$(TOP_PICTURE_STAGE).png

# Constraints of the synthesized netlist, as CI runs them, or of a placed
# database (TOP_EARLY_INPUT), with the partition views in use
TOP_EARLY_INPUT ?= $(TOP_RESULTS)/1_2_yosys.v
top-early:
	signoff run signoff/washita_dbf.toml --early $(TOP_EARLY_INPUT) -D partition=$(PARTITION_VIEWS) -j $(ORFS_THREADS)

# Hand-off views of the routed top for the chip: LEF, Liberty and SPEF a corner
# each (with the partition's view of that corner), GDS, netlist and SDC a mode
TOP_VIEWS ?= $(TOP_WORK)/views
TOP_HANDOFF_LOGS = $(TOP_VIEWS)/logs
TOP_HANDOFF_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib $(PARTITION_VIEWS)/dbf_partition_CORNER.lib
# The signed-off database is the test-mode ECO round's (make top-eco-test)
TOP_FINAL_VARIANT ?= $(TOP_TEST_VARIANT)
TOP_FINAL = $(TOP_WORK)/results/asap7/washita_dbf/$(TOP_FINAL_VARIANT)/6_final
top-handoff: $(PARTITION_WORK)/libs_WC.txt $(PARTITION_WORK)/libs_BC.txt $(PARTITION_WORK)/libs_TC.txt
	@mkdir -p $(TOP_VIEWS) $(TOP_HANDOFF_LOGS)
	DATABASE=$(TOP_FINAL).odb LEF=$(TOP_VIEWS)/washita_dbf.lef $(TOP_OPENROAD) flow/dbf_partition/abstract.tcl
	$(call handoff_spef,$(TOP_FINAL).odb,$(TOP_VIEWS)/washita_dbf,$(TOP_HANDOFF_LOGS))
	@for view in slow:WC fast:BC typ:TC; do \
	  name=$${view%%:*}; \
	  more="$(TOP_HANDOFF_LIBS)"; \
	  VIEW_LIBS="$$(cat $(PARTITION_WORK)/libs_$${view#*:}.txt) $${more//CORNER/$$name}" VIEW_CORNER=$$name \
	  DATABASE=$(TOP_FINAL).odb SDC=constraints/washita_dbf/views.sdc SPEF=$(TOP_VIEWS)/washita_dbf_$$name.spef CELL_NAME=washita_dbf \
	  LIB=$(TOP_VIEWS)/washita_dbf_$$name.lib PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SOURCE="$(HANDOFF_SOURCE)" \
	    $(TOP_OPENROAD) flow/dbf_partition/views.tcl > $(TOP_HANDOFF_LOGS)/views_$$name.log 2>&1 || exit 1; \
	  echo "$(TOP_VIEWS)/washita_dbf_$$name.lib"; \
	done
	cp $(TOP_FINAL).gds $(TOP_VIEWS)/washita_dbf.gds
	cp $(TOP_FINAL).v $(TOP_VIEWS)/washita_dbf.v
	$(call handoff_sdc,$(TOP_FINAL).odb,$(TOP_VIEWS)/washita_dbf,$(TOP_HANDOFF_LOGS),constraints/washita_dbf,$(TOP_HANDOFF_LIBS))

# Routed layout picture of the final database
TOP_FINAL_PICTURE ?= $(TOP_WORK)/layout_final.png
top-final-picture:
	QT_QPA_PLATFORM=offscreen DATABASE=$(TOP_FINAL).odb PICTURE=$(TOP_FINAL_PICTURE) \
	  openroad -no_init -no_splash -exit flow/common/layout_picture.tcl

# Picture of the merged GDS, partitions included
TOP_GDS_PICTURE ?= $(TOP_WORK)/layout_gds.png
top-gds-picture:
	$(PYTHON_EXE) flow/common/gds_picture.py $(TOP_FINAL).gds $(TOP_GDS_PICTURE)

# Trace the top's M4.W.3 drc markers to the supply via pads over the memories
DRC_REPORT ?= build/signoff/washita_dbf/drc/violations.txt
DRC_TOP ?= $(TOP_FINAL)
DRC_PARTITION ?= $(PARTITION_FINAL)
top-drc-trace:
	openroad -python -no_init -no_splash -exit flow/washita_dbf/drc_trace.py \
	  $(DRC_REPORT) $(DRC_TOP).odb $(DRC_PARTITION).odb $(DRC_TOP).gds

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects
