# Revision T's bench runs, on the self-test RTL with the project's SRAM model in place of the kit's

MBIST_BENCH_DIR = $(MBIST_DIR)/bench
MBIST_BENCH_SEED ?= 1
MBIST_BENCH_SECONDS ?= 300
MBIST_BENCH_JOBS ?= 4
MBIST_BENCH_MODELS = $(filter-out $(KIT_SRAM_MODELS),$(RETAIN_BENCH_MODELS)) $(MBIST_SRAM_MODEL)

# The runs of design.json, random_config_N standing for +test=random_config +seed=N, and the
# memory fault of each run that has one
MBIST_RUNS ?= workload stripe_ends narrow core_reset ring_reset ring_commit ring_reset_sweep identity \
              random_config_1 random_config_2 stall overlap
MBIST_FAULT_stripe_ends = +sram_fault=stuck_at +sram_fault_macro=0
MBIST_FAULT_narrow = +sram_fault=stuck_at +sram_fault_macro=2
MBIST_FAULT_core_reset = +sram_fault=transition +sram_fault_macro=7 +sram_fault_bit=0
MBIST_FAULT_random_config_2 = +sram_fault=address +sram_fault_macro=11 +sram_fault_word=3 +sram_fault_alias=250
MBIST_FAULT_overlap = +sram_fault=coupling +sram_fault_macro=14 +sram_fault_word=200 +sram_fault_bit=47

mbist_plusargs = +test=$(patsubst random_config_%,random_config,$(1))$(if $(filter random_config_%,$(1)), \
                 +seed=$(patsubst random_config_%,%,$(1))) +cases=$(RETAIN_CASES) $(MBIST_FAULT_$(1))

# Four runs side by side take one thread each
mbist-bench mbist-bench-broken: SIMULATION_THREADS = 1

.PHONY: mbist-bench mbist-bench-broken

