# Scan flush of the stitched netlist and four-state reset check of the RTL

.PHONY: scan-flush scan-flush-broken reset-check reset-check-broken

CHECKS_DIR ?= $(BUILD)/checks
CHECK_SECONDS ?= 120
CHECK_SEED ?= 1
SCAN_NETLIST ?= $(FLOW_BUILD)/6_detailed_place.v
SCAN_STITCH_LOG ?= $(FLOW_BUILD)/logs/scan_stitch.log
RESET_CHECK_RTL ?= $(RTL_FILES)
RESET_CHECK_DEFINES ?=

# Kit views
KIT_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIBERTY ?= $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
KIT_CELL_MODELS = $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
KIT_SRAM_MODELS = $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                  $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Broken inputs for the failure runs
BROKEN_SCAN_MODE ?= swap
BROKEN_SCAN_FIRST ?= 4000
BROKEN_SCAN_SECOND ?= 9000
BROKEN_RESET_FILE = bnr_coring.sv
BROKEN_RESET_LINE = out_sos <= 1'b0;
BROKEN_RESET_SHOWS = out_sos x

# One run in folder $(1) of file list $(2) and top $(3), with plusargs $(4). It passes only
# with exit 0 and the line '$(5) PASS', so a missing input, a crash or a time-out fails.
define check_run
	start=$$(date +%s); \
	timeout $(CHECK_SECONDS) $(call simulate,$(2),$(3),$(CHECK_SEED)) $(4) > $(1)/run.log 2>&1; \
	status=$$?; \
	grep -E '^(scan flush|reset check|both resets|core reset|ring reset|chain [0-9]|[0-9.]+ ns:)' $(1)/run.log | head -40; \
	echo "$(3): exit $$status after $$(( $$(date +%s) - start )) s, log $(1)/run.log"; \
	test $$status -eq 0 && grep -q '^$(5) PASS$$' $(1)/run.log
endef

# Scan flush of netlist $(1) in folder $(2)
define scan_flush
	test -s $(1) || { echo "scan flush: no netlist $(1)"; exit 1; }; \
	test -s $(SCAN_STITCH_LOG) || { echo "scan flush: no stitch log $(SCAN_STITCH_LOG)"; exit 1; }; \
	mkdir -p $(2); \
	$(call cell_models,$(CELL_LIBERTY),$(2)/cells.v) > $(2)/cells.log 2>&1 || { cat $(2)/cells.log; exit 1; }; \
	chains=$$(sed -n 's/^scan chain \([0-9][0-9]*\):.* \([0-9][0-9]*\) flops.*/+chain\1=\2/p' $(SCAN_STITCH_LOG)); \
	test $$(echo $$chains | wc -w) -eq 8 || { echo "scan flush: the stitch log gives no eight chains: $$chains"; exit 1; }; \
	echo "scan flush: chain lengths" $$chains; \
	flops=$$(grep -c '^ *sg13g2_sdf' $(1)); \
	printf '%s\n' -DFUNCTIONAL $(2)/cells.v tests/scan_flush/sg13g2_slgcp_1.sv $(KIT_SRAM_MODELS) $(1) \
	  tests/scan_flush/scan_flush_tb.sv > $(2)/files.f; \
	$(call check_run,$(2),$(2)/files.f,scan_flush_tb,$$chains +scan_flops=$$flops,SCAN FLUSH)
endef

# Reset check of RTL files $(1) in folder $(2)
define reset_check
	mkdir -p $(2); \
	printf '%s\n' -DFUNCTIONAL $(RESET_CHECK_DEFINES) $(addprefix -v ,$(KIT_CELL_MODELS)) $(KIT_SRAM_MODELS) $(1) \
	  tests/reset_check/reset_check_tb.sv > $(2)/files.f; \
	$(call check_run,$(2),$(2)/files.f,reset_check_tb,,RESET CHECK)
endef

scan-flush:
	$(call scan_flush,$(SCAN_NETLIST),$(CHECKS_DIR)/scan_flush)

# The flush of a copy with two scan inputs swapped (or one cut) must report mismatches
scan-flush-broken:
	mkdir -p $(CHECKS_DIR)/scan_flush_broken
	awk -v mode=$(BROKEN_SCAN_MODE) -v first=$(BROKEN_SCAN_FIRST) -v second=$(BROKEN_SCAN_SECOND) \
	  -f tests/scan_flush/break_chain.awk $(SCAN_NETLIST) $(SCAN_NETLIST) > $(CHECKS_DIR)/scan_flush_broken/netlist.v
	! { $(call scan_flush,$(CHECKS_DIR)/scan_flush_broken/netlist.v,$(CHECKS_DIR)/scan_flush_broken); }
	grep -q '^chain [0-9]: bit' $(CHECKS_DIR)/scan_flush_broken/run.log
	@echo "scan flush of the broken chain failed, as it must"

reset-check:
	$(call reset_check,$(RESET_CHECK_RTL),$(CHECKS_DIR)/reset_check)

# The check of a copy of the RTL whose out_sos (or another output's register) has no reset
# value must report it
reset-check-broken:
	rm -rf $(CHECKS_DIR)/reset_check_broken/rtl
	mkdir -p $(CHECKS_DIR)/reset_check_broken/rtl
	cp $(RESET_CHECK_RTL) $(CHECKS_DIR)/reset_check_broken/rtl/
	sed -i "/^ *$(BROKEN_RESET_LINE)$$/d" $(CHECKS_DIR)/reset_check_broken/rtl/$(BROKEN_RESET_FILE)
	! cmp -s $(filter %/$(BROKEN_RESET_FILE),$(RESET_CHECK_RTL)) $(CHECKS_DIR)/reset_check_broken/rtl/$(BROKEN_RESET_FILE)
	! { $(call reset_check,$(addprefix $(CHECKS_DIR)/reset_check_broken/rtl/,$(notdir $(RESET_CHECK_RTL))),$(CHECKS_DIR)/reset_check_broken); }
	grep -q '$(BROKEN_RESET_SHOWS)' $(CHECKS_DIR)/reset_check_broken/run.log
	@echo "reset check of the RTL without the reset of '$(BROKEN_RESET_LINE)' failed, as it must"
