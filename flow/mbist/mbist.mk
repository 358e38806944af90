# Revision T: bnr_lp's RTL with the memory self-test patch, laid out afresh in the base's
# floorplan with three more pins. Results go to build/mbist.

MBIST_DIR ?= $(BUILD)/mbist
MBIST_SYNTH = $(MBIST_DIR)/synth
MBIST_LAYOUT = $(MBIST_DIR)/layout
MBIST_FINAL = $(MBIST_DIR)/final
MBIST_LOGS = $(MBIST_DIR)/logs
MBIST_SETTINGS = flow/mbist/settings.tcl
MBIST_PATCH = flow/mbist/rtl.patch
MBIST_NEW_FILES = rtl/bnr_mbist_compare.sv rtl/bnr_mbist_control.sv rtl/bnr_mbist_sequencer.sv
MBIST_RTL_FILES = $(patsubst rtl/%,$(MBIST_DIR)/rtl/%,$(RTL_FILES) $(MBIST_NEW_FILES))
MBIST_BENCH_PATCH = flow/mbist/bench.patch
MBIST_BENCH = $(MBIST_DIR)/tb/bnr_tb.sv
MBIST_SRAM_MODEL = tb/bnr_sram_model.sv

.PHONY: mbist-sources mbist-synth mbist-floorplan mbist-place mbist-groute mbist-placed-timing mbist mbist-check-floorplan mbist-early

# The low-power sources with the self-test patch, and apart from them revision R's bench with
# the test phases, so that a bench change builds no layout again
$(MBIST_DIR)/sources.done: $(LP_DIR)/sources.done $(MBIST_PATCH)
	rm -rf $(MBIST_DIR)/rtl
	mkdir -p $(MBIST_DIR)/rtl
	cp $(LP_RTL_FILES) $(MBIST_DIR)/rtl/
	patch -p1 -d $(MBIST_DIR) --no-backup-if-mismatch --forward < $(MBIST_PATCH)
	touch $@

$(MBIST_DIR)/bench.done: $(RETAIN_DIR)/sources.done $(MBIST_BENCH_PATCH)
	rm -rf $(MBIST_DIR)/tb
	mkdir -p $(MBIST_DIR)/tb
	cp $(RETAIN_BENCH) $(MBIST_DIR)/tb/
	patch -p1 -d $(MBIST_DIR) --no-backup-if-mismatch --forward < $(MBIST_BENCH_PATCH)
	touch $@

$(MBIST_RTL_FILES): $(MBIST_DIR)/sources.done
$(MBIST_BENCH): $(MBIST_DIR)/bench.done

mbist-sources: $(MBIST_DIR)/sources.done $(MBIST_DIR)/bench.done

# Synthesis of the self-test RTL with the 7.30 ns constraints and the test ports' budgets
MBIST_SDC = constraints/bnr_mbist.sdc

$(MBIST_SYNTH)/bnr.v: $(MBIST_DIR)/sources.done $(MBIST_SDC) $(SDC_FILE) $(SYNTH_SCRIPT) $(HIERARCHY_SCRIPT)
	mkdir -p $(MBIST_SYNTH) $(MBIST_LOGS)
	SYNTH_OUT=$(MBIST_SYNTH) SYNTH_FILES="$(MBIST_RTL_FILES)" $(SYNTHESIS) $(HIERARCHY_SCRIPT) > $(MBIST_LOGS)/hierarchy.log 2>&1
	SYNTH_OUT=$(MBIST_SYNTH) SYNTH_FILES="$(MBIST_RTL_FILES)" SYNTH_SDC=$(MBIST_SDC) CORE_PERIOD=7.30 CORE_SETUP_UNCERTAINTY=0.227 \
	  $(SYNTHESIS) $(SYNTH_SCRIPT) > $(MBIST_LOGS)/synth.log 2>&1 || (tail -20 $(MBIST_LOGS)/synth.log; exit 1)
	tail -12 $(MBIST_LOGS)/synth.log

mbist-synth: $(MBIST_SYNTH)/bnr.v

# Layout: bnr_lp's stage scripts under this revision's settings, which read bnr_lp's over the
# base's; only the floorplan has a script of its own, for the three pins
MBIST_SCRIPTS = $(FLOW_SETTINGS) $(LP_SETTINGS) $(MBIST_SETTINGS)

