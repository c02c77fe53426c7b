# Washita-DBF: flows of both levels, the project's checks and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := ci

PYTHON ?= /usr/bin/python3
SIGNOFF_THREADS ?= 8

include flow/dbf_partition/dbf_partition.mk
include flow/washita_dbf/washita_dbf.mk
include flow/common/eco.mk
include flow/washita_dbf/flat_timing.mk
include flow/common/scan.mk
include flow/common/handoff.mk

# Partition views by absolute path, because ORFS runs in its own folder
PARTITION_VIEWS = $(abspath build/dbf_partition/views)

.PHONY: ci ci-rtl ci-flow model-test fourstate bist-description bist-sequence bench-partition bench-top signoff \
	signoff-partition signoff-top

# Reference model against floating-point math
model-test:
	$(PYTHON) -m pytest -q tests/model

# Four-state reset check in Icarus: control outputs known after each reset, and
# unknown when trst_n is never asserted
ASAP7_CELL_MODELS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
	asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
fourstate:
	@mkdir -p build/fourstate
	iverilog -g2012 -o build/fourstate/sim -s fourstate_tb \
	  $$($(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
	  tb/models/*.sv tests/fourstate/fourstate_tb.sv $(addprefix -l ,$(ASAP7_CELL_MODELS)) 2> build/fourstate/build.log
	vvp -n build/fourstate/sim | tee build/fourstate/run.log | grep -q "^FOURSTATE PASS"
	! vvp -n build/fourstate/sim +no_tap_reset | tee build/fourstate/bad.log | grep -q "^FOURSTATE PASS"
	grep -q "^FOURSTATE FAIL" build/fourstate/bad.log
	@echo "four-state check passed, and failed without trst_n as it must"

# BIST description for the test program, from the RTL, with every memory's
# name found in the final netlists
BIST_DESCRIPTION = doc/generated/bist_description.txt
BIST_LIBERTY = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/, asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
	asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz)
bist-description:
	$(PYTHON) scripts/bist_description.py $(BIST_DESCRIPTION) --liberty $(BIST_LIBERTY) --source "$(HANDOFF_SOURCE)" \
	  --netlist $(TOP_FINAL).v $(PARTITION_FINAL).v

# The testbench's BIST runs against the committed description, by default
# those on the final netlist from sign-off's gatesim. The description must
# still follow from the RTL, and a copy with macro 5's select code moved onto
# macro 6's must fail.
BIST_LOGS ?= $(wildcard build/signoff/washita_dbf/gatesim/final/run.test=bist.*.log)
BIST_WORK ?= build/bist
bist-sequence:
	@mkdir -p $(BIST_WORK)
	@test -n "$(BIST_LOGS)" || { echo "bist-sequence: no testbench log of test=bist" >&2; exit 1; }
	$(PYTHON) scripts/bist_description.py $(BIST_WORK)/description.txt --liberty $(BIST_LIBERTY)
	@diff <(grep -v '^#' $(BIST_DESCRIPTION)) <(grep -v '^#' $(BIST_WORK)/description.txt) \
	  || { echo "bist-sequence: $(BIST_DESCRIPTION) no longer follows from the RTL; make bist-description" >&2; exit 1; }
	$(PYTHON) scripts/bist_sequence_check.py $(BIST_DESCRIPTION) $(BIST_LOGS)
	@awk 'NR == FNR { if ($$1 == "macro" && $$2 == 6) select = $$4; next } $$1 == "macro" && $$2 == 5 { $$4 = select } 1' \
	  $(BIST_DESCRIPTION) $(BIST_DESCRIPTION) > $(BIST_WORK)/moved_select.txt
	! $(PYTHON) scripts/bist_sequence_check.py $(BIST_WORK)/moved_select.txt $(firstword $(BIST_LOGS)) > $(BIST_WORK)/moved_select.log
	grep -m1 "^FAIL" $(BIST_WORK)/moved_select.log
	@echo "bist-sequence: the runs follow the description, and the moved select code failed as it must"

# Bench, coverage, mutants and the lock at each level, on RTL alone
bench-partition:
	signoff run signoff/dbf_partition.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_dbf_partition -j $(SIGNOFF_THREADS)

bench-top:
	signoff run signoff/washita_dbf.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_washita_dbf -j $(SIGNOFF_THREADS)

# Everything that CI holds each landing to: the RTL checks and the flows side by side
ci:
	$(MAKE) -j 2 ci-rtl ci-flow
	@echo "ci: 8 passed, 0 failed"

ci-rtl:
	$(MAKE) model-test
	$(MAKE) fourstate
	$(MAKE) bench-partition
	$(MAKE) bench-top

# The top is synthesized against views of CI's own placed partition
CI_VIEWS = $(abspath build/dbf_partition/views_ci)
# ORFS's own make breaks under a parallel parent, so the flows run with -j1.
ci-flow:
	$(MAKE) -j1 partition-ci
	$(MAKE) -j1 PARTITION_VARIANT=ci PARTITION_VIEWS=$(CI_VIEWS) partition-lef partition-views
	$(MAKE) -j1 TOP_VARIANT=ci PARTITION_VIEWS=$(CI_VIEWS) PARTITION_LEF=$(CI_VIEWS)/dbf_partition.lef top-synth
	signoff run signoff/washita_dbf.toml --early build/washita_dbf/results/asap7/washita_dbf/ci/1_2_yosys.v \
	  -D partition=build/dbf_partition/views_ci --out build/signoff/ci_washita_dbf_early -j $(ORFS_THREADS)

# Whole sign-off, from a clean checkout to GDS at both levels. The flows run
# at a pinned thread count, since their results repeat only at a fixed one.
FLOW_THREADS ?= 12
# The ECO round closes each level on its routed database and writes the
# final database, report and GDS
PARTITION_STAGES = partition-synth partition-floorplan partition-place partition-place-repair \
	partition-cts partition-grt partition-route partition-eco
TOP_STAGES = top-synth top-floorplan top-place top-place-repair top-cts top-grt top-route top-eco top-eco-swap top-eco-test

# The partition's checks run beside the top's flow, on threads of their own.
PARTITION_CHECK_THREADS ?= 3
signoff:
	$(MAKE) -j1 ORFS_THREADS=$(FLOW_THREADS) $(PARTITION_STAGES)
	$(MAKE) -j1 partition-handoff
	@mkdir -p build/signoff; rm -f build/signoff/summary*.txt
	$(MAKE) -j2 top-flow SIGNOFF_THREADS=$(PARTITION_CHECK_THREADS) partition-checks
	$(MAKE) -j1 top-handoff
	$(MAKE) -j1 top-checks
	@$(MAKE) --no-print-directory -j1 checks-summary

top-flow:
	$(MAKE) -j1 ORFS_THREADS=$(FLOW_THREADS) $(TOP_STAGES)

# Sign-off of each level, then the project's own checks. Every step runs, and
# the summary fails if any did.
PARTITION_CHECKS = signoff-partition scan-partition partition-targets partition-memory-vias fourstate
TOP_CHECKS = signoff-top bist-sequence flat-timing scan-top targets-top top-sources-check
SIGNOFF_CHECKS = $(PARTITION_CHECKS) $(TOP_CHECKS)
run_checks = @mkdir -p build/signoff; rm -f build/signoff/summary_$(1).txt; \
	for check in $(2); do \
	  if $(MAKE) -j1 $$check > build/signoff/$$check.log 2>&1; then result=passed; else result=FAILED; fi; \
	  printf '%-20s %s (build/signoff/%s.log)\n' $$check $$result $$check | tee -a build/signoff/summary_$(1).txt; \
	done

.PHONY: top-flow partition-checks top-checks checks-summary
partition-checks:
	$(call run_checks,partition,$(PARTITION_CHECKS))

top-checks: export TOP_SOURCES_DB = $(abspath $(TOP_FINAL)).odb
top-checks:
	$(call run_checks,top,$(TOP_CHECKS))

checks-summary:
	@cat build/signoff/summary_partition.txt build/signoff/summary_top.txt > build/signoff/summary.txt
	@test $$(grep -c passed build/signoff/summary.txt) -eq $(words $(SIGNOFF_CHECKS))

signoff-checks:
	$(MAKE) -j1 partition-checks
	$(MAKE) -j1 top-checks
	@$(MAKE) --no-print-directory -j1 checks-summary

signoff-partition:
	signoff run signoff/dbf_partition.toml -j $(SIGNOFF_THREADS)

signoff-top:
	signoff run signoff/washita_dbf.toml -j $(SIGNOFF_THREADS)

# Floorplan and scan targets of the routed partition
partition-targets:
	$(MAKE) -j1 PARTITION_CHECK_DB=$(PARTITION_FINAL).odb PARTITION_CHECK_STAGE=routed partition-floorplan-check
