# 150 MHz grade at 6.66 ns: rounds on the routed base, the grade's final database and
# stream, and the checks that compare it with the base

GRADE_DIR ?= $(BUILD)/grade150
GRADE_FINAL_DIR ?= $(GRADE_DIR)/final
GRADE_LOG_DIR = $(GRADE_DIR)/logs
GRADE_COMMON = eco/grade150/grade_common.tcl $(ECO_COMMON)
GRADE_ROUNDS = round1

.PHONY: grade150 grade150-check grade150-check-broken grade150-own-checks grade150-hold-listing

# One round: its name and the database it starts from
define grade_round
	mkdir -p $(GRADE_LOG_DIR)
	ECO_DIR=$(GRADE_DIR) ECO_START_ODB=$(2) ECO_BASE_DEF=$(FINAL_DIR)/bnr.def HOLD_REPAIR_OPTIONS="$(HOLD_REPAIR_OPTIONS)" \
	  $(ROUTER) eco/grade150/$(1).tcl > $(GRADE_LOG_DIR)/$(1).log 2>&1 || (tail -20 $(GRADE_LOG_DIR)/$(1).log; exit 1)
	grep -E '^eco: ' $(GRADE_LOG_DIR)/$(1).log
	$(call stream_gds,$(GRADE_DIR)/$(1)/bnr.def,$(GRADE_DIR)/$(1)/bnr.gds,$(GRADE_LOG_DIR)/$(1)_stream_gds.log)
endef

# Round 1 reads the routed base, not the 137 MHz revision: every cell that the grade
# touches is then counted against the base, and the 137 MHz round's hold padding, which
# the grade does not need, takes none of its share
$(GRADE_DIR)/round1/bnr.odb: $(FINAL_DIR)/bnr.def eco/grade150/round1.tcl $(GRADE_COMMON) flow/stream_gds.py tools/tools.mk
	$(call grade_round,round1,$(FINAL_DIR)/bnr.odb)

GRADE_LAST_ROUND = $(GRADE_DIR)/$(lastword $(GRADE_ROUNDS))

# The last round is the grade
$(GRADE_FINAL_DIR)/bnr.def: $(GRADE_LAST_ROUND)/bnr.odb
	mkdir -p $(GRADE_FINAL_DIR)
	cp $(GRADE_LAST_ROUND)/bnr.odb $(GRADE_LAST_ROUND)/bnr.v $(GRADE_LAST_ROUND)/bnr.spef $(GRADE_LAST_ROUND)/bnr.gds $(GRADE_FINAL_DIR)/
	cp $(GRADE_LAST_ROUND)/bnr.def $@

$(GRADE_FINAL_DIR)/bnr.gds: $(GRADE_FINAL_DIR)/bnr.def

$(GRADE_FINAL_DIR)/bnr.function.v: $(GRADE_FINAL_DIR)/bnr.def flow/placed_netlist.tcl
	NETLIST_OF_FINAL=1 FINAL_DIR=$(GRADE_FINAL_DIR) $(ROUTER) flow/placed_netlist.tcl > $(GRADE_LOG_DIR)/final_netlist.log 2>&1 || (tail -20 $(GRADE_LOG_DIR)/final_netlist.log; exit 1)

grade150: $(GRADE_FINAL_DIR)/bnr.gds $(GRADE_FINAL_DIR)/bnr.function.v

$(PICTURE_DIR)/grade150_routed.png: $(GRADE_FINAL_DIR)/bnr.def flow/picture_routed.tcl
	$(call routed_picture,$(GRADE_FINAL_DIR)/bnr.def,$@)

picture: $(PICTURE_DIR)/grade150_routed.png

# Each round against the database before it (3% of cells), and the grade against the
# base: no cell of the base over 20 um from its place, no macro, pin, supply wire or
# clock tree cell changed
grade150-check: $(GRADE_FINAL_DIR)/bnr.def
	start=$(FINAL_DIR)/bnr.def; \
	for round in $(GRADE_ROUNDS); do \
	  $(PYTHON) eco/check_eco.py --base $$start --eco $(GRADE_DIR)/$$round/bnr.def \
	    --touch-percent $(ECO_TOUCH_PERCENT) --move-um $(ECO_MOVE_UM) | tee $(GRADE_DIR)/$$round/eco_check.txt; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	  start=$(GRADE_DIR)/$$round/bnr.def; \
	done
	$(PYTHON) eco/check_eco.py --base $(FINAL_DIR)/bnr.def --eco $(GRADE_FINAL_DIR)/bnr.def \
	  --touch-percent 100 --move-um $(ECO_MOVE_UM) | tee $(GRADE_DIR)/grade_check.txt; exit $${PIPESTATUS[0]}

# The same comparison must fail on a broken copy of the grade
grade150-check-broken: $(GRADE_FINAL_DIR)/bnr.def
	$(PYTHON) eco/break_def.py $(GRADE_FINAL_DIR)/bnr.def $(GRADE_DIR)/broken.def
	! $(PYTHON) eco/check_eco.py --base $(FINAL_DIR)/bnr.def --eco $(GRADE_DIR)/broken.def \
	  --touch-percent 0.001 --move-um $(ECO_MOVE_UM) > $(GRADE_DIR)/grade_check_broken.txt
	for miss in 'cells touched' 'moved .* over' 'macro ' 'pin statements' 'supply net' 'clock tree cell'; do \
	  grep -q "^MISS: .*$$miss" $(GRADE_DIR)/grade_check_broken.txt || { echo "no miss for '$$miss'"; exit 1; }; done
	@echo "the grade's check of the broken copy failed on each change, as it must"

# The own checks of the grade: the comparison with the base, equivalence with the base's
# routed netlist and with the RTL, the scan flush and the four-state reset check
grade150-own-checks: grade150 grade150-check equivalence-grade150-base equivalence-grade150-rtl
	$(MAKE) scan-flush SCAN_NETLIST=$(GRADE_FINAL_DIR)/bnr.v CHECKS_DIR=$(GRADE_DIR)/checks
	$(MAKE) reset-check RESET_CHECK_RTL=$(GRADE_FINAL_DIR)/bnr.v CHECKS_DIR=$(GRADE_DIR)/checks

# The base's ends under the 137 MHz round's hold margin, and the ends that its added cells
# delay
grade150-hold-listing: $(FINAL_DIR)/bnr.def $(ECO_FINAL_DIR)/bnr.def eco/grade150/hold_listing.tcl $(GRADE_COMMON)
	mkdir -p $(GRADE_LOG_DIR)
	ECO_DIR=$(GRADE_DIR) LISTING_ODB=$(FINAL_DIR)/bnr.odb \
	  $(ROUTER) eco/grade150/hold_listing.tcl > $(GRADE_LOG_DIR)/hold_listing_base.log 2>&1 || (tail -20 $(GRADE_LOG_DIR)/hold_listing_base.log; exit 1)
	ECO_DIR=$(GRADE_DIR) LISTING_ODB=$(ECO_FINAL_DIR)/bnr.odb LISTING_BASE_ENDS=$(GRADE_DIR)/hold_listing/base_ends.txt \
	  LISTING_BASE_DEF=$(FINAL_DIR)/bnr.def \
	  $(ROUTER) eco/grade150/hold_listing.tcl > $(GRADE_LOG_DIR)/hold_listing_eco.log 2>&1 || (tail -20 $(GRADE_LOG_DIR)/hold_listing_eco.log; exit 1)
	cat $(GRADE_DIR)/hold_listing/base_under_margin.txt $(GRADE_DIR)/hold_listing/padded_ends.txt
