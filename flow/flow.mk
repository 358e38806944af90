# Synthesis and layout to the routed GDS, the global route trial, pictures and checks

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

# Extraction of a final DEF as sign-off makes it, where timing must agree with sign-off
OPENROAD ?= openroad -no_splash -no_init -threads $(NUM_THREADS) -exit
EXTRACTOR ?= $(OPENROAD)
extract_def = EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) $(EXTRACTOR) flow/extract_def.tcl > $(3) 2>&1 || (tail -20 $(3); exit 1)

.PHONY: synth floorplan place check-floorplan placed-def placed-netlist early placed-timing groute picture picture-placed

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

$(FLOW_BUILD)/1_floorplan.odb: $(SYNTH_DIR)/bnr.v flow/floorplan.tcl flow/floorplan_common.tcl $(FLOW_SETTINGS) $(SDC_FILE)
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

picture-placed: $(FLOW_BUILD)/7_global_route.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DIR=$(PICTURE_DIR) $(PICTURE_VIEWER) -exit flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1 || (tail -20 $(LOG_DIR)/picture.log; exit 1)
	ls -l $(PICTURE_DIR)/placed.png $(PICTURE_DIR)/congestion.png


floorplan: $(FLOW_BUILD)/1_floorplan.odb

place: $(FLOW_BUILD)/6_detailed_place.odb

# The placed DEF is the early sign-off input
placed-def: place

placed-netlist: $(FLOW_BUILD)/6_detailed_place.function.v

CHECK_LOG ?= $(LOG_DIR)/check_floorplan.log
check-floorplan: place
	$(ROUTER) flow/check_floorplan.tcl 2>&1 | tee $(CHECK_LOG) | grep -E '^(MISS|floorplan check|scan chain|channel|utilisation|core)'; exit $${PIPESTATUS[0]}

early: place
	signoff run signoff/bnr.toml --early $(FLOW_BUILD)/6_detailed_place.def

placed-timing: place
	CORE_PERIOD=7.575 $(ROUTER) flow/report_placed.tcl > $(LOG_DIR)/placed_timing_7.575.log 2>&1
	CORE_PERIOD=7.30 $(ROUTER) flow/report_placed.tcl > $(LOG_DIR)/placed_timing_7.30.log 2>&1
	head -8 $(FLOW_BUILD)/placed_timing_7.575.txt $(FLOW_BUILD)/placed_timing_7.30.txt

# Clock trees with timing repair, global and detailed routing, the final database and its
# stream. The final DEF, database and GDS go where the sign-off configuration reads them.
FINAL_DIR ?= $(BUILD)/final
export FINAL_DIR
KLAYOUT ?= klayout
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_MASTER = RM_IHPSG13_1P_256x48_c2_bm_bist
STREAM_LEF_FILES = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef
STREAM_GDS_FILES = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/$(SRAM_MASTER).gds
# The macro's layout holds a few bit-cell frames with nothing drawn in them
STREAM_ALLOW_EMPTY = RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr)
TIMING_SCENES = flow/timing_scenes.tcl

.PHONY: cts route final gds clock-report

$(FLOW_BUILD)/8_clock_tree.odb: $(FLOW_BUILD)/6_detailed_place.odb flow/clock_tree.tcl $(TIMING_SCENES) $(SDC_FILE)
	$(call layout_stage,clock_tree)
	grep '^clock port' $(LOG_DIR)/clock_tree.log
	cat $(FLOW_BUILD)/8_clock_tree_report.txt

$(FLOW_BUILD)/9_route_global.odb: $(FLOW_BUILD)/8_clock_tree.odb flow/route_global.tcl $(TIMING_SCENES)
	$(call layout_stage,route_global)
	cat $(FLOW_BUILD)/9_route_global_report.txt

$(FLOW_BUILD)/10_route_detailed.odb: $(FLOW_BUILD)/9_route_global.odb flow/route_detailed.tcl $(TIMING_SCENES)
	$(call layout_stage,route_detailed)
	grep '^detailed route:' $(LOG_DIR)/route_detailed.log

$(FINAL_DIR)/bnr.def: $(FLOW_BUILD)/10_route_detailed.odb flow/final.tcl $(TIMING_SCENES)
	$(call layout_stage,final)
	cat $(FLOW_BUILD)/final_report.txt

# Stream of a final DEF merged with the kit's layouts: $(1) the DEF, $(2) the GDS, $(3) the log
define stream_gds
	$(KLAYOUT) -b -r flow/stream_gds.py -rd def_file=$(1) -rd out_file=$(2) -rd top=bnr \
	  -rd technology_file=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lef_files="$(STREAM_LEF_FILES)" -rd gds_files="$(STREAM_GDS_FILES)" \
	  -rd allow_empty='$(STREAM_ALLOW_EMPTY)' > $(3) 2>&1 || (tail -20 $(3); exit 1)
	grep '^stream:' $(3)
endef

$(FINAL_DIR)/bnr.gds: $(FINAL_DIR)/bnr.def flow/stream_gds.py
	$(call stream_gds,$(FINAL_DIR)/bnr.def,$@,$(LOG_DIR)/stream_gds.log)

cts: $(FLOW_BUILD)/8_clock_tree.odb

route: $(FLOW_BUILD)/10_route_detailed.odb

final: $(FINAL_DIR)/bnr.def

$(FINAL_DIR)/bnr.function.v: $(FINAL_DIR)/bnr.def flow/placed_netlist.tcl
	NETLIST_OF_FINAL=1 $(ROUTER) flow/placed_netlist.tcl > $(LOG_DIR)/final_netlist.log 2>&1 || (tail -20 $(LOG_DIR)/final_netlist.log; exit 1)

gds: $(FINAL_DIR)/bnr.gds

# Clock arrival after the tree and on the routed base
clock-report: $(FLOW_BUILD)/8_clock_tree.odb $(FINAL_DIR)/bnr.def flow/report_clocks.tcl
	CLOCK_REPORT_STAGE=8_clock_tree $(ROUTER) flow/report_clocks.tcl > $(LOG_DIR)/clocks_8_clock_tree.log 2>&1 || (tail -20 $(LOG_DIR)/clocks_8_clock_tree.log; exit 1)
	CLOCK_REPORT_STAGE=final $(ROUTER) flow/report_clocks.tcl > $(LOG_DIR)/clocks_final.log 2>&1 || (tail -20 $(LOG_DIR)/clocks_final.log; exit 1)
	cat $(FLOW_BUILD)/final_clocks.txt

# The routed base and the ECO revision, each from its final DEF
define routed_picture
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_FILE=$(2) $(PICTURE_VIEWER) -exit flow/picture_routed.tcl > $(LOG_DIR)/$(notdir $(2)).log 2>&1 || (tail -20 $(LOG_DIR)/$(notdir $(2)).log; exit 1)
	ls -l $(2)
endef

$(PICTURE_DIR)/base_routed.png: $(FINAL_DIR)/bnr.def flow/picture_routed.tcl
	$(call routed_picture,$(FINAL_DIR)/bnr.def,$@)

picture: $(PICTURE_DIR)/base_routed.png
