# Low-power derivative: revision R's RTL with the power patch, laid out afresh in the base's
# floorplan at 7.30 ns. The base's stage scripts serve where the stage is the same, with the
# derivative's settings read over the base's; results go to build/lp.

LP_DIR ?= $(BUILD)/lp
LP_SYNTH = $(LP_DIR)/synth
LP_LAYOUT = $(LP_DIR)/layout
LP_FINAL = $(LP_DIR)/final
LP_LOGS = $(LP_DIR)/logs
LP_SETTINGS = flow/lp/settings.tcl
LP_PATCHES = flow/lp/rtl.patch
LP_RTL_FILES = $(patsubst rtl/%,$(LP_DIR)/rtl/%,$(RTL_FILES))
LP_SCRIPTS = $(FLOW_SETTINGS) $(LP_SETTINGS)

.PHONY: lp lp-sources lp-synth lp-floorplan lp-place lp-groute lp-placed-timing lp-check-floorplan \
        lp-early lp-own-checks lp-bench lp-load-fractions

# Revision R's sources with the power patch after revision B's and revision R's
$(LP_DIR)/sources.done: $(RETAIN_DIR)/sources.done $(LP_PATCHES)
	rm -rf $(LP_DIR)/rtl
	mkdir -p $(LP_DIR)/rtl
	cp $(RETAIN_RTL_FILES) $(LP_DIR)/rtl/
	for patch in $(LP_PATCHES); do \
	  patch -p1 -d $(LP_DIR) --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	touch $@

$(LP_RTL_FILES): $(LP_DIR)/sources.done

lp-sources: $(LP_DIR)/sources.done

# Synthesis of the low-power RTL with the 7.30 ns constraints
$(LP_SYNTH)/bnr.v: $(LP_DIR)/sources.done $(SDC_FILE) $(SYNTH_SCRIPT) $(HIERARCHY_SCRIPT)
	mkdir -p $(LP_SYNTH) $(LP_LOGS)
	SYNTH_OUT=$(LP_SYNTH) SYNTH_FILES="$(LP_RTL_FILES)" $(SYNTHESIS) $(HIERARCHY_SCRIPT) > $(LP_LOGS)/hierarchy.log 2>&1
	SYNTH_OUT=$(LP_SYNTH) SYNTH_FILES="$(LP_RTL_FILES)" CORE_PERIOD=7.30 CORE_SETUP_UNCERTAINTY=0.227 $(SYNTHESIS) $(SYNTH_SCRIPT) \
	  > $(LP_LOGS)/synth.log 2>&1 || (tail -20 $(LP_LOGS)/synth.log; exit 1)
	tail -12 $(LP_LOGS)/synth.log

# One stage of the derivative's layout, from script $(2) with log name $(1) and settings $(3)
define lp_stage
	mkdir -p $(LP_LAYOUT) $(LP_LOGS)
	$(3) BUILD_DIR=$(LP_LAYOUT) SYNTH_DIR=$(LP_SYNTH) FINAL_DIR=$(LP_FINAL) LAYOUT_VARIANT_SETTINGS=$(LP_SETTINGS) \
	  $(ROUTER) $(2) > $(LP_LOGS)/$(1).log 2>&1 || (tail -20 $(LP_LOGS)/$(1).log; exit 1)
endef

$(LP_LAYOUT)/1_floorplan.odb: $(LP_SYNTH)/bnr.v flow/floorplan.tcl flow/floorplan_common.tcl $(LP_SCRIPTS) $(SDC_FILE)
	$(call lp_stage,floorplan,flow/floorplan.tcl)
	grep -E '^(outline|channel)[: ]' $(LP_LOGS)/floorplan.log

$(LP_LAYOUT)/2_scan_swap.odb: $(LP_LAYOUT)/1_floorplan.odb flow/scan_swap.tcl
	$(call lp_stage,scan_swap,flow/scan_swap.tcl)

$(LP_LAYOUT)/3_power_grid.odb: $(LP_LAYOUT)/2_scan_swap.odb flow/power_grid.tcl
	$(call lp_stage,power_grid,flow/power_grid.tcl)

# Global placement, then the spare cells
$(LP_LAYOUT)/4_global_place.odb: $(LP_LAYOUT)/3_power_grid.odb flow/global_place.tcl flow/lp/global_place.tcl
	$(call lp_stage,global_place,flow/lp/global_place.tcl)
	grep '^spare' $(LP_LOGS)/global_place.log

