# Revision B: the settings copies only at edges that advance. The frozen RTL and bench
# stay as they are; make copies them under build/revb and applies the patches there.

REVB_DIR ?= $(BUILD)/revb
REVB_PATCHES = $(sort $(wildcard eco/revb/*.patch))
REVB_RTL_FILES = $(patsubst rtl/%,$(REVB_DIR)/rtl/%,$(RTL_FILES))
REVB_BENCH = $(REVB_DIR)/tb/bnr_tb.sv
export REVB_DIR

.PHONY: revb-sources revb-golden

# Patched copies of the RTL and the bench
$(REVB_DIR)/sources.done: $(RTL_FILES) tb/bnr_tb.sv $(REVB_PATCHES)
	rm -rf $(REVB_DIR)/rtl $(REVB_DIR)/tb
	mkdir -p $(REVB_DIR)/rtl $(REVB_DIR)/tb
	cp $(RTL_FILES) $(REVB_DIR)/rtl/
	cp tb/bnr_tb.sv $(REVB_DIR)/tb/
	for patch in $(REVB_PATCHES); do \
	  patch -p1 -d $(REVB_DIR) --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	touch $@

$(REVB_RTL_FILES) $(REVB_BENCH): $(REVB_DIR)/sources.done

revb-sources: $(REVB_DIR)/sources.done

# Golden netlist: the base's synthesized netlist with the fix made by script, files.synth of
# all three revision B configurations
REVB_GOLDEN = $(REVB_DIR)/golden/bnr.v

$(REVB_GOLDEN): $(SYNTH_DIR)/bnr.v eco/revb/golden_netlist.py
	mkdir -p $(REVB_DIR)/golden
	$(PYTHON) eco/revb/golden_netlist.py $(SYNTH_DIR)/bnr.v $@

revb-golden: $(REVB_GOLDEN)

# The golden netlist without its scan outputs, as the routed netlists are compared
REVB_GOLDEN_FUNCTION = $(REVB_DIR)/golden/bnr.function.v

$(REVB_GOLDEN_FUNCTION): $(REVB_GOLDEN) eco/revb/function_netlist.tcl
	NETLIST_IN=$(REVB_GOLDEN) NETLIST_OUT=$@ $(ROUTER) eco/revb/function_netlist.tcl > $(REVB_DIR)/golden/function_netlist.log 2>&1 || \
	  (tail -20 $(REVB_DIR)/golden/function_netlist.log; exit 1)

# The same change on each released final database: the base at 7.575 ns, the 137 MHz
# revision at 7.30 ns and the 150 MHz grade at 6.66 ns
REVB_REVISIONS = base eco grade150
revb_start_base = $(FINAL_DIR)
revb_start_eco = $(ECO_FINAL_DIR)
revb_start_grade150 = $(GRADE_FINAL_DIR)
revb_period_base = 7.575
revb_period_eco = 7.30
revb_period_grade150 = 6.66
REVB_NEW_CELLS = u_settings\.(advance_buffer|coring_advance_and|bilateral_advance_and)

define revb_revision
$(REVB_DIR)/$(1)/bnr.def: $(revb_start_$(1))/bnr.def eco/revb/layout.tcl $(GRADE_COMMON) flow/stream_gds.py
	mkdir -p $(REVB_DIR)/$(1)/logs
	REVB_OUT=$(REVB_DIR)/$(1) REVB_START_ODB=$(revb_start_$(1))/bnr.odb REVB_BASE_DEF=$(FINAL_DIR)/bnr.def \
	  REVB_PERIOD=$(revb_period_$(1)) $(ROUTER) eco/revb/layout.tcl > $(REVB_DIR)/$(1)/logs/layout.log 2>&1 || \
	  (tail -20 $(REVB_DIR)/$(1)/logs/layout.log; exit 1)
	grep -E '^eco: ' $(REVB_DIR)/$(1)/logs/layout.log
	$$(call stream_gds,$(REVB_DIR)/$(1)/bnr.def,$(REVB_DIR)/$(1)/bnr.gds,$(REVB_DIR)/$(1)/logs/stream_gds.log)

$(REVB_DIR)/$(1)/bnr.gds: $(REVB_DIR)/$(1)/bnr.def

$(REVB_DIR)/$(1)/bnr.function.v: $(REVB_DIR)/$(1)/bnr.def flow/placed_netlist.tcl
	NETLIST_OF_FINAL=1 FINAL_DIR=$(REVB_DIR)/$(1) $(ROUTER) flow/placed_netlist.tcl > $(REVB_DIR)/$(1)/logs/function_netlist.log 2>&1 || \
	  (tail -20 $(REVB_DIR)/$(1)/logs/function_netlist.log; exit 1)

.PHONY: revb-$(1) revb-$(1)-check revb-$(1)-own-checks
revb-$(1): $(REVB_DIR)/$(1)/bnr.gds $(REVB_DIR)/$(1)/bnr.function.v

# Against the released database: the cells added, resized, moved or removed, the nets whose
# connections changed, which must all reach the change's cells, and the ECO limits
revb-$(1)-check: $(REVB_DIR)/$(1)/bnr.def
	$(PYTHON) eco/check_eco.py --base $(revb_start_$(1))/bnr.def --eco $(REVB_DIR)/$(1)/bnr.def \
	  --touch-percent $(ECO_TOUCH_PERCENT) --move-um $(ECO_MOVE_UM) --new-cells '$(REVB_NEW_CELLS)' --listing \
	  | tee $(REVB_DIR)/$(1)/eco_check.txt; exit $$$${PIPESTATUS[0]}

# Equivalence with the golden netlist and the patched RTL, the scan flush, the four-state
# reset check and the floorplan check
revb-$(1)-own-checks: revb-$(1) revb-$(1)-check equivalence-revb-$(1)-golden equivalence-revb-$(1)-rtl
	$(MAKE) scan-flush SCAN_NETLIST=$(REVB_DIR)/$(1)/bnr.v CHECKS_DIR=$(REVB_DIR)/$(1)/checks
	$(MAKE) reset-check RESET_CHECK_RTL=$(REVB_DIR)/$(1)/bnr.v CHECKS_DIR=$(REVB_DIR)/$(1)/checks
	$(MAKE) check-floorplan CHECK_DEF=$(REVB_DIR)/$(1)/bnr.def CHECK_LOG=$(REVB_DIR)/$(1)/logs/check_floorplan.log
endef

$(foreach revision,$(REVB_REVISIONS),$(eval $(call revb_revision,$(revision))))

.PHONY: revb revb-own-checks revb-check-broken
revb: $(foreach revision,$(REVB_REVISIONS),revb-$(revision))

revb-own-checks: released-hashes equivalence-revb-golden $(foreach revision,$(REVB_REVISIONS),revb-$(revision)-own-checks)

# The comparison must fail on a broken copy: moves, a macro, a pin, a supply wire, a clock
# buffer, and a load moved between two nets that reach no new cell
revb-check-broken: $(REVB_DIR)/base/bnr.def
	$(PYTHON) eco/break_def.py $(REVB_DIR)/base/bnr.def $(REVB_DIR)/base/broken.def
	! $(PYTHON) eco/check_eco.py --base $(FINAL_DIR)/bnr.def --eco $(REVB_DIR)/base/broken.def \
	  --touch-percent $(ECO_TOUCH_PERCENT) --move-um $(ECO_MOVE_UM) --new-cells '$(REVB_NEW_CELLS)' > $(REVB_DIR)/base/eco_check_broken.txt
	for miss in 'moved .* over' 'macro ' 'pin statements' 'supply net' 'clock tree cell' 'reaches no added cell'; do \
	  grep -q "^MISS: .*$$miss" $(REVB_DIR)/base/eco_check_broken.txt || { echo "no miss for '$$miss'"; exit 1; }; done
	@echo "revision B's comparison of the broken copy failed on each change, as it must"

# Revision B starts from the released databases, which make must rebuild bit for bit: the
# final DEFs of the base, the 137 MHz revision and the 150 MHz grade as released
RELEASED_DEF_HASHES = \
  432b4b8933e49fe71e49c8e807202c5e02aaadc74396951dcc0463782b2dc141:$(FINAL_DIR)/bnr.def \
  d9e1558d2740bff13686ebcb6e6ebd3f345aa75fef106e80e7096fa957a1ee02:$(ECO_FINAL_DIR)/bnr.def \
  73bead0e1950187daec08c4edba9fe66a9e5f558f6721e696a3f3aaa96d3b5e1:$(GRADE_FINAL_DIR)/bnr.def

.PHONY: released-hashes
released-hashes: $(FINAL_DIR)/bnr.def $(ECO_FINAL_DIR)/bnr.def $(GRADE_FINAL_DIR)/bnr.def
	for entry in $(RELEASED_DEF_HASHES); do \
	  echo "$${entry%%:*}  $${entry#*:}"; \
	done | sha256sum --check

$(PICTURE_DIR)/revb_routed.png: $(REVB_DIR)/base/bnr.def flow/picture_routed.tcl
	$(call routed_picture,$(REVB_DIR)/base/bnr.def,$@)

picture: $(PICTURE_DIR)/revb_routed.png
