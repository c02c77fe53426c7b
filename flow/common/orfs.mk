# ORFS as the stage runner, for the project's own make fragments

FLOW_HOME ?= /opt/orfs/flow
ORFS_THREADS ?= 4

# Cells barred from synthesis and repair. Yosys otherwise maps every flop to
# DFFHQx4, which has no scan twin. The platform assigns this list itself, so it
# must reach ORFS on make's command line.
ASAP7_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# $(call orfs,CONFIG,WORK,TARGETS): run ORFS targets for one level
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(abspath $(2)) \
	NUM_CORES=$(ORFS_THREADS) DONT_USE_CELLS="$(ASAP7_DONT_USE)" $(3)
