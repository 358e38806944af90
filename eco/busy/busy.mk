# The busy hold: ring_busy stays 1 for two ring cycles after the update request is withdrawn,
# in every product that ships. Each product's RTL and bench stay as they are; make copies
# them under build/busy/VARIANT and applies this fix's patches there.

BUSY_DIR ?= $(BUILD)/busy
BUSY_RTL_PATCH = eco/busy/rtl.patch
BUSY_BENCH_PATCH = eco/busy/bench.patch
export BUSY_DIR

# Each variant's sources: revision B (bnr_b, bnr_eco_b, bnr_150_b, bnr_square), revision R
# (bnr_retain, bnr_retain_eco), the low-power RTL on revision R's bench (bnr_lp) and revision T
BUSY_VARIANTS = revb retain lp mbist
busy_rtl_revb = $(REVB_RTL_FILES)
busy_rtl_retain = $(RETAIN_RTL_FILES)
busy_rtl_lp = $(LP_RTL_FILES)
busy_rtl_mbist = $(MBIST_RTL_FILES)
busy_bench_revb = $(REVB_BENCH)
busy_bench_retain = $(RETAIN_BENCH)
busy_bench_lp =
busy_bench_mbist = $(MBIST_BENCH)
busy_done_revb = $(REVB_DIR)/sources.done
busy_done_retain = $(RETAIN_DIR)/sources.done
busy_done_lp = $(LP_DIR)/sources.done
busy_done_mbist = $(MBIST_DIR)/sources.done $(MBIST_DIR)/bench.done

define busy_sources
BUSY_RTL_FILES_$(1) = $$(patsubst %,$(BUSY_DIR)/$(1)/rtl/%,$$(notdir $$(busy_rtl_$(1))))

$(BUSY_DIR)/$(1)/sources.done: $$(busy_done_$(1)) $(BUSY_RTL_PATCH) $(if $(busy_bench_$(1)),$(wildcard $(BUSY_BENCH_PATCH)))
	rm -rf $(BUSY_DIR)/$(1)/rtl $(BUSY_DIR)/$(1)/tb
	mkdir -p $(BUSY_DIR)/$(1)/rtl $(BUSY_DIR)/$(1)/tb
	cp $$(busy_rtl_$(1)) $(BUSY_DIR)/$(1)/rtl/
	patch -p1 -d $(BUSY_DIR)/$(1) --no-backup-if-mismatch --forward < $(BUSY_RTL_PATCH)
	$(if $(busy_bench_$(1)),cp $$(busy_bench_$(1)) $(BUSY_DIR)/$(1)/tb/)
	$(if $(busy_bench_$(1)),test ! -f $(BUSY_BENCH_PATCH) || \
	  patch -p1 -d $(BUSY_DIR)/$(1) --no-backup-if-mismatch --forward < $(BUSY_BENCH_PATCH))
	touch $$@

$$(BUSY_RTL_FILES_$(1)): $(BUSY_DIR)/$(1)/sources.done
endef

$(foreach variant,$(BUSY_VARIANTS),$(eval $(call busy_sources,$(variant))))

.PHONY: busy-sources
busy-sources: $(foreach variant,$(BUSY_VARIANTS),$(BUSY_DIR)/$(variant)/sources.done)

# Golden netlists: each variant's reference netlist with the fix made by script
busy_golden_source_revb = $(REVB_GOLDEN)
busy_golden_source_square = $(SQUARE_SYNTH)/bnr.v
busy_golden_source_retain = $(RETAIN_GOLDEN)
busy_golden_source_lp = $(LP_SYNTH)/bnr.v
busy_golden_source_mbist = $(MBIST_SYNTH)/bnr.v

define busy_golden
$(BUSY_DIR)/golden/$(1).v: $(busy_golden_source_$(1)) eco/busy/golden_netlist.py
	mkdir -p $(BUSY_DIR)/golden
	$(PYTHON) eco/busy/golden_netlist.py $(busy_golden_source_$(1)) $$@
endef

$(foreach golden,revb square retain lp mbist,$(eval $(call busy_golden,$(golden))))

