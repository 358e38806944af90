# Own check of the SRAM model against the kit's model, and of its faults under March C-

.PHONY: mbist-model-check mbist-model-check-broken

MODEL_CHECK_DIR ?= $(BUILD)/mbist/model_check
MODEL_CHECK_SECONDS ?= 60
MODEL_CHECK_SEED ?= 1

# One run without a fault, then each class in a macro of the bench (9 set by parameter, 3 and 14
# taken from the instance path)
MODEL_CHECK_RUNS = none stuck_at:9 transition:3 address:14 coupling:9

# Broken copies of the model, each with its edit, the run that must fail and a line of that run's
# log that shows why: one reads nothing on a write-through, the other ignores the fault override
BROKEN_MODELS = write_through override
BROKEN_MODEL_EDIT_write_through = s/read_data <= written | stuck;/;/
BROKEN_MODEL_RUN_write_through = none
BROKEN_MODEL_SIGN_write_through = model reads
BROKEN_MODEL_EDIT_override = s/site = bnr_sram_model_pkg::fault_macro_override;/;/
BROKEN_MODEL_RUN_override = stuck_at
BROKEN_MODEL_SIGN_override = level-0 path model not flagged

# Runs of model $(1) in folder $(2). Each passes only with exit 0 and the PASS line. A run with
# an unknown class must end in the model's error.
define model_check
	mkdir -p $(2); \
	sed 's/^module RM_IHPSG13_1P_256x48_c2_bm_bist /module bnr_sram_model_under_test /' $(1) > $(2)/model_under_test.sv; \
	! cmp -s $(1) $(2)/model_under_test.sv || { echo "sram model check: no module to rename in $(1)"; exit 1; }; \
	printf '%s\n' -DFUNCTIONAL $(KIT_SRAM_MODELS) $(2)/model_under_test.sv \
	  tests/sram_model/sram_model_tb.sv > $(2)/files.f; \
	result=0; \
	for run in $(MODEL_CHECK_RUNS) unknown:9; do \
	  class=$${run%%:*}; \
	  plusargs=$$(test $$class = none || echo "+sram_fault=$$class +sram_fault_macro=$${run##*:}"); \
	  start=$$(date +%s); \
	  timeout $(MODEL_CHECK_SECONDS) $(call simulate,$(2)/files.f,sram_model_tb,$(MODEL_CHECK_SEED)) $$plusargs \
	    > $(2)/$$class.log 2>&1; \
	  status=$$?; \
	  echo "sram model check $${plusargs:-without a fault}: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  if test $$class = unknown; then \
	    grep -m 1 -o "sram model .*unknown fault class.*" $(2)/$$class.log; \
	    test $$status -ne 0 && test $$status -ne 124 && grep -q "unknown fault class 'unknown'" $(2)/$$class.log \
	      || { result=1; break; }; \
	  else \
	    grep -E '^(sram model|random traffic|march|counters|SRAM MODEL|[0-9]+ ns:)' $(2)/$$class.log \
	      | grep -v ' 0 failed reads$$' | head -30; \
	    test $$status -eq 0 && grep -q '^SRAM MODEL PASS$$' $(2)/$$class.log || { result=1; break; }; \
	  fi; \
	done; \
	test $$result -eq 0
endef

mbist-model-check:
	$(call model_check,tb/bnr_sram_model.sv,$(MODEL_CHECK_DIR))
	@echo "sram model check passed"

# Broken model $(1) in its own folder
define model_check_broken
	rm -rf $(MODEL_CHECK_DIR)/broken/$(1)
	mkdir -p $(MODEL_CHECK_DIR)/broken/$(1)
	sed '$(BROKEN_MODEL_EDIT_$(1))' tb/bnr_sram_model.sv > $(MODEL_CHECK_DIR)/broken/$(1)/bnr_sram_model.sv
	! cmp -s tb/bnr_sram_model.sv $(MODEL_CHECK_DIR)/broken/$(1)/bnr_sram_model.sv
	! { $(call model_check,$(MODEL_CHECK_DIR)/broken/$(1)/bnr_sram_model.sv,$(MODEL_CHECK_DIR)/broken/$(1)); }
	grep -q '$(BROKEN_MODEL_SIGN_$(1))' $(MODEL_CHECK_DIR)/broken/$(1)/$(BROKEN_MODEL_RUN_$(1)).log
	@echo "sram model check of broken model $(1) failed, as it must"

endef

mbist-model-check-broken:
	$(foreach name,$(BROKEN_MODELS),$(call model_check_broken,$(name)))