# One stage of the revision's layout, from script $(2) with log name $(1) and settings $(3)
define mbist_stage
	mkdir -p $(MBIST_LAYOUT) $(MBIST_LOGS)
	$(3) BUILD_DIR=$(MBIST_LAYOUT) SYNTH_DIR=$(MBIST_SYNTH) FINAL_DIR=$(MBIST_FINAL) LAYOUT_VARIANT_SETTINGS=$(MBIST_SETTINGS) SDC_FILE=$(MBIST_SDC) \
	  $(ROUTER) $(2) > $(MBIST_LOGS)/$(1).log 2>&1 || (tail -20 $(MBIST_LOGS)/$(1).log; exit 1)
endef

$(MBIST_LAYOUT)/1_floorplan.odb: $(MBIST_SYNTH)/bnr.v flow/mbist/floorplan.tcl flow/floorplan.tcl flow/floorplan_common.tcl $(MBIST_SCRIPTS) \
                                  flow/lp/settings.tcl $(MBIST_SDC)
	$(call mbist_stage,floorplan,flow/mbist/floorplan.tcl)
	grep -E '^(outline|channel|pin)[: ]' $(MBIST_LOGS)/floorplan.log

$(MBIST_LAYOUT)/2_scan_swap.odb: $(MBIST_LAYOUT)/1_floorplan.odb flow/scan_swap.tcl
	$(call mbist_stage,scan_swap,flow/scan_swap.tcl)

$(MBIST_LAYOUT)/3_power_grid.odb: $(MBIST_LAYOUT)/2_scan_swap.odb flow/power_grid.tcl
	$(call mbist_stage,power_grid,flow/power_grid.tcl)

# Global placement, then the spare cells
$(MBIST_LAYOUT)/4_global_place.odb: $(MBIST_LAYOUT)/3_power_grid.odb flow/global_place.tcl flow/lp/global_place.tcl
	$(call mbist_stage,global_place,flow/lp/global_place.tcl)
	grep '^spare' $(MBIST_LOGS)/global_place.log

$(MBIST_LAYOUT)/5_scan_stitch.odb: $(MBIST_LAYOUT)/4_global_place.odb flow/scan_stitch.tcl
	$(call mbist_stage,scan_stitch,flow/scan_stitch.tcl)
	grep '^scan chain' $(MBIST_LOGS)/scan_stitch.log

$(MBIST_LAYOUT)/6_detailed_place.odb: $(MBIST_LAYOUT)/5_scan_stitch.odb flow/detailed_place.tcl flow/tie_cells.tcl flow/lp/detailed_place.tcl
	$(call mbist_stage,detailed_place,flow/lp/detailed_place.tcl)

$(MBIST_LAYOUT)/6_detailed_place.function.v: $(MBIST_LAYOUT)/6_detailed_place.odb flow/placed_netlist.tcl
	$(call mbist_stage,placed_netlist,flow/placed_netlist.tcl)

# Global route trial and placed timing, the measures of a placement
$(MBIST_LAYOUT)/7_global_route.odb: $(MBIST_LAYOUT)/6_detailed_place.odb flow/global_route.tcl
	$(call mbist_stage,global_route,flow/global_route.tcl)

$(MBIST_LAYOUT)/placed_timing_7.30.txt: $(MBIST_LAYOUT)/6_detailed_place.odb flow/report_placed.tcl flow/placed_summary.tcl
	$(call mbist_stage,placed_timing,flow/report_placed.tcl,CORE_PERIOD=7.30 CORE_SETUP_UNCERTAINTY=0.227)

mbist-synth: $(MBIST_SYNTH)/bnr.v
mbist-floorplan: $(MBIST_LAYOUT)/1_floorplan.odb
mbist-place: $(MBIST_LAYOUT)/6_detailed_place.odb

mbist-groute: $(MBIST_LAYOUT)/7_global_route.odb
	sed -n '/Final congestion report/,/Total  /p' $(MBIST_LOGS)/global_route.log
	cat $(MBIST_LAYOUT)/global_route_timing.txt

mbist-placed-timing: $(MBIST_LAYOUT)/placed_timing_7.30.txt
	head -40 $<

# Clock tree with the gates at their groups' centroids, repair, routing, power recovery and
# the final database
$(MBIST_LAYOUT)/8_clock_tree.odb: $(MBIST_LAYOUT)/6_detailed_place.odb flow/lp/clock_tree.tcl $(MBIST_SCRIPTS) $(TIMING_SCENES) $(MBIST_SDC)
	$(call mbist_stage,clock_tree,flow/lp/clock_tree.tcl)
	grep -E '^(clock port|clock gate)' $(MBIST_LOGS)/clock_tree.log | tail -8
	cat $(MBIST_LAYOUT)/8_clock_tree_report.txt

