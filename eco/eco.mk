# ECO revision at 7.30 ns: rounds on the routed base, its final database and stream, and
# the checks that compare it with the base

ECO_DIR ?= $(BUILD)/eco
ECO_FINAL_DIR ?= $(ECO_DIR)/final
ECO_LOG_DIR = $(ECO_DIR)/logs
ECO_COMMON = eco/eco_common.tcl flow/signoff_parasitics.tcl $(FLOW_SETTINGS) $(TIMING_SCENES) $(SDC_FILE)
export ECO_DIR

.PHONY: eco eco-check eco-check-broken eco-own-checks

# Round 1 reads the routed base
$(ECO_DIR)/round1/bnr.odb: $(FINAL_DIR)/bnr.def eco/round1.tcl $(ECO_COMMON)
	mkdir -p $(ECO_LOG_DIR)
	ECO_START_ODB=$(FINAL_DIR)/bnr.odb $(ROUTER) eco/round1.tcl > $(ECO_LOG_DIR)/round1.log 2>&1 || (tail -20 $(ECO_LOG_DIR)/round1.log; exit 1)
	grep -E '^eco: ' $(ECO_LOG_DIR)/round1.log

ECO_LAST_ROUND = $(ECO_DIR)/round1

# The last round is the ECO revision
$(ECO_FINAL_DIR)/bnr.def: $(ECO_LAST_ROUND)/bnr.odb
	mkdir -p $(ECO_FINAL_DIR)
	cp $(ECO_LAST_ROUND)/bnr.odb $(ECO_LAST_ROUND)/bnr.v $(ECO_LAST_ROUND)/bnr.spef $(ECO_FINAL_DIR)/
	cp $(ECO_LAST_ROUND)/bnr.def $@

$(ECO_FINAL_DIR)/bnr.gds: $(ECO_FINAL_DIR)/bnr.def flow/stream_gds.py
	$(call stream_gds,$(ECO_FINAL_DIR)/bnr.def,$@,$(ECO_LOG_DIR)/stream_gds.log)

$(ECO_FINAL_DIR)/bnr.function.v: $(ECO_FINAL_DIR)/bnr.def flow/placed_netlist.tcl
	NETLIST_OF_FINAL=1 FINAL_DIR=$(ECO_FINAL_DIR) $(ROUTER) flow/placed_netlist.tcl > $(ECO_LOG_DIR)/final_netlist.log 2>&1 || (tail -20 $(ECO_LOG_DIR)/final_netlist.log; exit 1)

eco: $(ECO_FINAL_DIR)/bnr.gds $(ECO_FINAL_DIR)/bnr.function.v

$(PICTURE_DIR)/eco_routed.png: $(ECO_FINAL_DIR)/bnr.def flow/picture_routed.tcl
	$(call routed_picture,$(ECO_FINAL_DIR)/bnr.def,$@)

picture: $(PICTURE_DIR)/eco_routed.png

# The ECO's limits against the base: cells touched, moves, macros, pins, supply wires and
# the clock tree
ECO_TOUCH_PERCENT ?= 3.0
ECO_MOVE_UM ?= 20.0
eco-check: $(ECO_FINAL_DIR)/bnr.def
	$(PYTHON) eco/check_eco.py --base $(FINAL_DIR)/bnr.def --eco $(ECO_FINAL_DIR)/bnr.def \
	  --touch-percent $(ECO_TOUCH_PERCENT) --move-um $(ECO_MOVE_UM) | tee $(ECO_DIR)/eco_check.txt; exit $${PIPESTATUS[0]}

# A copy of the ECO with a macro, a pin and a cell moved, a clock buffer resized and a
# supply wire changed must fail on each, and on any share of cells touched
eco-check-broken: $(ECO_FINAL_DIR)/bnr.def
	$(PYTHON) eco/break_def.py $(ECO_FINAL_DIR)/bnr.def $(ECO_DIR)/broken.def
	! $(PYTHON) eco/check_eco.py --base $(FINAL_DIR)/bnr.def --eco $(ECO_DIR)/broken.def \
	  --touch-percent 0.001 --move-um $(ECO_MOVE_UM) > $(ECO_DIR)/eco_check_broken.txt
	cat $(ECO_DIR)/eco_check_broken.txt
	for miss in 'cells touched' 'moved .* over' 'macro ' 'pin statements' 'supply net' 'clock tree cell'; do \
	  grep -q "^MISS: .*$$miss" $(ECO_DIR)/eco_check_broken.txt || { echo "no miss for '$$miss'"; exit 1; }; done
	@echo "the ECO check of the broken copy failed on each change, as it must"

# The own checks of the ECO revision: the comparison with the base, equivalence with the
# base's routed netlist and with the RTL, the scan flush and the four-state reset check
eco-own-checks: eco eco-check equivalence-eco-base equivalence-eco-rtl
	$(MAKE) scan-flush SCAN_NETLIST=$(ECO_FINAL_DIR)/bnr.v CHECKS_DIR=$(ECO_DIR)/checks
	$(MAKE) reset-check RESET_CHECK_RTL=$(ECO_FINAL_DIR)/bnr.v CHECKS_DIR=$(ECO_DIR)/checks