# The same change on each product's final database. bnr_retain_eco is bnr_retain's layout,
# timed at 7.30 ns, so it has no layout of its own here.
BUSY_PRODUCTS = bnr_b bnr_eco_b bnr_150_b bnr_square bnr_retain bnr_lp bnr_mbist
busy_start_bnr_b = $(REVB_DIR)/base
busy_start_bnr_eco_b = $(REVB_DIR)/eco
busy_start_bnr_150_b = $(REVB_DIR)/grade150
busy_start_bnr_square = $(SQUARE_FINAL)
busy_start_bnr_retain = $(RETAIN_LAYOUT)
busy_start_bnr_lp = $(LP_FINAL)
busy_start_bnr_mbist = $(MBIST_FINAL)
busy_period_bnr_b = 7.575
busy_period_bnr_eco_b = 7.30
busy_period_bnr_150_b = 6.66
busy_period_bnr_square = 7.30
busy_period_bnr_retain = 7.575
busy_period_bnr_lp = 7.30
busy_period_bnr_mbist = 7.30
busy_uncertainty_bnr_square = 0.219
busy_environment_bnr_square = LAYOUT_VARIANT_SETTINGS=$(SQUARE_SETTINGS)
busy_environment_bnr_lp = LAYOUT_VARIANT_SETTINGS=$(LP_SETTINGS)
busy_environment_bnr_mbist = LAYOUT_VARIANT_SETTINGS=$(MBIST_SETTINGS) SDC_FILE=$(MBIST_SDC)

# The released or first layout that each product's line started from, for the touched count
busy_frozen_bnr_b = $(FINAL_DIR)/bnr.def
busy_frozen_bnr_eco_b = $(ECO_FINAL_DIR)/bnr.def
busy_frozen_bnr_150_b = $(GRADE_FINAL_DIR)/bnr.def
busy_frozen_bnr_retain = $(FINAL_DIR)/bnr.def
# No leaf cell is added; the pattern lets the two new flops join the leaf as sinks
BUSY_CLOCK_LEAVES = u_ring\.clock_leaf_[0-9]+
BUSY_NEW_CELLS = u_ring\.(acknowledge_held_or|withdraw_and|withdrawn.*)

define busy_product
$(BUSY_DIR)/$(1)/bnr.def: $(busy_start_$(1))/bnr.def eco/busy/layout.tcl $(GRADE_COMMON) flow/stream_gds.py
	mkdir -p $(BUSY_DIR)/$(1)/logs
	BUSY_OUT=$(BUSY_DIR)/$(1) BUSY_START_ODB=$(busy_start_$(1))/bnr.odb BUSY_PERIOD=$(busy_period_$(1)) \
	  BUSY_UNCERTAINTY=$(or $(busy_uncertainty_$(1)),0.227) $(if $(busy_frozen_$(1)),BUSY_FROZEN_DEF=$(busy_frozen_$(1))) \
	  $(busy_environment_$(1)) $(ROUTER) eco/busy/layout.tcl > $(BUSY_DIR)/$(1)/logs/layout.log 2>&1 || \
	  (tail -20 $(BUSY_DIR)/$(1)/logs/layout.log; exit 1)
	grep -E '^(eco|scan chain [0-9]*):' $(BUSY_DIR)/$(1)/logs/layout.log
	$$(call stream_gds,$(BUSY_DIR)/$(1)/bnr.def,$(BUSY_DIR)/$(1)/bnr.gds,$(BUSY_DIR)/$(1)/logs/stream_gds.log)

$(BUSY_DIR)/$(1)/bnr.gds $(BUSY_DIR)/$(1)/bnr.v: $(BUSY_DIR)/$(1)/bnr.def

$(BUSY_DIR)/$(1)/bnr.function.v: $(BUSY_DIR)/$(1)/bnr.def flow/placed_netlist.tcl
	NETLIST_OF_FINAL=1 FINAL_DIR=$(BUSY_DIR)/$(1) $(ROUTER) flow/placed_netlist.tcl > $(BUSY_DIR)/$(1)/logs/function_netlist.log 2>&1 || \
	  (tail -20 $(BUSY_DIR)/$(1)/logs/function_netlist.log; exit 1)

# Against the product's start: the four cells added and nothing else touched, the nets whose
# connections changed reaching them, and the clock leaf joined by the two new flops alone
.PHONY: busy-$(1) busy-$(1)-check
busy-$(1): $(BUSY_DIR)/$(1)/bnr.gds $(BUSY_DIR)/$(1)/bnr.function.v

busy-$(1)-check: $(BUSY_DIR)/$(1)/bnr.def
	$(PYTHON) eco/check_eco.py --base $(busy_start_$(1))/bnr.def --eco $(BUSY_DIR)/$(1)/bnr.def \
	  --touch-percent $(ECO_TOUCH_PERCENT) --move-um $(ECO_MOVE_UM) --new-cells '$(BUSY_NEW_CELLS)' \
	  --clock-leaf-cells '$(BUSY_CLOCK_LEAVES)' --listing \
	  | tee $(BUSY_DIR)/$(1)/eco_check.txt; exit $$$${PIPESTATUS[0]}
endef

$(foreach product,$(BUSY_PRODUCTS),$(eval $(call busy_product,$(product))))

.PHONY: busy
busy: $(foreach product,$(BUSY_PRODUCTS),busy-$(product))

