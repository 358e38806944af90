# Square derivative: revision B's RTL laid out afresh in a square outline at 7.30 ns. The
# base's stage scripts serve, with the square's settings read over the base's and its own
# floorplan; results go to build/square.

SQUARE_DIR ?= $(BUILD)/square
SQUARE_SYNTH = $(SQUARE_DIR)/synth
SQUARE_LAYOUT = $(SQUARE_DIR)/layout
SQUARE_FINAL = $(SQUARE_DIR)/final
SQUARE_LOGS = $(SQUARE_DIR)/logs
SQUARE_SETTINGS = flow/square/settings.tcl
SQUARE_SCRIPTS = $(FLOW_SETTINGS) $(SQUARE_SETTINGS) flow/square/regions.tcl flow/floorplan_common.tcl

.PHONY: square square-synth square-floorplan square-place square-groute square-placed-timing \
        square-check-floorplan square-early square-picture

# Synthesis of the patched RTL with the 7.30 ns constraints
$(SQUARE_SYNTH)/bnr.v: $(REVB_DIR)/sources.done $(SDC_FILE) $(SYNTH_SCRIPT) $(HIERARCHY_SCRIPT)
	mkdir -p $(SQUARE_SYNTH) $(SQUARE_LOGS)
	SYNTH_OUT=$(SQUARE_SYNTH) SYNTH_FILES="$(REVB_RTL_FILES)" $(SYNTHESIS) $(HIERARCHY_SCRIPT) > $(SQUARE_LOGS)/hierarchy.log 2>&1
	SYNTH_OUT=$(SQUARE_SYNTH) SYNTH_FILES="$(REVB_RTL_FILES)" CORE_PERIOD=7.30 $(SYNTHESIS) $(SYNTH_SCRIPT) \
	  > $(SQUARE_LOGS)/synth.log 2>&1 || (tail -20 $(SQUARE_LOGS)/synth.log; exit 1)
	tail -12 $(SQUARE_LOGS)/synth.log

# One stage of the square's layout, from script $(2) with log name $(1) and settings $(3)
define square_stage
	mkdir -p $(SQUARE_LAYOUT) $(SQUARE_LOGS)
	$(3) BUILD_DIR=$(SQUARE_LAYOUT) SYNTH_DIR=$(SQUARE_SYNTH) FINAL_DIR=$(SQUARE_FINAL) LAYOUT_VARIANT_SETTINGS=$(SQUARE_SETTINGS) \
	  $(ROUTER) $(2) > $(SQUARE_LOGS)/$(1).log 2>&1 || (tail -20 $(SQUARE_LOGS)/$(1).log; exit 1)
endef

$(SQUARE_LAYOUT)/1_floorplan.odb: $(SQUARE_SYNTH)/bnr.v flow/square/floorplan.tcl $(SQUARE_SCRIPTS) $(SDC_FILE)
	$(call square_stage,floorplan,flow/square/floorplan.tcl)
	grep -E '^(region|outline|columns|channel|pins)' $(SQUARE_LOGS)/floorplan.log

$(SQUARE_LAYOUT)/2_scan_swap.odb: $(SQUARE_LAYOUT)/1_floorplan.odb flow/scan_swap.tcl
	$(call square_stage,scan_swap,flow/scan_swap.tcl)

$(SQUARE_LAYOUT)/3_power_grid.odb: $(SQUARE_LAYOUT)/2_scan_swap.odb flow/power_grid.tcl
	$(call square_stage,power_grid,flow/power_grid.tcl)

$(SQUARE_LAYOUT)/4_global_place.odb: $(SQUARE_LAYOUT)/3_power_grid.odb flow/global_place.tcl
	$(call square_stage,global_place,flow/global_place.tcl)

$(SQUARE_LAYOUT)/5_scan_stitch.odb: $(SQUARE_LAYOUT)/4_global_place.odb flow/scan_stitch.tcl
	$(call square_stage,scan_stitch,flow/scan_stitch.tcl)
	grep '^scan chain' $(SQUARE_LOGS)/scan_stitch.log