$(MBIST_LAYOUT)/9_route_global.odb: $(MBIST_LAYOUT)/8_clock_tree.odb flow/lp/route_global.tcl $(TIMING_SCENES)
	$(call mbist_stage,route_global,flow/lp/route_global.tcl)
	cat $(MBIST_LAYOUT)/9_route_global_report.txt

$(MBIST_LAYOUT)/10_route_detailed.odb: $(MBIST_LAYOUT)/9_route_global.odb flow/route_detailed.tcl $(TIMING_SCENES)
	$(call mbist_stage,route_detailed,flow/route_detailed.tcl)
	grep '^detailed route:' $(MBIST_LOGS)/route_detailed.log

$(MBIST_LAYOUT)/11_power_recovery.odb: $(MBIST_LAYOUT)/10_route_detailed.odb flow/lp/power_recovery.tcl $(TIMING_SCENES)
	$(call mbist_stage,power_recovery,flow/lp/power_recovery.tcl)
	grep -E '^(power recovery|detailed route:)' $(MBIST_LOGS)/power_recovery.log
	cat $(MBIST_LAYOUT)/11_power_recovery_report.txt

# The last slew and capacitance misses on extracted wires, by an ECO stage on the routed database
$(MBIST_LAYOUT)/12_electrical_eco.odb: $(MBIST_LAYOUT)/11_power_recovery.odb flow/mbist/electrical_eco.tcl $(TIMING_SCENES)
	$(call mbist_stage,electrical_eco,flow/mbist/electrical_eco.tcl)
	grep -E '^(electrical eco|detailed route:)' $(MBIST_LOGS)/electrical_eco.log
	cat $(MBIST_LAYOUT)/12_electrical_eco_report.txt

$(MBIST_FINAL)/bnr.def: $(MBIST_LAYOUT)/12_electrical_eco.odb flow/mbist/final.tcl $(TIMING_SCENES)
	$(call mbist_stage,final,flow/mbist/final.tcl)
	cat $(MBIST_LAYOUT)/final_report.txt

$(MBIST_FINAL)/bnr.gds: $(MBIST_FINAL)/bnr.def flow/stream_gds.py
	$(call stream_gds,$(MBIST_FINAL)/bnr.def,$@,$(MBIST_LOGS)/stream_gds.log)

$(MBIST_FINAL)/bnr.function.v: $(MBIST_FINAL)/bnr.def flow/placed_netlist.tcl
	$(call mbist_stage,final_netlist,flow/placed_netlist.tcl,NETLIST_OF_FINAL=1)

mbist: $(MBIST_FINAL)/bnr.gds $(MBIST_FINAL)/bnr.function.v

# Floorplan and scan targets of revision T, on its placed DEF or on CHECK_DEF
MBIST_CHECK_LOG ?= $(MBIST_LOGS)/check_floorplan.log
mbist-check-floorplan: $(MBIST_LAYOUT)/6_detailed_place.odb flow/check_floorplan.tcl flow/check_common.tcl flow/check_layers_scan.tcl
	BUILD_DIR=$(MBIST_LAYOUT) SYNTH_DIR=$(MBIST_SYNTH) LAYOUT_VARIANT_SETTINGS=$(MBIST_SETTINGS) SDC_FILE=$(MBIST_SDC) \
	  $(ROUTER) flow/check_floorplan.tcl 2>&1 | tee $(MBIST_CHECK_LOG) | \
	  grep -E '^(MISS|floorplan check|scan chain|channel|utilisation|core)'; exit $${PIPESTATUS[0]}

# Early sign-off on the placed DEF
mbist-early: $(MBIST_LAYOUT)/6_detailed_place.odb
mbist-early: $(MBIST_LAYOUT)/6_detailed_place.odb
	signoff run signoff/bnr_mbist.toml --early $(MBIST_LAYOUT)/6_detailed_place.def

# Nets across macro rows 2 and 3 on bnr_lp's placed DEF and on this revision's
.PHONY: mbist-crossings
mbist-crossings: $(MBIST_LAYOUT)/6_detailed_place.odb $(LP_LAYOUT)/6_detailed_place.odb flow/mbist/crossings.tcl
	for def in $(LP_LAYOUT)/6_detailed_place.def $(MBIST_LAYOUT)/6_detailed_place.def; do \
	  echo "$$def:"; \
	  CROSSINGS_DEF=$$def $(ROUTER) flow/mbist/crossings.tcl > $(MBIST_LOGS)/crossings.log 2>&1 || { tail -20 $(MBIST_LOGS)/crossings.log; exit 1; }; \
	  sed -n '/^crossings/,$$p' $(MBIST_LOGS)/crossings.log; \
	done

