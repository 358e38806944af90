# Synthesis and layout through detailed placement, the global route trial, pictures and checks

FLOW_BUILD ?= $(BUILD)/bnr
SYNTH_DIR ?= $(BUILD)/synth
LOG_DIR = $(FLOW_BUILD)/logs
RTL_FILES ?= rtl/bnr_pkg.sv $(filter-out rtl/bnr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILE ?= constraints/bnr.sdc
FLOW_SETTINGS = flow/settings.tcl

export SYNTH_TOP = bnr
export SYNTH_OUT = $(SYNTH_DIR)
export SYNTH_FILES = $(RTL_FILES)
export SYNTH_SDC = $(SDC_FILE)
export SYNTH_THREADS = $(NUM_THREADS)
export NOISE_SEGMENTS
export BUILD_DIR = $(FLOW_BUILD)
export SYNTH_DIR
export SDC_FILE

.PHONY: synth floorplan place check-floorplan placed-def placed-netlist early placed-timing groute picture

synth: $(SYNTH_DIR)/bnr.v

# Synthesis aims at the ECO's 7.30 ns core clock, layout and sign-off of the base at 7.575 ns
SYNTH_CORE_PERIOD ?= 7.30

$(SYNTH_DIR)/bnr.v: $(RTL_FILES) $(SDC_FILE) $(SYNTH_SCRIPT) $(HIERARCHY_SCRIPT)
	mkdir -p $(SYNTH_DIR) $(LOG_DIR)
	$(SYNTHESIS) $(HIERARCHY_SCRIPT) > $(LOG_DIR)/hierarchy.log 2>&1
	CORE_PERIOD=$(SYNTH_CORE_PERIOD) $(SYNTHESIS) $(SYNTH_SCRIPT) > $(LOG_DIR)/synth.log 2>&1 || (tail -20 $(LOG_DIR)/synth.log; exit 1)
	tail -12 $(LOG_DIR)/synth.log

# One layout stage: its script reads the stage before and writes NAME.odb and NAME.def
define layout_stage
	mkdir -p $(FLOW_BUILD) $(LOG_DIR)
	$(ROUTER) flow/$(1).tcl > $(LOG_DIR)/$(1).log 2>&1 || (tail -20 $(LOG_DIR)/$(1).log; exit 1)
endef

$(FLOW_BUILD)/1_floorplan.odb: $(SYNTH_DIR)/bnr.v flow/floorplan.tcl $(FLOW_SETTINGS) $(SDC_FILE)
	$(call layout_stage,floorplan)
	grep -E '^(outline|channel)[: ]' $(LOG_DIR)/floorplan.log

$(FLOW_BUILD)/2_scan_swap.odb: $(FLOW_BUILD)/1_floorplan.odb flow/scan_swap.tcl
	$(call layout_stage,scan_swap)

$(FLOW_BUILD)/3_power_grid.odb: $(FLOW_BUILD)/2_scan_swap.odb flow/power_grid.tcl
	$(call layout_stage,power_grid)

$(FLOW_BUILD)/4_global_place.odb: $(FLOW_BUILD)/3_power_grid.odb flow/global_place.tcl
	$(call layout_stage,global_place)

$(FLOW_BUILD)/5_scan_stitch.odb: $(FLOW_BUILD)/4_global_place.odb flow/scan_stitch.tcl
	$(call layout_stage,scan_stitch)
	grep '^scan chain' $(LOG_DIR)/scan_stitch.log

$(FLOW_BUILD)/6_detailed_place.odb: $(FLOW_BUILD)/5_scan_stitch.odb flow/detailed_place.tcl flow/tie_cells.tcl
	$(call layout_stage,detailed_place)

$(FLOW_BUILD)/6_detailed_place.function.v: $(FLOW_BUILD)/6_detailed_place.odb flow/placed_netlist.tcl
	$(call layout_stage,placed_netlist)

# Global route is a trial of the placement; its overflow table is the result
$(FLOW_BUILD)/7_global_route.odb: $(FLOW_BUILD)/6_detailed_place.odb flow/global_route.tcl
	$(call layout_stage,global_route)

groute: $(FLOW_BUILD)/7_global_route.odb
	sed -n '/Final congestion report/,/Total  /p' $(LOG_DIR)/global_route.log
	grep -E 'GRT-90(10|11)' $(LOG_DIR)/global_route.log || true
	cat $(FLOW_BUILD)/global_route_timing.txt

# Pictures come from OpenROAD's viewer, which reads the DEF and the congestion map
PICTURE_DIR ?= $(BUILD)/pictures
PICTURE_VIEWER ?= openroad

picture: $(FLOW_BUILD)/7_global_route.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DIR=$(PICTURE_DIR) $(PICTURE_VIEWER) -exit flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1 || (tail -20 $(LOG_DIR)/picture.log; exit 1)
	ls -l $(PICTURE_DIR)/placed.png $(PICTURE_DIR)/congestion.png

floorplan: $(FLOW_BUILD)/1_floorplan.odb

place: $(FLOW_BUILD)/6_detailed_place.odb

# The placed DEF is the early sign-off input
placed-def: place

placed-netlist: $(FLOW_BUILD)/6_detailed_place.function.v

check-floorplan: place
	$(ROUTER) flow/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_floorplan.log | grep -E '^(MISS|floorplan check|scan chain|channel|utilisation|core)'; exit $${PIPESTATUS[0]}

early: place
	signoff run signoff/bnr.toml --early $(FLOW_BUILD)/6_detailed_place.def

placed-timing: place
	CORE_PERIOD=7.575 $(ROUTER) flow/report_placed.tcl > $(LOG_DIR)/placed_timing_7.575.log 2>&1
	CORE_PERIOD=7.30 $(ROUTER) flow/report_placed.tcl > $(LOG_DIR)/placed_timing_7.30.log 2>&1
	head -8 $(FLOW_BUILD)/placed_timing_7.575.txt $(FLOW_BUILD)/placed_timing_7.30.txt

include tools/equivalence.mk