$(SQUARE_LAYOUT)/6_detailed_place.odb: $(SQUARE_LAYOUT)/5_scan_stitch.odb flow/detailed_place.tcl flow/tie_cells.tcl
	$(call square_stage,detailed_place,flow/detailed_place.tcl)

$(SQUARE_LAYOUT)/6_detailed_place.function.v: $(SQUARE_LAYOUT)/6_detailed_place.odb flow/placed_netlist.tcl
	$(call square_stage,placed_netlist,flow/placed_netlist.tcl)

# Global route trial and placed timing, the measures of a placement
$(SQUARE_LAYOUT)/7_global_route.odb: $(SQUARE_LAYOUT)/6_detailed_place.odb flow/global_route.tcl
	$(call square_stage,global_route,flow/global_route.tcl)

$(SQUARE_LAYOUT)/placed_timing.txt: $(SQUARE_LAYOUT)/6_detailed_place.odb flow/square/report_placed.tcl flow/placed_summary.tcl
	$(call square_stage,placed_timing,flow/square/report_placed.tcl)

square-synth: $(SQUARE_SYNTH)/bnr.v
square-floorplan: $(SQUARE_LAYOUT)/1_floorplan.odb
square-place: $(SQUARE_LAYOUT)/6_detailed_place.odb

square-groute: $(SQUARE_LAYOUT)/7_global_route.odb
	sed -n '/Final congestion report/,/Total  /p' $(SQUARE_LOGS)/global_route.log
	cat $(SQUARE_LAYOUT)/global_route_timing.txt

square-placed-timing: $(SQUARE_LAYOUT)/placed_timing.txt
	head -40 $<

square-picture: $(SQUARE_LAYOUT)/7_global_route.odb
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(SQUARE_LAYOUT) PICTURE_DIR=$(SQUARE_DIR)/pictures $(PICTURE_VIEWER) -exit flow/picture.tcl \
	  > $(SQUARE_LOGS)/picture.log 2>&1 || (tail -20 $(SQUARE_LOGS)/picture.log; exit 1)
	ls -l $(SQUARE_DIR)/pictures

# Clock trees with repair, routing and the final database
$(SQUARE_LAYOUT)/8_clock_tree.odb: $(SQUARE_LAYOUT)/6_detailed_place.odb flow/clock_tree.tcl flow/square/strong_drivers.tcl $(SQUARE_SCRIPTS) $(TIMING_SCENES) $(SDC_FILE)
	$(call square_stage,clock_tree,flow/clock_tree.tcl)
	grep '^clock port' $(SQUARE_LOGS)/clock_tree.log
	cat $(SQUARE_LAYOUT)/8_clock_tree_report.txt

$(SQUARE_LAYOUT)/9_route_global.odb: $(SQUARE_LAYOUT)/8_clock_tree.odb flow/route_global.tcl $(TIMING_SCENES)
	$(call square_stage,route_global,flow/route_global.tcl)
	cat $(SQUARE_LAYOUT)/9_route_global_report.txt

$(SQUARE_LAYOUT)/10_route_detailed.odb: $(SQUARE_LAYOUT)/9_route_global.odb flow/route_detailed.tcl $(TIMING_SCENES)
	$(call square_stage,route_detailed,flow/route_detailed.tcl)
	grep '^detailed route:' $(SQUARE_LOGS)/route_detailed.log

$(SQUARE_FINAL)/bnr.def: $(SQUARE_LAYOUT)/10_route_detailed.odb flow/final.tcl $(TIMING_SCENES)
	$(call square_stage,final,flow/final.tcl)
	cat $(SQUARE_LAYOUT)/final_report.txt

$(SQUARE_FINAL)/bnr.gds: $(SQUARE_FINAL)/bnr.def flow/stream_gds.py
	$(call stream_gds,$(SQUARE_FINAL)/bnr.def,$@,$(SQUARE_LOGS)/stream_gds.log)

$(SQUARE_FINAL)/bnr.function.v: $(SQUARE_FINAL)/bnr.def flow/placed_netlist.tcl
	$(call square_stage,final_netlist,flow/placed_netlist.tcl,NETLIST_OF_FINAL=1)

square: $(SQUARE_FINAL)/bnr.gds $(SQUARE_FINAL)/bnr.function.v