# The golden netlists without their scan outputs, as the routed netlists are compared
$(BUSY_DIR)/golden/%.function.v: $(BUSY_DIR)/golden/%.v eco/revb/function_netlist.tcl
	NETLIST_IN=$< NETLIST_OUT=$@ $(ROUTER) eco/revb/function_netlist.tcl > $(BUSY_DIR)/golden/$*.function.log 2>&1 || \
	  (tail -20 $(BUSY_DIR)/golden/$*.function.log; exit 1)

# Each product's golden netlist and fixed RTL
busy_golden_of_bnr_b = revb
busy_golden_of_bnr_eco_b = revb
busy_golden_of_bnr_150_b = revb
busy_golden_of_bnr_square = square
busy_golden_of_bnr_retain = retain
busy_golden_of_bnr_lp = lp
busy_golden_of_bnr_mbist = mbist
busy_sources_of_bnr_b = revb
busy_sources_of_bnr_eco_b = revb
busy_sources_of_bnr_150_b = revb
busy_sources_of_bnr_square = revb
busy_sources_of_bnr_retain = retain
busy_sources_of_bnr_lp = lp
busy_sources_of_bnr_mbist = mbist
busy_reset_defines_retain = -DPRODUCT_LATENCY_PAST_10W=82
busy_reset_defines_lp = -DPRODUCT_LATENCY_PAST_10W=82
busy_reset_defines_mbist = $(MBIST_RESET_DEFINES)

# The floorplan check of each product's own flow, on the fixed DEF
busy_floorplan_bnr_b = check-floorplan CHECK_LOG=$(BUSY_DIR)/bnr_b/logs/check_floorplan.log
busy_floorplan_bnr_eco_b = check-floorplan CHECK_LOG=$(BUSY_DIR)/bnr_eco_b/logs/check_floorplan.log
busy_floorplan_bnr_150_b = check-floorplan CHECK_LOG=$(BUSY_DIR)/bnr_150_b/logs/check_floorplan.log
busy_floorplan_bnr_square = square-check-floorplan SQUARE_CHECK_LOG=$(BUSY_DIR)/bnr_square/logs/check_floorplan.log
busy_floorplan_bnr_retain = check-floorplan CHECK_LOG=$(BUSY_DIR)/bnr_retain/logs/check_floorplan.log
busy_floorplan_bnr_lp = lp-check-floorplan LP_CHECK_LOG=$(BUSY_DIR)/bnr_lp/logs/check_floorplan.log
busy_floorplan_bnr_mbist = mbist-check-floorplan MBIST_CHECK_LOG=$(BUSY_DIR)/bnr_mbist/logs/check_floorplan.log

# The comparison with the start, equivalence with the golden netlist and the fixed RTL, the
# scan flush at the new chain lengths, the four-state reset check on the fixed RTL and the
# routed netlist, and the floorplan check
define busy_own_checks
.PHONY: busy-$(1)-own-checks
busy-$(1)-own-checks: busy-$(1) busy-$(1)-check equivalence-busy-golden-$(busy_golden_of_$(1)) \
                      equivalence-busy-$(1)-golden equivalence-busy-$(1)-rtl
	$(MAKE) scan-flush SCAN_NETLIST=$(BUSY_DIR)/$(1)/bnr.v SCAN_STITCH_LOG=$(BUSY_DIR)/$(1)/logs/layout.log \
	  CHECKS_DIR=$(BUSY_DIR)/$(1)/checks
	$(MAKE) reset-check RESET_CHECK_DEFINES="$(busy_reset_defines_$(busy_sources_of_$(1)))" \
	  RESET_CHECK_RTL="$$(BUSY_RTL_FILES_$(busy_sources_of_$(1)))" CHECKS_DIR=$(BUSY_DIR)/$(1)/checks/rtl
	$(MAKE) reset-check RESET_CHECK_DEFINES="$(busy_reset_defines_$(busy_sources_of_$(1)))" \
	  RESET_CHECK_RTL=$(BUSY_DIR)/$(1)/bnr.v CHECKS_DIR=$(BUSY_DIR)/$(1)/checks/final
	$(MAKE) $(busy_floorplan_$(1)) CHECK_DEF=$(BUSY_DIR)/$(1)/bnr.def
endef

$(foreach product,$(BUSY_PRODUCTS),$(eval $(call busy_own_checks,$(product))))

.PHONY: busy-own-checks
busy-own-checks: $(foreach product,$(BUSY_PRODUCTS),busy-$(product)-own-checks)

include eco/busy/bench.mk

