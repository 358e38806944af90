# Revision R's cases, model check and bench runs. The cases are written by the patched generator
# into build/retain/cases and never into tests/cases.

RETAIN_CASES = $(RETAIN_DIR)/cases
RETAIN_BENCH_DIR = $(RETAIN_DIR)/bench
RETAIN_BENCH_SEED ?= 1
RETAIN_BENCH_SECONDS ?= 300
RETAIN_CASES_SECONDS ?= 300
RETAIN_MODEL_SECONDS ?= 300
RETAIN_BENCH_MODELS = -DFUNCTIONAL $(addprefix -v ,$(KIT_CELL_MODELS)) $(KIT_SRAM_MODELS)

# The runs of design.json, random_config:N standing for +test=random_config +seed=N
RETAIN_RUNS ?= workload stripe_ends narrow core_reset ring_reset ring_commit ring_reset_sweep identity \
               random_config:1 random_config:2 stall overlap

# Runs whose settings hold retain, which revision B's RTL must fail, and runs at retain 0, which
# it must pass in the bench's revision B mode
RETAIN_RETENTION_RUNS ?= workload stripe_ends core_reset ring_reset ring_commit ring_reset_sweep identity \
                         random_config:1 random_config:2 stall overlap
RETAIN_ZERO_RUNS ?= narrow

# The retain value that the model check forces to show that it fails
RETAIN_MODEL_BROKEN ?= 1

.PHONY: retain-cases retain-model-check retain-bench retain-bench-revb

$(RETAIN_DIR)/cases.done: $(RETAIN_DIR)/sources.done
	rm -rf $(RETAIN_CASES)
	timeout $(RETAIN_CASES_SECONDS) $(PYTHON) $(RETAIN_DIR)/model/make_cases.py --out $(RETAIN_CASES)
	touch $@

retain-cases: $(RETAIN_DIR)/cases.done

# Revision R's model at retain 0 must give every released case, and must fail them with retain forced
retain-model-check: $(RETAIN_DIR)/sources.done
	timeout $(RETAIN_MODEL_SECONDS) $(PYTHON) eco/retain/model_check.py --cases tests/cases --released-model model \
	  --model $(RETAIN_DIR)/model
	@echo "with retain $(RETAIN_MODEL_BROKEN) forced, the check must fail:"
	@timeout $(RETAIN_MODEL_SECONDS) $(PYTHON) eco/retain/model_check.py --cases tests/cases --released-model model \
	  --model $(RETAIN_DIR)/model --retain $(RETAIN_MODEL_BROKEN) > $(RETAIN_DIR)/model_check_broken.txt; \
	status=$$?; \
	cat $(RETAIN_DIR)/model_check_broken.txt; \
	test $$status -eq 1 || { echo "model check: exit $$status with retain $(RETAIN_MODEL_BROKEN), expected 1"; exit 1; }; \
	grep -q 'revision R gives' $(RETAIN_DIR)/model_check_broken.txt || { echo "model check: no differing quad shown"; exit 1; }; \
	echo "model check: fails with retain $(RETAIN_MODEL_BROKEN), as it must"

# Runs $(3) of the patched bench with RTL files $(2), in folder $(1), with plusargs $(4), from the
# project's root
define retain_runs
	rm -rf $(1)
	mkdir -p $(1)
	printf '%s\n' $(RETAIN_BENCH_MODELS) $(2) $(RETAIN_BENCH) > $(1)/files.f
	for run in $(3); do \
	  test=$${run%%:*}; \
	  plusargs="+test=$$test"; \
	  case $$run in *:*) plusargs="$$plusargs +seed=$${run#*:}";; esac; \
	  start=$$(date +%s); \
	  timeout $(RETAIN_BENCH_SECONDS) $(call simulate,$(1)/files.f,bnr_tb,$(RETAIN_BENCH_SEED)) $$plusargs \
	    +cases=$(RETAIN_CASES) $(4) > $(1)/$$run.log 2>&1; \
	  echo $$? > $(1)/$$run.status; \
	  echo "$$run: exit $$(cat $(1)/$$run.status) after $$(( $$(date +%s) - start )) s, $$(grep -E '^BENCH (PASS|FAIL)' $(1)/$$run.log | tail -1)"; \
	done
endef

retain-bench: $(RETAIN_DIR)/sources.done $(RETAIN_DIR)/cases.done
	@$(call retain_runs,$(RETAIN_BENCH_DIR)/retain,$(RETAIN_RTL_FILES),$(RETAIN_RUNS),)
	@status=0; \
	for run in $(RETAIN_RUNS); do \
	  log=$(RETAIN_BENCH_DIR)/retain/$$run.log; \
	  grep -e 'BENCH FAIL' -e '^retain boundary' -e '^hand samples' -e '^boundary sweep: [a-z ]*, [0-9]* trials' \
	    -e 'FIGURE latency_slack_cycles' $$log | head -20; \
	  test "$$(cat $(RETAIN_BENCH_DIR)/retain/$$run.status)" = 0 && test "$$(tail -1 $$log)" = "BENCH PASS" || \
	    { echo "$$run: no BENCH PASS, log $$log"; status=1; }; \
	done; \
	test $$status -eq 0 && echo "revision R passes every run"; \
	exit $$status

# On revision B's RTL, in the bench's revision B mode (its map and latency), every failure of a
# retention run must be a quad or hand sample that equals its outcome without retain
RETAIN_LOST = without retain

retain-bench-revb: $(RETAIN_DIR)/sources.done $(RETAIN_DIR)/cases.done $(REVB_DIR)/sources.done
	@$(call retain_runs,$(RETAIN_BENCH_DIR)/revb,$(REVB_RTL_FILES),$(RETAIN_RETENTION_RUNS) $(RETAIN_ZERO_RUNS),+revision=b)
	@status=0; \
	for run in $(RETAIN_RETENTION_RUNS); do \
	  log=$(RETAIN_BENCH_DIR)/revb/$$run.log; \
	  echo "$$run on revision B's RTL:"; \
	  grep 'BENCH FAIL at' $$log | head -4; \
	  grep -q 'BENCH FAIL at' $$log || { echo "$$run: no failure"; status=1; }; \
	  grep -q '^BENCH PASS$$' $$log && { echo "$$run: passed"; status=1; }; \
	  test "$$(cat $(RETAIN_BENCH_DIR)/revb/$$run.status)" != 0 || { echo "$$run: exit 0"; status=1; }; \
	  if grep 'BENCH FAIL at' $$log | grep -v '$(RETAIN_LOST)'; then \
	    echo "$$run: failures that are not a lost retention"; status=1; \
	  fi; \
	done; \
	for run in $(RETAIN_ZERO_RUNS); do \
	  log=$(RETAIN_BENCH_DIR)/revb/$$run.log; \
	  test "$$(cat $(RETAIN_BENCH_DIR)/revb/$$run.status)" = 0 && test "$$(tail -1 $$log)" = "BENCH PASS" || \
	    { echo "$$run: retain 0 fails on revision B's RTL, log $$log"; status=1; }; \
	done; \
	test $$status -eq 0 && echo "revision B's RTL fails every retention run by a lost retention alone, and passes at retain 0"; \
	exit $$status