$(LP_LAYOUT)/5_scan_stitch.odb: $(LP_LAYOUT)/4_global_place.odb flow/scan_stitch.tcl
	$(call lp_stage,scan_stitch,flow/scan_stitch.tcl)
	grep '^scan chain' $(LP_LOGS)/scan_stitch.log

$(LP_LAYOUT)/6_detailed_place.odb: $(LP_LAYOUT)/5_scan_stitch.odb flow/detailed_place.tcl flow/tie_cells.tcl flow/lp/detailed_place.tcl
	$(call lp_stage,detailed_place,flow/lp/detailed_place.tcl)

$(LP_LAYOUT)/6_detailed_place.function.v: $(LP_LAYOUT)/6_detailed_place.odb flow/placed_netlist.tcl
	$(call lp_stage,placed_netlist,flow/placed_netlist.tcl)

# Global route trial and placed timing, the measures of a placement
$(LP_LAYOUT)/7_global_route.odb: $(LP_LAYOUT)/6_detailed_place.odb flow/global_route.tcl
	$(call lp_stage,global_route,flow/global_route.tcl)

$(LP_LAYOUT)/placed_timing_7.30.txt: $(LP_LAYOUT)/6_detailed_place.odb flow/report_placed.tcl flow/placed_summary.tcl
	$(call lp_stage,placed_timing,flow/report_placed.tcl,CORE_PERIOD=7.30 CORE_SETUP_UNCERTAINTY=0.227)

lp-synth: $(LP_SYNTH)/bnr.v
lp-floorplan: $(LP_LAYOUT)/1_floorplan.odb
lp-place: $(LP_LAYOUT)/6_detailed_place.odb

lp-groute: $(LP_LAYOUT)/7_global_route.odb
	sed -n '/Final congestion report/,/Total  /p' $(LP_LOGS)/global_route.log
	cat $(LP_LAYOUT)/global_route_timing.txt

lp-placed-timing: $(LP_LAYOUT)/placed_timing_7.30.txt
	head -40 $<

# Clock tree with the gates at their groups' centroids, repair, routing, power recovery and
# the final database
$(LP_LAYOUT)/8_clock_tree.odb: $(LP_LAYOUT)/6_detailed_place.odb flow/lp/clock_tree.tcl $(LP_SCRIPTS) $(TIMING_SCENES) $(SDC_FILE)
	$(call lp_stage,clock_tree,flow/lp/clock_tree.tcl)
	grep -E '^(clock port|clock gate)' $(LP_LOGS)/clock_tree.log | tail -8
	cat $(LP_LAYOUT)/8_clock_tree_report.txt

$(LP_LAYOUT)/9_route_global.odb: $(LP_LAYOUT)/8_clock_tree.odb flow/lp/route_global.tcl $(TIMING_SCENES)
	$(call lp_stage,route_global,flow/lp/route_global.tcl)
	cat $(LP_LAYOUT)/9_route_global_report.txt

$(LP_LAYOUT)/10_route_detailed.odb: $(LP_LAYOUT)/9_route_global.odb flow/route_detailed.tcl $(TIMING_SCENES)
	$(call lp_stage,route_detailed,flow/route_detailed.tcl)
	grep '^detailed route:' $(LP_LOGS)/route_detailed.log

$(LP_LAYOUT)/11_power_recovery.odb: $(LP_LAYOUT)/10_route_detailed.odb flow/lp/power_recovery.tcl $(TIMING_SCENES)
	$(call lp_stage,power_recovery,flow/lp/power_recovery.tcl)
	grep -E '^(power recovery|detailed route:)' $(LP_LOGS)/power_recovery.log
	cat $(LP_LAYOUT)/11_power_recovery_report.txt

$(LP_FINAL)/bnr.def: $(LP_LAYOUT)/11_power_recovery.odb flow/lp/final.tcl $(TIMING_SCENES)
	$(call lp_stage,final,flow/lp/final.tcl)
	cat $(LP_LAYOUT)/final_report.txt

$(LP_FINAL)/bnr.gds: $(LP_FINAL)/bnr.def flow/stream_gds.py
	$(call stream_gds,$(LP_FINAL)/bnr.def,$@,$(LP_LOGS)/stream_gds.log)

$(LP_FINAL)/bnr.function.v: $(LP_FINAL)/bnr.def flow/placed_netlist.tcl
	$(call lp_stage,final_netlist,flow/placed_netlist.tcl,NETLIST_OF_FINAL=1)

lp: $(LP_FINAL)/bnr.gds $(LP_FINAL)/bnr.function.v

