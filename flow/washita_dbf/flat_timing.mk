# Flat timing of the top with its partitions, included by the project's Makefile

PYTHON ?= /usr/bin/python3
FLOW_HOME ?= /opt/orfs/flow

# Final netlists and SPEF of both levels
TOP_FINAL ?= build/washita_dbf/results/asap7/washita_dbf/eco/6_final
PARTITION_FINAL ?= build/dbf_partition/results/asap7/dbf_partition/eco/6_final
FLAT_TOP_NETLIST ?= $(TOP_FINAL).v
FLAT_TOP_SPEF ?= $(TOP_FINAL).spef
FLAT_PARTITION_NETLIST ?= $(PARTITION_FINAL).v
FLAT_PARTITION_SPEF ?= $(PARTITION_FINAL).spef

FLAT_WORK ?= build/flat_timing
FLAT_SDC_DIR ?= constraints/washita_dbf
FLAT_MODES ?= func shift capture bist
FLAT_CORNERS ?= SS FF
FLAT_THREADS ?= 4
FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_WORK)/$(mode)_$(corner).txt))

.PHONY: flat-timing flat-timing-sessions

# Sessions side by side, then one verdict. A session that fails leaves no
# summary, so the verdict fails on it. Summaries of an earlier run are removed
# first, since they may come from other constraints.
flat-timing:
	@mkdir -p $(FLAT_WORK)
	rm -f $(FLAT_SESSIONS)
	@for file in $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_PARTITION_NETLIST) $(FLAT_PARTITION_SPEF); do \
	  test -f $$file || echo "flat-timing: $$file is missing"; \
	done
	-$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(FLAT_THREADS) flat-timing-sessions
	$(PYTHON) flow/washita_dbf/flat_timing.py $(FLAT_WORK) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS)

flat-timing-sessions: $(FLAT_SESSIONS)

$(FLAT_WORK)/flat.spef: $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_PARTITION_SPEF) flow/washita_dbf/flat_spef.py
	@mkdir -p $(@D)
	@rm -f $@
	$(PYTHON) flow/washita_dbf/flat_spef.py $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_PARTITION_SPEF) $@.part
	mv $@.part $@

# One sta session for each mode and corner, since with several corners loaded
# the generated clocks' latencies mix corners
$(FLAT_WORK)/%.txt: $(FLAT_WORK)/flat.spef $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST) \
		flow/washita_dbf/flat_timing.tcl $(wildcard $(FLAT_SDC_DIR)/*.sdc)
	@rm -f $@ $@.part
	FLAT_MODE=$(firstword $(subst _, ,$*)) FLAT_CORNER=$(lastword $(subst _, ,$*)) \
	TOP_NETLIST=$(FLAT_TOP_NETLIST) PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_SPEF=$< \
	FLAT_SDC_DIR=$(FLAT_SDC_DIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FLAT_SUMMARY=$@.part \
	  sta -no_splash -exit flow/washita_dbf/flat_timing.tcl > $(FLAT_WORK)/$*.log 2>&1 || { tail -3 $(FLAT_WORK)/$*.log; exit 1; }
	mv $@.part $@