# Floorplan and scan targets of the square, on its placed DEF or on CHECK_DEF
SQUARE_CHECK_LOG ?= $(SQUARE_LOGS)/check_floorplan.log
square-check-floorplan: $(SQUARE_LAYOUT)/6_detailed_place.odb flow/square/check_floorplan.tcl flow/check_common.tcl flow/check_layers_scan.tcl
	BUILD_DIR=$(SQUARE_LAYOUT) SYNTH_DIR=$(SQUARE_SYNTH) LAYOUT_VARIANT_SETTINGS=$(SQUARE_SETTINGS) \
	  $(ROUTER) flow/square/check_floorplan.tcl 2>&1 | tee $(SQUARE_CHECK_LOG) | \
	  grep -E '^(MISS|floorplan check|scan chain|channel|utilisation|core|die|gap)'; exit $${PIPESTATUS[0]}

# The check must fail on a broken copy: a macro moved, one turned, a pin off its range and
# a cell in the gap
square-check-floorplan-broken: $(SQUARE_LAYOUT)/6_detailed_place.odb flow/square/break_floorplan.py
	gap_x=$$(sed -n 's/^set region_boxes.* A {\([0-9.]*\) .*/\1/p' $(SQUARE_LAYOUT)/regions.tcl); \
	$(PYTHON) flow/square/break_floorplan.py $(SQUARE_LAYOUT)/6_detailed_place.def $(SQUARE_LAYOUT)/broken.def \
	  $$(awk -v x=$$gap_x 'BEGIN { printf "%d", (x + 596.48 + 60) * 1000 }')
	! $(MAKE) square-check-floorplan CHECK_DEF=$(SQUARE_LAYOUT)/broken.def SQUARE_CHECK_LOG=$(SQUARE_LOGS)/check_floorplan_broken.log > /dev/null
	for miss in "rows' gaps differ" 'row orientations' 'port in_quad' 'in the gap beside a macro'; do \
	  grep -q "^MISS: .*$$miss" $(SQUARE_LOGS)/check_floorplan_broken.log || { echo "no miss for '$$miss'"; exit 1; }; done
	@echo "the square's floorplan check failed on each change of the broken copy, as it must"

# Early sign-off on the placed DEF
square-early: $(SQUARE_LAYOUT)/6_detailed_place.odb
	signoff run signoff/bnr_square.toml --early $(SQUARE_LAYOUT)/6_detailed_place.def

# Own checks of the routed square: the floorplan check on the final DEF, equivalence of the
# synthesized, placed and routed netlists with the patched RTL, the scan flush through every
# chain, and the four-state reset check on the patched RTL and on the routed netlist
.PHONY: square-own-checks
square-own-checks: square square-check-floorplan-broken equivalence-square
	$(MAKE) square-check-floorplan CHECK_DEF=$(SQUARE_FINAL)/bnr.def SQUARE_CHECK_LOG=$(SQUARE_LOGS)/check_floorplan_final.log
	$(MAKE) scan-flush SCAN_NETLIST=$(SQUARE_FINAL)/bnr.v SCAN_STITCH_LOG=$(SQUARE_LOGS)/scan_stitch.log CHECKS_DIR=$(SQUARE_DIR)/checks
	$(MAKE) reset-check RESET_CHECK_RTL="$(REVB_RTL_FILES)" CHECKS_DIR=$(SQUARE_DIR)/checks/rtl
	$(MAKE) reset-check RESET_CHECK_RTL=$(SQUARE_FINAL)/bnr.v CHECKS_DIR=$(SQUARE_DIR)/checks/final

$(PICTURE_DIR)/square_routed.png: $(SQUARE_FINAL)/bnr.def flow/picture_routed.tcl
	mkdir -p $(PICTURE_DIR) $(SQUARE_LOGS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SQUARE_FINAL)/bnr.def PICTURE_FILE=$@ $(PICTURE_VIEWER) -exit flow/picture_routed.tcl \
	  > $(SQUARE_LOGS)/square_routed.png.log 2>&1 || (tail -20 $(SQUARE_LOGS)/square_routed.png.log; exit 1)
	ls -l $@

picture: $(PICTURE_DIR)/square_routed.png
