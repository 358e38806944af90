# Serrana-BNR build: model checks, bench, synthesis, layout and sign-off.
# Results go to build/, which may be a link into a cache folder.

SHELL := /bin/bash
PYTHON ?= python3
BUILD ?= build
NOISE_SEGMENTS ?= 8
NUM_THREADS ?= 4

.PHONY: all model-check cases lint bench signoff-rtl ci signoff clean

all: signoff

include tools/tools.mk
include flow/flow.mk
include tests/checks.mk

# Reference model and memory schedule
model-check:
	$(PYTHON) -m pytest -q tests

cases:
	$(PYTHON) model/make_cases.py

# Bench and early sign-off groups
signoff-rtl:
	signoff run signoff/bnr.toml --only lock,design,bench,mutants

ci: model-check signoff-rtl place check-floorplan equivalence scan-flush reset-check early

clean:
	rm -rf $(BUILD)/*
