# Boundary sweep of revision B in the patched bench: the released RTL must fail it, and only
# there, while revision B's RTL must pass every check of the runs that carry it.

REVB_BENCH_DIR = $(REVB_DIR)/bench
REVB_SWEEP_RUNS ?= core_reset ring_reset
REVB_BENCH_SEED ?= 1
REVB_BENCH_SECONDS ?= 600
REVB_BENCH_MODELS = -DFUNCTIONAL $(addprefix -v ,$(KIT_CELL_MODELS)) $(KIT_SRAM_MODELS)

# Lines of the bench that belong to the sweep
REVB_SWEEP_QUAD = boundary sweep trial [0-9]*$$
REVB_SWEEP_TOTAL = boundary sweep: wrong quads [0-9]*$$
REVB_SWEEP_SUMMARY = ^boundary sweep: [a-z ]*, [0-9]* trials

.PHONY: revb-bench revb-bench-released

# The sweep runs of the patched bench with RTL files $(2), in folder $(1), from the project's
# root, where the bench finds its cases
define revb_sweep_runs
	rm -rf $(1)
	mkdir -p $(1)
	printf '%s\n' $(REVB_BENCH_MODELS) $(2) $(REVB_BENCH) > $(1)/files.f
	for run in $(REVB_SWEEP_RUNS); do \
	  start=$$(date +%s); \
	  timeout $(REVB_BENCH_SECONDS) $(call simulate,$(1)/files.f,bnr_tb,$(REVB_BENCH_SEED)) +test=$$run \
	    > $(1)/$$run.log 2>&1; \
	  echo $$? > $(1)/$$run.status; \
	  echo "$$run: exit $$(cat $(1)/$$run.status) after $$(( $$(date +%s) - start )) s, log $(1)/$$run.log"; \
	done
endef

# Every failure must be a wrong quad of the sweep or its total, and each run must show one
revb-bench-released: $(REVB_DIR)/sources.done
	$(call revb_sweep_runs,$(REVB_BENCH_DIR)/released,$(RTL_FILES))
	@status=0; \
	for run in $(REVB_SWEEP_RUNS); do \
	  log=$(REVB_BENCH_DIR)/released/$$run.log; \
	  echo "$$run on the released RTL:"; \
	  grep -e '$(REVB_SWEEP_QUAD)' -e '$(REVB_SWEEP_SUMMARY)' $$log; \
	  grep -q '$(REVB_SWEEP_SUMMARY)' $$log || { echo "$$run: the sweep did not finish"; status=1; }; \
	  grep -q '^BENCH FAIL: [0-9]* errors$$' $$log || { echo "$$run: the run did not fail"; status=1; }; \
	  grep -q '$(REVB_SWEEP_QUAD)' $$log || { echo "$$run: no wrong quad in the sweep"; status=1; }; \
	  if grep 'BENCH FAIL at' $$log | grep -v -e '$(REVB_SWEEP_QUAD)' -e '$(REVB_SWEEP_TOTAL)'; then \
	    echo "$$run: failures outside the sweep"; status=1; \
	  fi; \
	done; \
	test $$status -eq 0 && echo "the released RTL fails the boundary sweep, as it must"; \
	exit $$status

revb-bench: $(REVB_DIR)/sources.done
	$(call revb_sweep_runs,$(REVB_BENCH_DIR)/revb,$(REVB_RTL_FILES))
	@status=0; \
	for run in $(REVB_SWEEP_RUNS); do \
	  log=$(REVB_BENCH_DIR)/revb/$$run.log; \
	  grep -e '$(REVB_SWEEP_SUMMARY)' -e 'BENCH FAIL' $$log | head -40; \
	  grep -q '$(REVB_SWEEP_SUMMARY)' $$log || { echo "$$run: the sweep did not finish"; status=1; }; \
	  test "$$(cat $(REVB_BENCH_DIR)/revb/$$run.status)" = 0 && grep -q '^BENCH PASS$$' $$log || \
	    { echo "$$run: no BENCH PASS"; status=1; }; \
	done; \
	test $$status -eq 0 && echo "revision B passes the boundary sweep"; \
	exit $$status
