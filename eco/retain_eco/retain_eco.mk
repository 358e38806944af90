# Revision R at 137 MHz: timing ECO rounds on revision R's final database at 7.30 ns. The
# rounds and the hand-off read-back time it on the wires that sign-off extracts.

RETAIN_ECO_DIR ?= $(RETAIN_DIR)/eco
RETAIN_ECO_START = $(RETAIN_LAYOUT)
RETAIN_ECO_SPEF = $(RETAIN_ECO_DIR)/parasitics/bnr.spef

# Round 1 found nothing to repair (run 27), so the 137 MHz product is revision R's final
# layout itself, signed off a second time at 7.30 ns
RETAIN_ECO_LAYOUT ?= $(RETAIN_LAYOUT)

# Revision B and revision R's first round touched 1,980 of the 2,005 instances (3% of the
# released base's 66,856) that the line may touch
RETAIN_ECO_BUDGET ?= 2005
RETAIN_ECO_NEW_CELLS = u_retain_eco\..*

$(RETAIN_ECO_SPEF): $(RETAIN_ECO_START)/bnr.def flow/extract_def.tcl
	mkdir -p $(RETAIN_ECO_DIR)/parasitics
	$(call extract_def,$<,$@,$(RETAIN_ECO_DIR)/parasitics/extract.log)

$(RETAIN_ECO_DIR)/round1/summary.txt: $(RETAIN_ECO_START)/bnr.def $(RETAIN_ECO_SPEF) eco/retain_eco/round1.tcl $(GRADE_COMMON)
	mkdir -p $(RETAIN_ECO_DIR)/round1
	RETAIN_ECO_OUT=$(RETAIN_ECO_DIR)/round1 RETAIN_ECO_START=$(RETAIN_ECO_START) RETAIN_ECO_SPEF=$(RETAIN_ECO_SPEF) \
	  $(ROUTER) eco/retain_eco/round1.tcl > $(RETAIN_ECO_DIR)/round1/round1.log 2>&1 || \
	  (tail -30 $(RETAIN_ECO_DIR)/round1/round1.log; rm -f $@; exit 1)
	grep -E '^(eco|round 1): ' $(RETAIN_ECO_DIR)/round1/round1.log

$(RETAIN_ECO_DIR)/round1/bnr.function.v: $(RETAIN_ECO_DIR)/round1/summary.txt

# One worst path with the router's timer and OpenROAD's, each on the router's extraction and
# on sign-off's, and the arcs of the router's reading against sign-off's: folder, layout
# folder, sign-off's extraction, period, pins the path passes, pins it ends at
define correlation
	rm -rf $(1)
	mkdir -p $(1)
	for timer in router:$(2)/bnr.odb openroad:$(2)/bnr.def; do \
	  for wires in router:$(2)/bnr.spef signoff:$(3); do \
	    name=$${timer%%:*}_timer_$${wires%%:*}_wires; \
	    command="$(ROUTER)"; test $${timer%%:*} = router || command="$(OPENROAD)"; \
	    CORRELATE_PERIOD=$(4) CORRELATE_LAYOUT=$${timer#*:} CORRELATE_SPEF=$${wires#*:} \
	      CORRELATE_THROUGH='$(5)' CORRELATE_TO='$(6)' CORRELATE_OUT=$(1)/$$name.txt \
	      $$command eco/retain_eco/correlate.tcl > $(1)/$$name.log 2>&1 & \
	  done; \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; exit $$status
	grep -H 'worst slack' $(1)/*.txt
	$(PYTHON) eco/retain_eco/compare_paths.py $(1)/router_timer_router_wires.txt $(1)/openroad_timer_signoff_wires.txt \
	  | tee $(1)/arcs.txt
endef

CORRELATION_SCRIPTS = eco/retain_eco/correlate.tcl eco/retain_eco/compare_paths.py flow/extract_def.tcl

# Revision R's retain stage at 7.30 ns (run 26)
.PHONY: retain-eco-correlation grade150-correlation
retain-eco-correlation: $(RETAIN_ECO_SPEF) $(RETAIN_LAYOUT)/bnr.def $(CORRELATION_SCRIPTS)
	$(call correlation,$(RETAIN_ECO_DIR)/correlation,$(RETAIN_LAYOUT),$(RETAIN_ECO_SPEF),7.30,u_coring.plane*.late_retain*/Q,)