# Runs $(3) of the bench with RTL files $(2), logs in folder $(1), from the project's root
define mbist_runs
	mkdir -p $(1)
	rm -f $(1)/*.log $(1)/*.status $(1)/files.f $(1)/runs.txt
	printf '%s\n' $(MBIST_BENCH_MODELS) $(2) $(MBIST_BENCH) > $(1)/files.f
	$(foreach run,$(3),echo '$(run) $(strip $(call mbist_plusargs,$(run)))' >> $(1)/runs.txt;)
	xargs -P $(MBIST_BENCH_JOBS) -L 1 sh -c 'run=$$0; start=$$(date +%s); \
	  timeout $(MBIST_BENCH_SECONDS) $(call simulate,$(1)/files.f,bnr_tb,$(MBIST_BENCH_SEED)) "$$@" \
	    > $(1)/$$run.log 2>&1; \
	  echo $$? > $(1)/$$run.status; \
	  echo "$$run: exit $$(cat $(1)/$$run.status) after $$(( $$(date +%s) - start )) s, $$(tail -1 $(1)/$$run.log)"' \
	  < $(1)/runs.txt
endef

mbist-bench: $(MBIST_RTL_FILES) $(MBIST_BENCH) $(RETAIN_DIR)/cases.done
	@$(call mbist_runs,$(MBIST_BENCH_DIR),$(MBIST_RTL_FILES),$(MBIST_RUNS))
	@status=0; \
	for run in $(MBIST_RUNS); do \
	  log=$(MBIST_BENCH_DIR)/$$run.log; \
	  grep -e 'BENCH FAIL' -e '^self-test [0-9]*:' -e '^self-test [0-9]*, ' -e '^FIGURE mbist' $$log | head -20; \
	  test "$$(cat $(MBIST_BENCH_DIR)/$$run.status)" = 0 && test "$$(tail -1 $$log)" = "BENCH PASS" && \
	    ! grep -q 'BENCH FAIL' $$log || { echo "$$run: no BENCH PASS, log $$log"; status=1; }; \
	done; \
	test $$status -eq 0 && echo "revision T passes every run"; \
	exit $$status

# Wrong designs that the bench must fail, each an edit of one RTL file and the run that shows it
# (Revision T's testbench, section Wrong designs)
MBIST_BROKEN = capture_gate late_done input_open held_start fail_kept flag_lost_0 flag_lost_13
MBIST_BROKEN_FILE_capture_gate = bnr_level0.sv
MBIST_BROKEN_EDIT_capture_gate = s/ | test_returning_read\[m % 2\])/)/
MBIST_BROKEN_RUN_capture_gate = workload
MBIST_BROKEN_FILE_late_done = bnr_mbist_control.sv
MBIST_BROKEN_EDIT_late_done = s/^  logic finish;/  logic finish;\n  logic finish_late;\n  always_ff @(posedge clk) finish_late <= finish;/; \
                              s/(finish | (mbist_done/(finish_late | (mbist_done/
MBIST_BROKEN_RUN_late_done = ring_reset_sweep
MBIST_BROKEN_FILE_input_open = bnr_mbist_control.sv
MBIST_BROKEN_EDIT_input_open = s/assign input_block = go | running;/assign input_block = go;/
MBIST_BROKEN_RUN_input_open = ring_reset_sweep
MBIST_BROKEN_FILE_held_start = bnr_mbist_control.sv
MBIST_BROKEN_EDIT_held_start = s/start_previous <= 1.b1;/start_previous <= 0;/
MBIST_BROKEN_RUN_held_start = core_reset
MBIST_BROKEN_FILE_fail_kept = bnr_mbist_control.sv
MBIST_BROKEN_EDIT_fail_kept = /if (go) begin/,/end/ s/mbist_fail <= 1.b0;/mbist_fail <= mbist_fail;/
MBIST_BROKEN_RUN_fail_kept = narrow

# One macro's sticky flag never set, the macro found by its path fragment $(1) at run time. No
# other run puts a fault in macro 0 or 13, so only the fault sweep of stripe_ends fails these,
# in its test of that macro.
mbist_flag_lost = s/flag <= 1.b1;/flag <= flag | !flag_lost();/; \
                  s/^endmodule/  function automatic bit flag_lost();\n    string path;\n    string part;\n    path = $$sformatf("%m");\n    part = "$(1)";\n    for (int i = 0; i + part.len() <= path.len(); i++)\n      if (path.substr(i, i + part.len() - 1) == part)\n        return 1;\n    return 0;\n  endfunction\n\nendmodule/
MBIST_BROKEN_FILE_flag_lost_0 = bnr_mbist_compare.sv
MBIST_BROKEN_EDIT_flag_lost_0 = $(call mbist_flag_lost,u_level0.g_macro[0].)
MBIST_BROKEN_RUN_flag_lost_0 = stripe_ends
MBIST_BROKEN_SIGN_flag_lost_0 = mbist_fail 0 in cycle 5129 of self-test 1, expected 1
MBIST_BROKEN_FILE_flag_lost_13 = bnr_mbist_compare.sv
MBIST_BROKEN_EDIT_flag_lost_13 = $(call mbist_flag_lost,u_coarse.u_bank.g_macro[1].)
MBIST_BROKEN_RUN_flag_lost_13 = stripe_ends
MBIST_BROKEN_SIGN_flag_lost_13 = mbist_fail 0 in cycle 5129 of self-test 14, expected 1

# Broken design $(1) in its own folder. It counts as caught only when its run fails on a check of
# the design, not on a fault of the bench's own stimulus, and on the line that the design names.
define mbist_broken
	rm -rf $(MBIST_BENCH_DIR)/broken/$(1)
	mkdir -p $(MBIST_BENCH_DIR)/broken/$(1)/rtl
	cp $(MBIST_RTL_FILES) $(MBIST_BENCH_DIR)/broken/$(1)/rtl/
	sed -i -e '$(MBIST_BROKEN_EDIT_$(1))' $(MBIST_BENCH_DIR)/broken/$(1)/rtl/$(MBIST_BROKEN_FILE_$(1))
	! cmp -s $(MBIST_DIR)/rtl/$(MBIST_BROKEN_FILE_$(1)) $(MBIST_BENCH_DIR)/broken/$(1)/rtl/$(MBIST_BROKEN_FILE_$(1))
	$(call mbist_runs,$(MBIST_BENCH_DIR)/broken/$(1),$(patsubst $(MBIST_DIR)/rtl/%,$(MBIST_BENCH_DIR)/broken/$(1)/rtl/%,$(MBIST_RTL_FILES)),$(MBIST_BROKEN_RUN_$(1)))
	@log=$(MBIST_BENCH_DIR)/broken/$(1)/$(MBIST_BROKEN_RUN_$(1)).log; \
	grep 'BENCH FAIL at' $$log | head -4; \
	if grep -q '^BENCH PASS$$' $$log || ! grep 'BENCH FAIL at' $$log | grep -qv ': bench: '; then \
	  echo "$(1): the bench does not fail"; exit 1; \
	fi; \
	if test -n '$(MBIST_BROKEN_SIGN_$(1))' && ! grep -q 'BENCH FAIL at .*: $(MBIST_BROKEN_SIGN_$(1))' $$log; then \
	  echo "$(1): the bench fails, but not with '$(MBIST_BROKEN_SIGN_$(1))'"; exit 1; \
	fi; \
	echo "$(1): $(MBIST_BROKEN_RUN_$(1)) fails, as it must"

endef

mbist-bench-broken: $(MBIST_RTL_FILES) $(MBIST_BENCH) $(RETAIN_DIR)/cases.done
	$(foreach name,$(MBIST_BROKEN),$(call mbist_broken,$(name)))
	@echo "the bench fails every broken design: $(MBIST_BROKEN)"
