# Serrana-BNR build: model checks, bench, synthesis, layout and sign-off.
# Results go to build/, which may be a link into a cache folder.

SHELL := /bin/bash
PYTHON ?= python3
BUILD ?= build
NOISE_SEGMENTS ?= 8
NUM_THREADS ?= 4

.PHONY: all model-check cases signoff-rtl signoff-rtl-revb ci signoff signoff-released own-checks clean

all: signoff

include tools/tools.mk
include flow/flow.mk
include eco/eco.mk
include eco/grade150/grade150.mk
include eco/revb/revb.mk
include eco/revb/bench.mk
include eco/retain/retain.mk
include eco/retain/bench.mk
include eco/retain_eco/retain_eco.mk
include flow/lp/lp.mk
include flow/mbist/mbist.mk
include flow/mbist/bench.mk
include flow/square/square.mk
include eco/busy/busy.mk
include tools/equivalence.mk
include flow/pin_order.mk
include flow/handoff.mk
include tests/checks.mk
include tests/sram_model/sram_model.mk

# Reference model and memory schedule
model-check:
	$(PYTHON) -m pytest -q tests

cases:
	$(PYTHON) model/make_cases.py

# Bench and early sign-off groups
signoff-rtl:
	signoff run signoff/bnr.toml --only lock,design,bench,mutants,coverage

# bnr_b's sources and bench, revision B's with the busy hold: the patched RTL must pass every
# run, the released RTL must fail the boundary sweep, and each product's RTL without the hold
# must fail the handshake reset phase
signoff-rtl-revb: busy-sources
	signoff run signoff/bnr_b.toml --only lock,design,bench

ci: model-check signoff-rtl busy-sources signoff-rtl-revb revb-bench-released busy-bench busy-bench-unfixed \
    place check-floorplan equivalence scan-flush reset-check early \
    square-place square-check-floorplan square-check-floorplan-broken equivalence-square-placed square-early \
    retain-model-check retain-bench equivalence-retain-golden \
    lp-place lp-check-floorplan equivalence-lp-placed lp-early \
    mbist-model-check mbist-bench mbist-place mbist-check-floorplan equivalence-mbist-placed mbist-early

# Whole sign-off from a clean checkout: the released databases (the base to its GDS, the
# 137 MHz revision and the 150 MHz grade on its routed database), then revision B of each,
# the square derivative from revision B's RTL, revision R on revision B's base database,
# the low-power derivative from revision R's RTL and revision T from the low-power RTL,
# each start held to release 1.7's final DEF, the busy hold on the seven layouts, the
# project's own checks on them and the sign-off command on the eight products. SIGNOFF_FLAGS
# takes --record or --release. signoff-released signs off the released revisions as
# releases 1.0 and 1.1 shipped them.
SIGNOFF_CORES ?= 12
SIGNOFF_FLAGS ?=

own-checks: gds clock-report check-floorplan equivalence-final
	$(MAKE) scan-flush SCAN_NETLIST=$(FINAL_DIR)/bnr.v
	$(MAKE) reset-check
	$(MAKE) reset-check RESET_CHECK_RTL=$(FINAL_DIR)/bnr.v CHECKS_DIR=$(BUILD)/checks/final

signoff: released-hashes busy-start-hashes busy busy-own-checks busy-bnr_mbist-unload busy-power-windows retain-cases
	status=0; \
	signoff run signoff/bnr_b.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/bnr_eco_b.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/bnr_150_b.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/bnr_square.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/bnr_retain.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/bnr_retain_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/bnr_lp.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/bnr_mbist.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

signoff-released: gds own-checks eco eco-own-checks grade150 grade150-own-checks
	status=0; \
	signoff run signoff/bnr.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/bnr_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/bnr_150.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
