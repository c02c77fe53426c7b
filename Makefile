# Washita-DBF: flows of both levels, the project's checks and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := ci

PYTHON ?= /usr/bin/python3
SIGNOFF_THREADS ?= 8

include flow/dbf_partition/dbf_partition.mk
include flow/washita_dbf/washita_dbf.mk

.PHONY: ci model-test bench-partition bench-top signoff signoff-partition signoff-top

# Reference model against floating-point math
model-test:
	$(PYTHON) -m pytest -q tests/model

# Bench, mutants and the lock at each level, on RTL alone
bench-partition:
	signoff run signoff/dbf_partition.toml --only lock,design,bench,mutants --out build/signoff/ci_dbf_partition -j $(SIGNOFF_THREADS)

bench-top:
	signoff run signoff/washita_dbf.toml --only lock,design,bench,mutants --out build/signoff/ci_washita_dbf -j $(SIGNOFF_THREADS)

# Everything that CI holds each landing to
ci: model-test bench-partition bench-top partition-ci top-early

# Whole sign-off, from a clean checkout to GDS at both levels
signoff: signoff-partition signoff-top

signoff-partition:
	signoff run signoff/dbf_partition.toml -j $(SIGNOFF_THREADS)

signoff-top:
	signoff run signoff/washita_dbf.toml -j $(SIGNOFF_THREADS)
