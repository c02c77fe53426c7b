# Parasitics and constraints of the hand-off views, shared by partition-handoff
# and top-handoff. Included by the project's Makefile.

HANDOFF_SOURCE ?= $(shell git describe --always --dirty)
HANDOFF_RC_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_OPENROAD = openroad -no_init -no_splash -exit -threads $(ORFS_THREADS)
HANDOFF_MODES = func shift capture bist
# Each view's corner and the flow's Liberty set for it
HANDOFF_CORNERS = slow:WC typ:TC fast:BC

# $(call handoff_spef,DATABASE,VIEWS/NAME,LOGS): NAME_CORNER.spef, each
# corner from an extraction of its own
define handoff_spef
	@mkdir -p $(dir $(2)) $(3)
	@test -n "$(HANDOFF_SOURCE)" || { echo "handoff: no commit from git describe" >&2; exit 1; }
	@for view in $(HANDOFF_CORNERS); do \
	  corner=$${view%%:*}; \
	  DATABASE=$(1) CORNER=$$corner RCX_RULES=$(HANDOFF_RC_RULES) OUTPUT=$(2)_$$corner.spef SOURCE="$(HANDOFF_SOURCE)" \
	    $(HANDOFF_OPENROAD) flow/common/handoff_spef.tcl > $(3)/handoff_spef_$$corner.log 2>&1 \
	    || { tail -3 $(3)/handoff_spef_$$corner.log; exit 1; }; \
	  echo "$(2)_$$corner.spef"; \
	done
endef

# $(call handoff_sdc,DATABASE,VIEWS/NAME,LOGS,CONSTRAINTS,MORE_LIBS): NAME_MODE.sdc
# from CONSTRAINTS/MODE.sdc, read on every corner and written by the timer.
# MORE_LIBS are Liberty files of each corner beside the flow's, with CORNER
# for the corner's name. Each file is then read back in sta against the
# hand-off netlist (NAME.v) at the slow corner, each SPEF with the func SDC
# at its own corner, and a copy of the func SDC with one port renamed must
# fail that reading.
define handoff_sdc
	@set -e; \
	declare -A libs; corner_libs=; corner_spefs=; \
	for view in $(HANDOFF_CORNERS); do \
	  corner=$${view%%:*}; \
	  more="$(5)"; \
	  libs[$$corner]="$$(cat $(PARTITION_WORK)/libs_$${view#*:}.txt) $${more//CORNER/$$corner}"; \
	  corner_libs="$$corner_libs $$corner $${libs[$$corner]}"; \
	  corner_spefs="$$corner_spefs $$corner $(2)_$$corner.spef"; \
	done; \
	for mode in $(HANDOFF_MODES); do \
	  CORNER_LIBS="$$corner_libs" CORNER_SPEFS="$$corner_spefs" DATABASE=$(1) SDC=$(4)/$$mode.sdc \
	  OUTPUT=$(2)_$$mode.sdc SOURCE="$(HANDOFF_SOURCE)" \
	    $(HANDOFF_OPENROAD) flow/common/handoff_sdc.tcl > $(3)/handoff_sdc_$$mode.log 2>&1 \
	    || { tail -3 $(3)/handoff_sdc_$$mode.log; exit 1; }; \
	done; \
	check() { \
	  LIBS="$${libs[$$1]}" NETLIST=$(2).v TOP=$(notdir $(2)) SDC=$$2 SPEF=$$3 \
	    sta -no_init -no_splash -exit flow/common/handoff_sdc_check.tcl > $$4 2>&1; \
	}; \
	for mode in $(HANDOFF_MODES); do \
	  check slow $(2)_$$mode.sdc "" $(3)/handoff_check_$$mode.log || { tail -3 $(3)/handoff_check_$$mode.log; exit 1; }; \
	  grep "^PASS" $(3)/handoff_check_$$mode.log; \
	done; \
	for view in $(HANDOFF_CORNERS); do \
	  corner=$${view%%:*}; \
	  check $$corner $(2)_func.sdc $(2)_$$corner.spef $(3)/handoff_check_$$corner.log \
	    || { tail -3 $(3)/handoff_check_$$corner.log; exit 1; }; \
	  grep "^PASS.*spef" $(3)/handoff_check_$$corner.log; \
	done; \
	sed '0,/\[get_ports {/s//[get_ports {no_such_/' $(2)_func.sdc > $(3)/handoff_bad_func.sdc; \
	if check slow $(3)/handoff_bad_func.sdc "" $(3)/handoff_check_bad.log; then \
	  echo "handoff: the readback passed an SDC with an unknown port" >&2; exit 1; \
	fi; \
	grep "^FAIL" $(3)/handoff_check_bad.log; \
	echo "handoff: every SDC and SPEF read back, and the renamed port failed as it must"
endef
