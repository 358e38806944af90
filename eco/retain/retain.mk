# Revision R: per-plane detail retention on revision B's base database. The frozen RTL,
# model and bench and revision B's patches stay as they are; make copies them under
# build/retain and applies revision B's patches, then these.

RETAIN_DIR ?= $(BUILD)/retain
RETAIN_PATCHES = $(sort $(wildcard eco/retain/*.patch))
RETAIN_RTL_FILES = $(patsubst rtl/%,$(RETAIN_DIR)/rtl/%,$(RTL_FILES))
RETAIN_BENCH = $(RETAIN_DIR)/tb/bnr_tb.sv
RETAIN_MODEL_FILES = $(wildcard model/*.py)
export RETAIN_DIR

.PHONY: retain-sources

# Patched copies of the RTL, the bench and the model
$(RETAIN_DIR)/sources.done: $(RTL_FILES) tb/bnr_tb.sv $(RETAIN_MODEL_FILES) $(REVB_PATCHES) $(RETAIN_PATCHES)
	rm -rf $(RETAIN_DIR)/rtl $(RETAIN_DIR)/tb $(RETAIN_DIR)/model
	mkdir -p $(RETAIN_DIR)/rtl $(RETAIN_DIR)/tb $(RETAIN_DIR)/model
	cp $(RTL_FILES) $(RETAIN_DIR)/rtl/
	cp tb/bnr_tb.sv $(RETAIN_DIR)/tb/
	cp $(RETAIN_MODEL_FILES) $(RETAIN_DIR)/model/
	for patch in $(REVB_PATCHES) $(RETAIN_PATCHES); do \
	  patch -p1 -d $(RETAIN_DIR) --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	touch $@

$(RETAIN_RTL_FILES) $(RETAIN_BENCH): $(RETAIN_DIR)/sources.done

retain-sources: $(RETAIN_DIR)/sources.done

# Small syntheses of the changed units at the slow corner: the coring at 7.575 ns with the
# flow's wire estimate (its last two stages' depth and slack), the ring and the settings
# unit for their added flops. They give the cones that the golden netlist splices in.
RETAIN_UNITS_DIR = $(RETAIN_DIR)/units
RETAIN_RING_LENGTH = $(shell echo $$(( 624 + 128 * $(NOISE_SEGMENTS) )))
retain_unit_files_coring = bnr_pkg.sv bnr_coring.sv bnr_noise_lookup.sv
retain_unit_files_ring = bnr_pkg.sv bnr_ring.sv bnr_reset_sync.sv bnr_sync.sv bnr_clock_gate.sv
retain_unit_files_settings = bnr_pkg.sv bnr_settings.sv bnr_sync.sv bnr_clock_gate.sv
retain_unit_parameters_coring = NOISE_SEGMENTS=$(NOISE_SEGMENTS)
retain_unit_parameters_ring = RING_LENGTH=$(RETAIN_RING_LENGTH)
retain_unit_parameters_settings = NOISE_SEGMENTS=$(NOISE_SEGMENTS)
retain_unit_sdc_coring = eco/retain/coring.sdc
retain_unit_reports_coring = eco/retain/coring_stages.tcl

define retain_unit
$(RETAIN_UNITS_DIR)/$(1)/bnr_$(1).v: $(RETAIN_DIR)/sources.done $(UNIT_SYNTH_SCRIPT) $(retain_unit_sdc_$(1)) $(retain_unit_reports_$(1))
	mkdir -p $(RETAIN_UNITS_DIR)/$(1)
	UNIT_TOP=bnr_$(1) UNIT_OUT=$(RETAIN_UNITS_DIR)/$(1) SYNTH_THREADS=$(NUM_THREADS) \
	  UNIT_FILES="$(addprefix $(RETAIN_DIR)/rtl/,$(retain_unit_files_$(1)))" \
	  UNIT_PARAMETERS="$(retain_unit_parameters_$(1))" UNIT_SDC="$(retain_unit_sdc_$(1))" \
	  UNIT_REPORTS="$(retain_unit_reports_$(1))" \
	  $(SYNTHESIS) $(UNIT_SYNTH_SCRIPT) > $(RETAIN_UNITS_DIR)/$(1)/synth.log 2>&1 || \
	  (tail -20 $(RETAIN_UNITS_DIR)/$(1)/synth.log; exit 1)
endef

$(foreach unit,coring ring settings,$(eval $(call retain_unit,$(unit))))

RETAIN_UNIT_NETLISTS = $(foreach unit,coring ring settings,$(RETAIN_UNITS_DIR)/$(unit)/bnr_$(unit).v)

.PHONY: retain-units retain-coring-depth
retain-units: $(RETAIN_UNIT_NETLISTS)

# Depth and slack of the coring's threshold and retain stages, synthesized alone
retain-coring-depth: $(RETAIN_UNITS_DIR)/coring/bnr_coring.v eco/retain/stage_depth.py
	$(PYTHON) eco/retain/stage_depth.py $(RETAIN_UNITS_DIR)/coring/threshold_stage.txt $(RETAIN_UNITS_DIR)/coring/retain_stage.txt

# Golden netlist: revision B's golden netlist with the retention cones spliced in, files.synth
# of bnr_retain
RETAIN_GOLDEN = $(RETAIN_DIR)/golden/bnr.v
RETAIN_EDITS = $(RETAIN_DIR)/golden/edits.tcl

$(RETAIN_GOLDEN): $(REVB_GOLDEN) $(RETAIN_UNIT_NETLISTS) eco/retain/golden_netlist.py
	mkdir -p $(RETAIN_DIR)/golden
	$(PYTHON) eco/retain/golden_netlist.py $(REVB_GOLDEN) $(foreach unit,ring settings coring,--unit $(unit) $(RETAIN_UNITS_DIR)/$(unit)/bnr_$(unit).v) $@ \
	  --edits $(RETAIN_EDITS) | tee $(RETAIN_DIR)/golden/splice.txt

$(RETAIN_EDITS): $(RETAIN_GOLDEN)

.PHONY: retain-golden
retain-golden: $(RETAIN_GOLDEN)

# Round 1 on revision B's final base database at 7.575 ns
RETAIN_LAYOUT = $(RETAIN_DIR)/base
RETAIN_START = $(REVB_DIR)/base
RETAIN_DENSITY ?= 0.95
RETAIN_FENCE_WIDTH ?= 800

$(RETAIN_LAYOUT)/bnr.def: $(RETAIN_START)/bnr.def $(RETAIN_EDITS) eco/retain/round1.tcl $(GRADE_COMMON) flow/stream_gds.py
	mkdir -p $(RETAIN_LAYOUT)/logs
	RETAIN_OUT=$(RETAIN_LAYOUT) RETAIN_START_ODB=$(RETAIN_START)/bnr.odb RETAIN_BASE_DEF=$(FINAL_DIR)/bnr.def \
	  RETAIN_EDITS=$(RETAIN_EDITS) RETAIN_DENSITY=$(RETAIN_DENSITY) RETAIN_FENCE_WIDTH=$(RETAIN_FENCE_WIDTH) \
	  SETUP_REPAIR_CONFIG="$(SETUP_REPAIR_CONFIG)" SETUP_REPAIR_OPTIONS="$(SETUP_REPAIR_OPTIONS)" PYTHON=$(PYTHON) $(ROUTER) eco/retain/round1.tcl > $(RETAIN_LAYOUT)/logs/round1.log 2>&1 || \
	  (tail -20 $(RETAIN_LAYOUT)/logs/round1.log; exit 1)
	grep -E '^eco: ' $(RETAIN_LAYOUT)/logs/round1.log
	$(call stream_gds,$(RETAIN_LAYOUT)/bnr.def,$(RETAIN_LAYOUT)/bnr.gds,$(RETAIN_LAYOUT)/logs/stream_gds.log)

$(RETAIN_LAYOUT)/bnr.gds: $(RETAIN_LAYOUT)/bnr.def

$(RETAIN_LAYOUT)/bnr.function.v: $(RETAIN_LAYOUT)/bnr.def flow/placed_netlist.tcl
	NETLIST_OF_FINAL=1 FINAL_DIR=$(RETAIN_LAYOUT) $(ROUTER) flow/placed_netlist.tcl > $(RETAIN_LAYOUT)/logs/function_netlist.log 2>&1 || \
	  (tail -20 $(RETAIN_LAYOUT)/logs/function_netlist.log; exit 1)

.PHONY: retain
retain: $(RETAIN_LAYOUT)/bnr.gds $(RETAIN_LAYOUT)/bnr.function.v

# The golden netlist without its scan outputs, as the routed netlist is compared
RETAIN_GOLDEN_FUNCTION = $(RETAIN_DIR)/golden/bnr.function.v

$(RETAIN_GOLDEN_FUNCTION): $(RETAIN_GOLDEN) eco/revb/function_netlist.tcl
	NETLIST_IN=$(RETAIN_GOLDEN) NETLIST_OUT=$@ $(ROUTER) eco/revb/function_netlist.tcl > $(RETAIN_DIR)/golden/function_netlist.log 2>&1 || \
	  (tail -20 $(RETAIN_DIR)/golden/function_netlist.log; exit 1)

# Against the released base database (revision B's three cells included): cells added,
# removed, resized or moved, the nets whose connections changed, which must reach the
# change's cells, and the clock tree, which only new flops and the listed new leaf cells
# may join
RETAIN_NEW_CELLS = (u_coring|u_ring|u_settings)\..*|u_retain\..*|(fanout|load_slew|max_cap|rebuffer|split|hold)[0-9]+
RETAIN_CLOCK_LEAVES = u_retain\.clock_leaf_[0-9]+
retain_check = $(PYTHON) eco/check_eco.py --base $(FINAL_DIR)/bnr.def --eco $(1) --touch-percent $(ECO_TOUCH_PERCENT) \
  --move-um $(ECO_MOVE_UM) --new-cells '$(RETAIN_NEW_CELLS)' --clock-leaf-cells '$(RETAIN_CLOCK_LEAVES)'

.PHONY: retain-check retain-check-broken retain-own-checks
retain-check: $(RETAIN_LAYOUT)/bnr.def
	$(call retain_check,$(RETAIN_LAYOUT)/bnr.def) --listing > $(RETAIN_LAYOUT)/eco_check.txt; \
	  status=$$?; grep -v -e '^cell ' -e '^net changed' $(RETAIN_LAYOUT)/eco_check.txt; exit $$status

# The clock rules must fail on a broken copy: a flop of the base moved onto a new leaf net
# and a new leaf cell that the list does not hold
retain-check-broken: $(RETAIN_LAYOUT)/bnr.def eco/retain/break_clock.py
	$(PYTHON) eco/retain/break_clock.py $(RETAIN_LAYOUT)/bnr.def $(RETAIN_LAYOUT)/broken_clock.def
	! $(call retain_check,$(RETAIN_LAYOUT)/broken_clock.def) > $(RETAIN_LAYOUT)/eco_check_broken.txt
	for miss in 'lost 1 pins' 'which is no added flop or listed leaf cell' 'which is no added flop$$' 'no listed leaf cell'; do \
	  grep -q "^MISS: .*$$miss" $(RETAIN_LAYOUT)/eco_check_broken.txt || { echo "no miss for '$$miss'"; exit 1; }; done
	@echo "the clock rules of the comparison failed on the broken copy, as they must"

# Equivalence with the golden netlist and the patched RTL, the scan flush at the new chain
# lengths, the four-state reset check on the patched RTL and the routed netlist, and the
# floorplan check
retain-own-checks: retain retain-check retain-check-broken equivalence-retain-golden equivalence-retain-routed-golden \
                   equivalence-retain-routed-rtl
	$(MAKE) scan-flush SCAN_NETLIST=$(RETAIN_LAYOUT)/bnr.v SCAN_STITCH_LOG=$(RETAIN_LAYOUT)/logs/round1.log CHECKS_DIR=$(RETAIN_LAYOUT)/checks
	$(MAKE) reset-check RESET_CHECK_DEFINES=-DPRODUCT_LATENCY_PAST_10W=82 RESET_CHECK_RTL="$(RETAIN_RTL_FILES)" CHECKS_DIR=$(RETAIN_DIR)/checks/rtl
	$(MAKE) reset-check RESET_CHECK_DEFINES=-DPRODUCT_LATENCY_PAST_10W=82 RESET_CHECK_RTL=$(RETAIN_LAYOUT)/bnr.v CHECKS_DIR=$(RETAIN_LAYOUT)/checks
	$(MAKE) check-floorplan CHECK_DEF=$(RETAIN_LAYOUT)/bnr.def CHECK_LOG=$(RETAIN_LAYOUT)/logs/check_floorplan.log

$(PICTURE_DIR)/retain_routed.png: $(RETAIN_LAYOUT)/bnr.def flow/picture_routed.tcl
	$(call routed_picture,$(RETAIN_LAYOUT)/bnr.def,$@)

picture: $(PICTURE_DIR)/retain_routed.png