# Power by window with sign-off's power check: idle, held to 15 mW as bnr_lp's, and the
# self-test's own window in the workload run with its static drop, reported and not bounded
.PHONY: mbist-power-windows

mbist-power-windows: mbist $(MBIST_DIR)/sources.done $(MBIST_DIR)/bench.done $(RETAIN_DIR)/cases.done
	signoff run signoff/power_mbist_idle.toml --only power -j $(NUM_THREADS) > $(MBIST_LOGS)/power_idle.log 2>&1 || \
	  (tail -20 $(MBIST_LOGS)/power_idle.log; exit 1)
	signoff run signoff/power_mbist_test.toml --only power,ir -j $(NUM_THREADS) > $(MBIST_LOGS)/power_test.log 2>&1 || \
	  (tail -20 $(MBIST_LOGS)/power_test.log; exit 1)
	$(PYTHON) flow/lp/power_limit.py $(BUILD)/signoff/bnr_mbist-test/report.json --max-mw 1000 --label "bnr_mbist self-test"
	$(PYTHON) flow/lp/power_limit.py $(BUILD)/signoff/bnr_mbist-idle/report.json --max-mw $(LP_IDLE_LIMIT_MW) --label "bnr_mbist idle"

# Own checks of the routed revision: the floorplan check on the final DEF, equivalence of the
# three netlists with its RTL, the scan flush through every chain, the four-state reset check
# on its RTL and routed netlist with the test outputs, and the idle power
.PHONY: mbist-own-checks
MBIST_RESET_DEFINES = -DPRODUCT_LATENCY_PAST_10W=82 -DMBIST_PORTS
mbist-own-checks: mbist equivalence-mbist
	$(MAKE) mbist-check-floorplan CHECK_DEF=$(MBIST_FINAL)/bnr.def MBIST_CHECK_LOG=$(MBIST_LOGS)/check_floorplan_final.log
	$(MAKE) scan-flush SCAN_NETLIST=$(MBIST_FINAL)/bnr.v SCAN_STITCH_LOG=$(MBIST_LOGS)/scan_stitch.log CHECKS_DIR=$(MBIST_DIR)/checks
	$(MAKE) mbist-reset-check
	$(MAKE) mbist-unload
	$(MAKE) mbist-power-windows

# Four-state reset check on the RTL and on the routed netlist, with the test's outputs
.PHONY: mbist-reset-check
mbist-reset-check: mbist
	$(MAKE) reset-check RESET_CHECK_DEFINES="$(MBIST_RESET_DEFINES)" RESET_CHECK_RTL="$(MBIST_RTL_FILES)" CHECKS_DIR=$(MBIST_DIR)/checks/rtl
	$(MAKE) reset-check RESET_CHECK_DEFINES="$(MBIST_RESET_DEFINES)" RESET_CHECK_RTL=$(MBIST_FINAL)/bnr.v CHECKS_DIR=$(MBIST_DIR)/checks/final

# The same check on a copy of the RTL whose mbist_done has no reset value must report it
.PHONY: mbist-reset-check-broken
mbist-reset-check-broken: $(MBIST_DIR)/sources.done
	$(MAKE) reset-check-broken RESET_CHECK_DEFINES="$(MBIST_RESET_DEFINES)" RESET_CHECK_RTL="$(MBIST_RTL_FILES)" \
	  CHECKS_DIR=$(MBIST_DIR)/checks/rtl BROKEN_RESET_FILE=bnr_mbist_control.sv \
	  BROKEN_RESET_LINE="mbist_done <= 1'b0;" BROKEN_RESET_SHOWS="mbist_done x"

# Fail flags of the routed netlist: their chain positions, and a test with a planted fault in
# one macro followed by an unload of the flags by a scan shift, once per listed fault; the
# broken run swaps the places of two flags and must fail
MBIST_UNLOAD_DIR ?= $(MBIST_DIR)/checks/unload
MBIST_UNLOAD_FAULTS ?= stuck_at:4 address:14
MBIST_UNLOAD_NETLIST ?= $(MBIST_FINAL)/bnr.v
MBIST_UNLOAD_STITCH_LOG ?= $(MBIST_LOGS)/scan_stitch.log
MBIST_UNLOAD_SECONDS ?= 900
.PHONY: mbist-flag-report mbist-unload mbist-unload-broken