# The 150 MHz grade's core reset recovery at the level-0 macro 3 address registers, 6.66 ns
$(GRADE_DIR)/correlation/signoff.spef: $(GRADE_FINAL_DIR)/bnr.def flow/extract_def.tcl
	mkdir -p $(GRADE_DIR)/correlation
	$(call extract_def,$<,$@,$(GRADE_DIR)/correlation/extract.log)

grade150-correlation: $(GRADE_DIR)/correlation/signoff.spef $(GRADE_FINAL_DIR)/bnr.def $(CORRELATION_SCRIPTS)
	$(call correlation,$(GRADE_DIR)/correlation/paths,$(GRADE_FINAL_DIR),$(GRADE_DIR)/correlation/signoff.spef,6.66,u_core_reset.second_stage*/Q,u_level0.g_macro?3?.u_macro.address?1?*/RESET_B)

.PHONY: retain-eco retain-eco-check retain-eco-check-broken retain-eco-round-broken retain-eco-own-checks
retain-eco: $(RETAIN_ECO_DIR)/round1/summary.txt retain

# The round must stop and list the ends when a reading misses its aim: at 7.20 ns the retain
# stage has about 30 ps less than the aim
retain-eco-round-broken: $(RETAIN_ECO_START)/bnr.def $(RETAIN_ECO_SPEF) eco/retain_eco/round1.tcl $(GRADE_COMMON)
	rm -rf $(RETAIN_ECO_DIR)/round1_broken
	mkdir -p $(RETAIN_ECO_DIR)/round1_broken
	! RETAIN_ECO_OUT=$(RETAIN_ECO_DIR)/round1_broken RETAIN_ECO_START=$(RETAIN_ECO_START) RETAIN_ECO_SPEF=$(RETAIN_ECO_SPEF) \
	  RETAIN_ECO_PERIOD=7.20 $(ROUTER) eco/retain_eco/round1.tcl > $(RETAIN_ECO_DIR)/round1_broken/round1.log 2>&1
	grep -q 'ends miss the aim' $(RETAIN_ECO_DIR)/round1_broken/round1.log
	grep -m3 '^setup func_slow' $(RETAIN_ECO_DIR)/round1_broken/summary.txt
	@echo "round 1 stopped on the ends under its aim at 7.20 ns, as it must"

# Against revision R's final DEF: every cell added, removed, resized or moved and the largest
# move, on top of what the comparison with the released base counted before
retain_eco_check = spent=$$(sed -n 's/^eco check: base .* touched \([0-9]*\) .*/\1/p' $(RETAIN_LAYOUT)/eco_check.txt); \
  test -n "$$spent" || { echo "no count of instances touched in $(RETAIN_LAYOUT)/eco_check.txt"; exit 1; }; \
  $(PYTHON) eco/check_eco.py --base $(RETAIN_ECO_START)/bnr.def --eco $(1) --spent $$spent --budget $(RETAIN_ECO_BUDGET) \
    --move-um $(ECO_MOVE_UM) --new-cells '$(RETAIN_ECO_NEW_CELLS)'

retain-eco-check: retain-check $(RETAIN_ECO_LAYOUT)/bnr.def
	$(call retain_eco_check,$(RETAIN_ECO_LAYOUT)/bnr.def) --listing | tee $(RETAIN_ECO_DIR)/eco_check.txt; exit $${PIPESTATUS[0]}

# It must fail on a broken copy with one of revision R's cells resized and one moved 25 um
retain-eco-check-broken: retain-check $(RETAIN_ECO_START)/bnr.def eco/retain_eco/break_def.py
	$(PYTHON) eco/retain_eco/break_def.py $(RETAIN_ECO_START)/bnr.def $(RETAIN_ECO_DIR)/broken.def
	! { $(call retain_eco_check,$(RETAIN_ECO_DIR)/broken.def); } > $(RETAIN_ECO_DIR)/eco_check_broken.txt
	grep -q 'resized 1, moved 1; touched 2 ' $(RETAIN_ECO_DIR)/eco_check_broken.txt
	grep -q '^MISS: cell .* moved 25.00 um, over' $(RETAIN_ECO_DIR)/eco_check_broken.txt
	@echo "the comparison with revision R's final DEF failed on the broken copy, as it must"

# Revision R's own checks hold for the same layout; the round adds its equivalence proofs and
# the comparison with revision R's final DEF
retain-eco-own-checks: retain-eco retain-own-checks retain-eco-check retain-eco-check-broken retain-eco-round-broken \
                       equivalence-retain-eco-routed equivalence-retain-eco-golden
