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
include eco/eco.mk
include eco/grade150/grade150.mk
include tools/equivalence.mk
include flow/pin_order.mk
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

# Whole sign-off from a clean checkout: the base to its GDS, then the 137 MHz revision and
# the 150 MHz grade on its routed database, the project's own checks on all three, and the
# sign-off command on each. SIGNOFF_FLAGS takes --record or --release.
SIGNOFF_CORES ?= 12
SIGNOFF_FLAGS ?=

own-checks: gds clock-report check-floorplan equivalence-final
	$(MAKE) scan-flush SCAN_NETLIST=$(FINAL_DIR)/bnr.v
	$(MAKE) reset-check
	$(MAKE) reset-check RESET_CHECK_RTL=$(FINAL_DIR)/bnr.v CHECKS_DIR=$(BUILD)/checks/final

signoff: gds own-checks eco eco-own-checks grade150 grade150-own-checks
	status=0; \
	signoff run signoff/bnr.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/bnr_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/bnr_150.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