mbist-flag-report: $(MBIST_FINAL)/bnr.def flow/mbist/flag_report.py flow/scan_chains.py
	$(PYTHON) flow/mbist/flag_report.py $(MBIST_FINAL)/bnr.v | tee $(MBIST_DIR)/flag_report.txt

# Runs of the unload bench in folder $(1) with fault list $(2) and flag places $(3)
define mbist_unload
	mkdir -p $(1)
	$(call cell_models,$(CELL_LIBERTY),$(1)/cells.v) > $(1)/cells.log 2>&1 || { cat $(1)/cells.log; exit 1; }
	printf '%s\n' -DFUNCTIONAL $(1)/cells.v tests/scan_flush/sg13g2_slgcp_1.sv $(MBIST_SRAM_MODEL) $(MBIST_UNLOAD_NETLIST) \
	  tests/mbist_unload/mbist_unload_tb.sv > $(1)/files.f
	chains=$$(sed -n 's/^scan chain \([0-9][0-9]*\):.* \([0-9][0-9]*\) flops.*/+chain\1=\2/p' $(MBIST_UNLOAD_STITCH_LOG)); \
	test $$(echo $$chains | wc -w) -eq 8 || { echo "mbist unload: no eight chains in the stitch log"; exit 1; }; \
	for fault in $(2); do \
	  ( timeout $(MBIST_UNLOAD_SECONDS) $(call simulate,$(1)/files.f,mbist_unload_tb,1) $$chains $(3) \
	      +sram_fault=$${fault%%:*} +sram_fault_macro=$${fault##*:} > $(1)/$$fault.log 2>&1; echo $$? > $(1)/$$fault.status ) & \
	done; wait; \
	status=0; \
	for fault in $(2); do \
	  grep -E '^(mbist unload|[0-9.]+ ns:|MBIST UNLOAD)' $(1)/$$fault.log; \
	  test "$$(cat $(1)/$$fault.status)" = 0 && grep -q '^MBIST UNLOAD PASS$$' $(1)/$$fault.log || status=1; \
	done; \
	exit $$status
endef

mbist-unload: $(MBIST_UNLOAD_NETLIST:.v=.def) flow/mbist/flag_report.py tests/mbist_unload/mbist_unload_tb.sv $(MBIST_SRAM_MODEL)
	flags=$$($(PYTHON) flow/mbist/flag_report.py $(MBIST_UNLOAD_NETLIST) --plusargs) || exit 1; \
	$(MAKE) mbist-unload-run MBIST_UNLOAD_FLAGS="$$flags" MBIST_UNLOAD_RUN_DIR=$(MBIST_UNLOAD_DIR)

mbist-unload-broken: $(MBIST_UNLOAD_NETLIST:.v=.def) flow/mbist/flag_report.py tests/mbist_unload/mbist_unload_tb.sv $(MBIST_SRAM_MODEL)
	flags=$$($(PYTHON) flow/mbist/flag_report.py $(MBIST_UNLOAD_NETLIST) --plusargs) || exit 1; \
	swapped=$$(echo "$$flags" | sed -e 's/+flag4=/+flagX=/' -e 's/+flag5=/+flag4=/' -e 's/+flagX=/+flag5=/'); \
	test "$$swapped" != "$$flags" || { echo "mbist unload: the swap changed nothing"; exit 1; }; \
	! $(MAKE) mbist-unload-run MBIST_UNLOAD_FLAGS="$$swapped" MBIST_UNLOAD_RUN_DIR=$(MBIST_UNLOAD_DIR)-broken \
	  MBIST_UNLOAD_FAULTS=stuck_at:4 && echo "mbist unload with flags 4 and 5 swapped failed, as it must"

.PHONY: mbist-unload-run
mbist-unload-run:
	$(call mbist_unload,$(MBIST_UNLOAD_RUN_DIR),$(MBIST_UNLOAD_FAULTS),$(MBIST_UNLOAD_FLAGS))

# Picture of the routed revision, for its run record
.PHONY: mbist-picture
mbist-picture: $(MBIST_FINAL)/bnr.def flow/picture_routed.tcl
	$(call routed_picture,$(MBIST_FINAL)/bnr.def,$(PICTURE_DIR)/mbist_routed.png)
