# core_reset with its handshake reset phase (Handshake reset phase of the bench) on every
# variant's fixed RTL, which must pass, and on its unfixed RTL, which must fail in that phase alone

BUSY_BENCH_DIR = $(BUSY_DIR)/bench
BUSY_BENCH_RUN = core_reset
BUSY_BENCH_SEED ?= 1
BUSY_BENCH_SECONDS ?= 300
BUSY_BENCH_JOBS ?= 4

# Models, bench and plusargs of each variant. bnr_lp runs on revision R's bench, and revision T
# takes the plusargs of its design.json for the run.
busy_models_revb = $(REVB_BENCH_MODELS)
busy_models_retain = $(RETAIN_BENCH_MODELS)
busy_models_lp = $(RETAIN_BENCH_MODELS)
busy_models_mbist = $(MBIST_BENCH_MODELS)
busy_tb_revb = $(BUSY_DIR)/revb/tb/bnr_tb.sv
busy_tb_retain = $(BUSY_DIR)/retain/tb/bnr_tb.sv
busy_tb_lp = $(BUSY_DIR)/retain/tb/bnr_tb.sv
busy_tb_mbist = $(BUSY_DIR)/mbist/tb/bnr_tb.sv
busy_plusargs_revb = +test=$(BUSY_BENCH_RUN)
busy_plusargs_retain = +test=$(BUSY_BENCH_RUN) +cases=$(RETAIN_CASES)
busy_plusargs_lp = +test=$(BUSY_BENCH_RUN) +cases=$(RETAIN_CASES)
busy_plusargs_mbist = $(call mbist_plusargs,$(BUSY_BENCH_RUN))

# RTL of each variant without the fix
busy_unfixed_revb = $(REVB_RTL_FILES)
busy_unfixed_retain = $(RETAIN_RTL_FILES)
busy_unfixed_lp = $(LP_RTL_FILES)
busy_unfixed_mbist = $(MBIST_RTL_FILES)

# Lines of the phase: its failures, its total, its summary, and a summary with at least one
# trial that shows an unwanted rise or a wrong map
BUSY_PHASE_FAIL = , handshake reset trial [0-9]*$$
BUSY_PHASE_TOTAL = : handshake reset: [0-9]* of [0-9]* trials failed$$
BUSY_PHASE_SUMMARY = ^handshake reset: [0-9]* trials, [0-9]* with an unwanted ring_busy rise, [0-9]* with a wrong map,
BUSY_PHASE_CAUGHT = ^handshake reset: [0-9]* trials, ([1-9][0-9]* with an unwanted ring_busy rise|[0-9]* with an unwanted ring_busy rise, [1-9][0-9]* with a wrong map),

BUSY_BENCH_SOURCES = $(foreach variant,$(BUSY_VARIANTS),$(BUSY_DIR)/$(variant)/sources.done) $(RETAIN_DIR)/cases.done

# Four runs side by side take one thread each
busy-bench busy-bench-unfixed: SIMULATION_THREADS = 1

.PHONY: busy-bench busy-bench-unfixed

# The run on every variant with the RTL files of variable $(2)VARIANT, logs in folder $(1), from
# the project's root
define busy_runs
	rm -rf $(1)
	mkdir -p $(1)
	$(foreach variant,$(BUSY_VARIANTS),printf '%s\n' $(busy_models_$(variant)) $($(2)$(variant)) $(busy_tb_$(variant)) \
	  > $(1)/$(variant).f; echo '$(variant) $(strip $(busy_plusargs_$(variant)))' >> $(1)/runs.txt;)
	xargs -P $(BUSY_BENCH_JOBS) -L 1 sh -c 'variant=$$0; start=$$(date +%s); \
	  timeout $(BUSY_BENCH_SECONDS) $(call simulate,$(1)/$$variant.f,bnr_tb,$(BUSY_BENCH_SEED)) "$$@" \
	    > $(1)/$$variant.log 2>&1; \
	  echo $$? > $(1)/$$variant.status; \
	  echo "$$variant: exit $$(cat $(1)/$$variant.status) after $$(( $$(date +%s) - start )) s, $$(tail -1 $(1)/$$variant.log)"' \
	  < $(1)/runs.txt
endef

busy-bench: $(BUSY_BENCH_SOURCES)
	@$(call busy_runs,$(BUSY_BENCH_DIR)/fixed,BUSY_RTL_FILES_)
	@status=0; \
	for variant in $(BUSY_VARIANTS); do \
	  log=$(BUSY_BENCH_DIR)/fixed/$$variant.log; \
	  grep -E -e '$(BUSY_PHASE_SUMMARY)' -e 'BENCH FAIL' $$log | head -20 | sed "s/^/$$variant: /"; \
	  grep -Eq '$(BUSY_PHASE_SUMMARY)' $$log || { echo "$$variant: the handshake reset phase did not finish"; status=1; }; \
	  test "$$(cat $(BUSY_BENCH_DIR)/fixed/$$variant.status)" = 0 && test "$$(tail -1 $$log)" = "BENCH PASS" && \
	    ! grep -q 'BENCH FAIL' $$log || { echo "$$variant: no BENCH PASS, log $$log"; status=1; }; \
	done; \
	test $$status -eq 0 && echo "the fixed RTL of $(BUSY_VARIANTS) passes $(BUSY_BENCH_RUN) with the handshake reset phase"; \
	exit $$status

# Each run must end with its verdict, fail, and fail only in the phase, which must show an
# unwanted rise or a wrong map
busy-bench-unfixed: $(BUSY_BENCH_SOURCES)
	@$(call busy_runs,$(BUSY_BENCH_DIR)/unfixed,busy_unfixed_)
	@status=0; \
	for variant in $(BUSY_VARIANTS); do \
	  log=$(BUSY_BENCH_DIR)/unfixed/$$variant.log; \
	  echo "$$variant on the unfixed RTL:"; \
	  grep '^handshake reset trial [0-9]*: .*, FAIL$$' $$log | \
	    sed -e 's/^handshake reset trial \([0-9]*\): core_rst_n low \(.*\) at \([0-9.]*\) ns, .*ring_busy after U to U + [0-9]* \([01x]*\),.*unwanted rises \([0-9]*\),.*/  trial \1, \2 at \3 ns, ring_busy \4, unwanted rises \5/'; \
	  grep -E '$(BUSY_PHASE_SUMMARY)' $$log | sed 's/^/  /' | grep . || \
	    { echo "$$variant: the handshake reset phase did not finish"; status=1; }; \
	  test "$$(cat $(BUSY_BENCH_DIR)/unfixed/$$variant.status)" != 124 && grep -q '^BENCH FAIL: [0-9]* errors$$' $$log || \
	    { echo "$$variant: the run did not end with a failure, log $$log"; status=1; }; \
	  grep -q '^BENCH PASS$$' $$log && { echo "$$variant: BENCH PASS"; status=1; }; \
	  if grep 'BENCH FAIL at' $$log | grep -v -e '$(BUSY_PHASE_FAIL)' -e '$(BUSY_PHASE_TOTAL)'; then \
	    echo "$$variant: failures outside the handshake reset phase"; status=1; \
	  fi; \
	  grep -Eq '$(BUSY_PHASE_CAUGHT)' $$log || \
	    { echo "$$variant: no trial with an unwanted ring_busy rise or a wrong map"; status=1; }; \
	done; \
	test $$status -eq 0 && echo "the unfixed RTL of $(BUSY_VARIANTS) fails the handshake reset phase alone, as it must"; \
	exit $$status
