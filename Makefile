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

# Partition views by absolute path, because ORFS runs in its own folder
PARTITION_VIEWS = $(abspath build/dbf_partition/views)

.PHONY: ci ci-rtl ci-flow model-test fourstate bench-partition bench-top signoff signoff-partition signoff-top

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
FLOW_THREADS ?= 8
# The ECO round closes each level on its routed database and writes the
# final database, report and GDS
PARTITION_STAGES = partition-synth partition-floorplan partition-place partition-place-repair \
	partition-cts partition-grt partition-route partition-eco
TOP_STAGES = top-synth top-floorplan top-place top-place-repair top-cts top-grt top-route top-eco

signoff:
	$(MAKE) -j1 ORFS_THREADS=$(FLOW_THREADS) $(PARTITION_STAGES)
	$(MAKE) -j1 partition-handoff
	$(MAKE) -j1 ORFS_THREADS=$(FLOW_THREADS) $(TOP_STAGES)
	$(MAKE) -j1 top-handoff
	$(MAKE) -j1 signoff-checks

# Sign-off of each level, then the project's own checks. Every step runs, and
# the summary fails if any did.
SIGNOFF_CHECKS = signoff-partition signoff-top flat-timing scan-partition scan-top targets-top \
	top-sources-check partition-targets partition-memory-vias fourstate
signoff-checks: export TOP_SOURCES_DB = $(abspath $(TOP_FINAL)).odb
signoff-checks:
	@mkdir -p build/signoff; rm -f build/signoff/summary.txt
	@status=0; for check in $(SIGNOFF_CHECKS); do \
	  if $(MAKE) -j1 $$check > build/signoff/$$check.log 2>&1; then result=passed; else result=FAILED; status=1; fi; \
	  printf '%-20s %s (build/signoff/%s.log)\n' $$check $$result $$check | tee -a build/signoff/summary.txt; \
	done; exit $$status

signoff-partition:
	signoff run signoff/dbf_partition.toml -j $(SIGNOFF_THREADS)

signoff-top:
	signoff run signoff/washita_dbf.toml -j $(SIGNOFF_THREADS)

# Floorplan and scan targets of the routed partition
partition-targets:
	$(MAKE) -j1 PARTITION_CHECK_DB=$(PARTITION_FINAL).odb PARTITION_CHECK_STAGE=routed partition-floorplan-check
