# wfq build

SHELL      := /bin/bash
PYTHON     ?= python3
CONFIG     := signoff/wfq.toml
JOBS       ?= 8

.PHONY: all model bench mutants coverage early floorplan-check test signoff lock help

all: model bench

include flow/flow.mk

# Reference models
model:
	$(PYTHON) model/tag_check.py
	$(PYTHON) model/heap_check.py

# Top-level bench on the RTL
bench:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/bench

# Bench, mutants and coverage
mutants:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/mutants

# Constraints and taps on the globally placed database
early: $(FLOW_CI_DB)
	signoff run $(CONFIG) -j $(JOBS) --early $(FLOW_CI_DB) --out build/signoff/early

# Test command of CI
test:
	scripts/test.sh

# Whole sign-off from a clean build
signoff: $(FLOW_FINAL)
	signoff run $(CONFIG) -j $(JOBS)

lock:
	signoff lock