# Floorplan and scan targets of the derivative, on its placed DEF or on CHECK_DEF
LP_CHECK_LOG ?= $(LP_LOGS)/check_floorplan.log
lp-check-floorplan: $(LP_LAYOUT)/6_detailed_place.odb flow/check_floorplan.tcl flow/check_common.tcl flow/check_layers_scan.tcl
	BUILD_DIR=$(LP_LAYOUT) SYNTH_DIR=$(LP_SYNTH) LAYOUT_VARIANT_SETTINGS=$(LP_SETTINGS) \
	  $(ROUTER) flow/check_floorplan.tcl 2>&1 | tee $(LP_CHECK_LOG) | \
	  grep -E '^(MISS|floorplan check|scan chain|channel|utilisation|core)'; exit $${PIPESTATUS[0]}

# Early sign-off on the placed DEF
lp-early: $(LP_LAYOUT)/6_detailed_place.odb
	signoff run signoff/bnr_lp.toml --early $(LP_LAYOUT)/6_detailed_place.def

# Load fractions of the gated register groups in the workload run, on revision R's RTL and
# on the low-power RTL
LP_PROBE_DIR = $(LP_DIR)/probe
LP_PROBE_SECONDS ?= 900

define lp_probe
	rm -rf $(LP_PROBE_DIR)/$(1)
	mkdir -p $(LP_PROBE_DIR)/$(1)
	printf '%s\n' $(RETAIN_BENCH_MODELS) $(2) $(RETAIN_BENCH) flow/lp/load_probe.sv > $(LP_PROBE_DIR)/$(1)/files.f
	timeout $(LP_PROBE_SECONDS) $(call simulate,$(LP_PROBE_DIR)/$(1)/files.f,bnr_tb,1) +test=workload +cases=$(RETAIN_CASES) \
	  > $(LP_PROBE_DIR)/$(1)/run.log 2>&1 || (tail -20 $(LP_PROBE_DIR)/$(1)/run.log; exit 1)
	grep -q '^BENCH PASS' $(LP_PROBE_DIR)/$(1)/run.log
	grep '^LOAD' $(LP_PROBE_DIR)/$(1)/run.log > $(LP_PROBE_DIR)/$(1).txt
	test $$(wc -l < $(LP_PROBE_DIR)/$(1).txt) -eq 20
endef

lp-load-fractions: $(LP_DIR)/sources.done $(RETAIN_DIR)/cases.done flow/lp/load_probe.sv
	$(call lp_probe,retain,$(RETAIN_RTL_FILES))
	$(call lp_probe,lp,$(LP_RTL_FILES))
	paste -d '|' $(LP_PROBE_DIR)/retain.txt $(LP_PROBE_DIR)/lp.txt | sed -e 's/|LOAD [^|]*fraction / | /' -e 's/|LOAD [a-z ]*idle / | /'

# Power by window with sign-off's power check: the derivative's idle window, held to 15 mW,
# and its whole run; the streaming window is the configuration's own. The released product
# it replaces is measured on the same windows, and its idle figure fails the same limit.
LP_IDLE_LIMIT_MW = 15
LP_WINDOW_VARS = -D product=bnr_lp -D design=flow/lp/design.json -D layout=$(LP_FINAL)/bnr.def \
                 -D gds=$(LP_FINAL)/bnr.gds -D synth=$(LP_SYNTH)/bnr.v
.PHONY: lp-power-windows lp-power-streaming retain-eco-power-windows lp-power-breakdown

lp-power-windows: lp $(RETAIN_DIR)/cases.done
	signoff run signoff/power_idle.toml $(LP_WINDOW_VARS) --only power -j $(NUM_THREADS) > $(LP_LOGS)/power_idle.log 2>&1 || \
	  (tail -20 $(LP_LOGS)/power_idle.log; exit 1)
	signoff run signoff/power_whole.toml $(LP_WINDOW_VARS) --only power -j $(NUM_THREADS) > $(LP_LOGS)/power_whole.log 2>&1 || \
	  (tail -20 $(LP_LOGS)/power_whole.log; exit 1)
	$(PYTHON) flow/lp/power_limit.py $(BUILD)/signoff/bnr_lp-whole/report.json --max-mw 1000 --label "bnr_lp whole run"
	$(PYTHON) flow/lp/power_limit.py $(BUILD)/signoff/bnr_lp-idle/report.json --max-mw $(LP_IDLE_LIMIT_MW) --label "bnr_lp idle"

