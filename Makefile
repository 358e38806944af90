# Serrana-BNR build: model checks, bench, synthesis, layout and sign-off.
# Results go to build/, which may be a link into a cache folder.

SHELL := /bin/bash
PYTHON ?= python3
BUILD ?= build
NOISE_SEGMENTS ?= 8
NUM_THREADS ?= 4

.PHONY: all model-check cases signoff-rtl ci signoff own-checks clean

all: signoff

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include tests/checks.mk

# Reference model and memory schedule
model-check:
	$(PYTHON) -m pytest -q tests

cases:
	$(PYTHON) model/make_cases.py

# Bench and early sign-off groups
signoff-rtl:
	signoff run signoff/bnr.toml --only lock,design,bench,mutants,coverage

ci: model-check signoff-rtl place check-floorplan equivalence scan-flush reset-check early

# Whole sign-off from a clean checkout: the flow to the GDS, the sign-off command, and the
# project's own checks on the final netlist
SIGNOFF_CORES ?= 12

own-checks: gds clock-report check-floorplan equivalence-final
	$(MAKE) scan-flush SCAN_NETLIST=$(FINAL_DIR)/bnr.v
	$(MAKE) reset-check

signoff: gds own-checks
	signoff run signoff/bnr.toml -j $(SIGNOFF_CORES)

clean:
	rm -rf $(BUILD)/*