# Each start must be release 1.7's final database, rebuilt bit for bit
BUSY_START_HASHES = \
  aea8f314e2beedcb9135bf77feb5ba1748bf168e5756ecfd9b514962605539f8:$(REVB_DIR)/base/bnr.def \
  41693aec2e293df88f081a5f6c7f7d4cba960743263fe64a4413939198f9d94a:$(REVB_DIR)/eco/bnr.def \
  b9551d3c625feb3d01f6333fca15ef4d0f11ee39bb2058db311a806e39c83a71:$(REVB_DIR)/grade150/bnr.def \
  8b1a2aaadf078195b81888e6a48a01196e140eaefc27eeb45e359c5133c003be:$(SQUARE_FINAL)/bnr.def \
  e3a5cb4e9e8916803caa4a7f1d0b4011d93078283332f290ef48997d5203e8ca:$(RETAIN_LAYOUT)/bnr.def \
  56b2961e112658274b224da013c3691105eda11e496a884bd32b0069a3e9a0ae:$(LP_FINAL)/bnr.def \
  bfd57825cac7c20601478486d3cafb49f68072b08635925e90c7a72eb3df11de:$(MBIST_FINAL)/bnr.def

.PHONY: busy-start-hashes
busy-start-hashes: $(foreach product,$(BUSY_PRODUCTS),$(busy_start_$(product))/bnr.def)
	for entry in $(BUSY_START_HASHES); do \
	  echo "$${entry%%:*}  $${entry#*:}"; \
	done | sha256sum --check

# The self-test's fail flags unloaded by scan from bnr_mbist's fixed netlist
.PHONY: busy-bnr_mbist-unload
busy-bnr_mbist-unload: $(BUSY_DIR)/bnr_mbist/bnr.def
	$(MAKE) mbist-unload MBIST_UNLOAD_NETLIST=$(BUSY_DIR)/bnr_mbist/bnr.v \
	  MBIST_UNLOAD_STITCH_LOG=$(BUSY_DIR)/bnr_mbist/logs/layout.log MBIST_UNLOAD_DIR=$(BUSY_DIR)/bnr_mbist/checks/unload

# Power by window of bnr_lp and bnr_mbist with sign-off's power check: idle, held to 15 mW,
# the whole run and the self-test's window, reported
BUSY_LP_WINDOW_VARS = -D product=bnr_lp -D design=flow/lp/design.json -D layout=$(BUSY_DIR)/bnr_lp/bnr.def \
                      -D gds=$(BUSY_DIR)/bnr_lp/bnr.gds -D synth=$(BUSY_DIR)/golden/lp.v

.PHONY: busy-power-windows
busy-power-windows: busy-bnr_lp busy-bnr_mbist $(BUSY_DIR)/golden/lp.v $(BUSY_DIR)/golden/mbist.v busy-sources $(RETAIN_DIR)/cases.done
	signoff run signoff/power_idle.toml $(BUSY_LP_WINDOW_VARS) --only power -j $(NUM_THREADS) > $(BUSY_DIR)/bnr_lp/logs/power_idle.log 2>&1 || \
	  (tail -20 $(BUSY_DIR)/bnr_lp/logs/power_idle.log; exit 1)
	signoff run signoff/power_whole.toml $(BUSY_LP_WINDOW_VARS) --only power -j $(NUM_THREADS) > $(BUSY_DIR)/bnr_lp/logs/power_whole.log 2>&1 || \
	  (tail -20 $(BUSY_DIR)/bnr_lp/logs/power_whole.log; exit 1)
	signoff run signoff/power_mbist_idle.toml --only power -j $(NUM_THREADS) > $(BUSY_DIR)/bnr_mbist/logs/power_idle.log 2>&1 || \
	  (tail -20 $(BUSY_DIR)/bnr_mbist/logs/power_idle.log; exit 1)
	signoff run signoff/power_mbist_test.toml --only power,ir -j $(NUM_THREADS) > $(BUSY_DIR)/bnr_mbist/logs/power_test.log 2>&1 || \
	  (tail -20 $(BUSY_DIR)/bnr_mbist/logs/power_test.log; exit 1)
	$(PYTHON) flow/lp/power_limit.py $(BUILD)/signoff/bnr_lp-whole/report.json --max-mw 1000 --label "bnr_lp whole run"
	$(PYTHON) flow/lp/power_limit.py $(BUILD)/signoff/bnr_lp-idle/report.json --max-mw $(LP_IDLE_LIMIT_MW) --label "bnr_lp idle"
	$(PYTHON) flow/lp/power_limit.py $(BUILD)/signoff/bnr_mbist-test/report.json --max-mw 1000 --label "bnr_mbist self-test"
	$(PYTHON) flow/lp/power_limit.py $(BUILD)/signoff/bnr_mbist-idle/report.json --max-mw $(LP_IDLE_LIMIT_MW) --label "bnr_mbist idle"