lp-power-streaming: lp $(RETAIN_DIR)/cases.done
	signoff run signoff/bnr_lp.toml --only power -j $(NUM_THREADS) > $(LP_LOGS)/power_streaming.log 2>&1 || \
	  (tail -20 $(LP_LOGS)/power_streaming.log; exit 1)
	$(PYTHON) flow/lp/power_limit.py $(BUILD)/signoff/bnr_lp/report.json --max-mw 110 --label "bnr_lp streaming"

retain-eco-power-windows: retain-eco retain-cases
	mkdir -p $(LP_LOGS)
	signoff run signoff/power_streaming.toml --only power -j $(NUM_THREADS) > $(LP_LOGS)/retain_eco_streaming.log 2>&1 || \
	  (tail -20 $(LP_LOGS)/retain_eco_streaming.log; exit 1)
	signoff run signoff/power_idle.toml --only power -j $(NUM_THREADS) > $(LP_LOGS)/retain_eco_idle.log 2>&1 || \
	  (tail -20 $(LP_LOGS)/retain_eco_idle.log; exit 1)
	$(PYTHON) flow/lp/power_limit.py $(BUILD)/signoff/bnr_retain_eco-streaming/report.json --max-mw 1000 --label "bnr_retain_eco streaming"
	! $(PYTHON) flow/lp/power_limit.py $(BUILD)/signoff/bnr_retain_eco-idle/report.json --max-mw $(LP_IDLE_LIMIT_MW) \
	  --label "bnr_retain_eco idle"
	@echo "the idle limit fails on bnr_retain_eco, as it must"

# Breakdown by class, unit and register group of each measured window
lp-power-breakdown:
	for run in bnr_retain_eco-streaming:$(RETAIN_DIR)/base/bnr.v bnr_retain_eco-idle:$(RETAIN_DIR)/base/bnr.v \
	           bnr_lp:$(LP_FINAL)/bnr.v bnr_lp-idle:$(LP_FINAL)/bnr.v; do \
	  $(PYTHON) flow/lp/power_breakdown.py $(BUILD)/signoff/$${run%%:*}/power/instances.tsv $${run#*:} --title $${run%%:*} || exit 1; \
	  echo; \
	done

# Own checks of the routed derivative: the floorplan check on the final DEF, equivalence of
# the synthesized, placed and routed netlists with the low-power RTL, the scan flush through
# every chain with the spare flops, the four-state reset check on the low-power RTL and on
# the routed netlist, and the idle power
.PHONY: lp-own-checks
lp-own-checks: lp equivalence-lp
	$(MAKE) lp-check-floorplan CHECK_DEF=$(LP_FINAL)/bnr.def LP_CHECK_LOG=$(LP_LOGS)/check_floorplan_final.log
	$(MAKE) scan-flush SCAN_NETLIST=$(LP_FINAL)/bnr.v SCAN_STITCH_LOG=$(LP_LOGS)/scan_stitch.log CHECKS_DIR=$(LP_DIR)/checks
	$(MAKE) reset-check RESET_CHECK_DEFINES=-DPRODUCT_LATENCY_PAST_10W=82 RESET_CHECK_RTL="$(LP_RTL_FILES)" CHECKS_DIR=$(LP_DIR)/checks/rtl
	$(MAKE) reset-check RESET_CHECK_DEFINES=-DPRODUCT_LATENCY_PAST_10W=82 RESET_CHECK_RTL=$(LP_FINAL)/bnr.v CHECKS_DIR=$(LP_DIR)/checks/final
	$(MAKE) lp-power-windows

# Spare groups of the routed derivative: cells, spacing, and each spare flop's chain position
.PHONY: lp-spare-report
lp-spare-report: $(LP_FINAL)/bnr.def flow/lp/spare_report.py
	$(PYTHON) flow/lp/spare_report.py $(LP_FINAL)/bnr.v $(LP_FINAL)/bnr.def | tee $(LP_DIR)/spare_report.txt

# Clock trees of bnr_retain_eco's layout and the derivative's, side by side
.PHONY: lp-clock-tree-report
lp-clock-tree-report: $(LP_FINAL)/bnr.def flow/lp/clock_tree_report.py
	$(PYTHON) flow/lp/clock_tree_report.py $(RETAIN_DIR)/base/bnr.v $(RETAIN_DIR)/base/bnr.def --title bnr_retain_eco
	$(PYTHON) flow/lp/clock_tree_report.py $(LP_FINAL)/bnr.v $(LP_FINAL)/bnr.def --title bnr_lp
