# Hand-off views of the eight products, each made from its final database with the busy
# hold, and of the released revisions, each read back once by the tool that would take it.
# The released revisions' database folders may point at another build.

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_BASE_FINAL ?= $(FINAL_DIR)
HANDOFF_ECO_FINAL ?= $(BUILD)/eco/final
HANDOFF_BASE_REPORT ?= $(FLOW_BUILD)/final_report.txt
HANDOFF_ECO_REPORT ?=
HANDOFF_GRADE_FINAL ?= $(BUILD)/grade150/final
HANDOFF_SCRIPTS = flow/extract_def.tcl flow/handoff_views.tcl flow/handoff_model.tcl flow/handoff_readback_abstract.tcl \
  flow/handoff_readback_netlist.tcl flow/handoff_readback_timing.tcl flow/signoff_parasitics.tcl $(FLOW_SETTINGS) \
  $(TIMING_SCENES) $(SDC_FILE)
HANDOFF_CORNERS = slow typ fast
HANDOFF_VIEWS = bnr.gds bnr.lef bnr.v bnr_pwr.v $(HANDOFF_CORNERS:%=bnr_%.lib) $(HANDOFF_CORNERS:%=bnr_%.spef) \
  bnr_func.sdc bnr_shift.sdc readback.txt
HANDOFF_TIMINGS = func_slow func_fast shift_slow shift_fast
HANDOFF_LOGS = extract views $(HANDOFF_CORNERS:%=model_%) readback_abstract readback_netlist $(HANDOFF_TIMINGS:%=readback_%)

.PHONY: handoff handoff-released handoff-base handoff-eco handoff-grade150 handoff-b handoff-eco-b handoff-150-b \
        handoff-square handoff-retain handoff-retain-eco handoff-readback-broken handoff-lp handoff-stream-broken \
        handoff-mbist

handoff: handoff-b handoff-eco-b handoff-150-b handoff-square handoff-retain handoff-retain-eco handoff-readback-broken \
         handoff-lp handoff-stream-broken handoff-mbist

handoff-released: handoff-base handoff-eco handoff-grade150

handoff-b: $(HANDOFF_DIR)/bnr_b/readback.txt
	$(call handoff_check,bnr_b)
	cat $<

handoff-eco-b: $(HANDOFF_DIR)/bnr_eco_b/readback.txt
	$(call handoff_check,bnr_eco_b)
	cat $<

handoff-150-b: $(HANDOFF_DIR)/bnr_150_b/readback.txt
	$(call handoff_check,bnr_150_b)
	cat $<

$(HANDOFF_DIR)/bnr_b/readback.txt: $(BUSY_DIR)/bnr_b/bnr.gds $(HANDOFF_SCRIPTS)
	$(call handoff_revision,bnr_b,$(BUSY_DIR)/bnr_b,7.575,0.227,)

$(HANDOFF_DIR)/bnr_eco_b/readback.txt: $(BUSY_DIR)/bnr_eco_b/bnr.gds $(HANDOFF_SCRIPTS)
	$(call handoff_revision,bnr_eco_b,$(BUSY_DIR)/bnr_eco_b,7.30,0.227,)

$(HANDOFF_DIR)/bnr_150_b/readback.txt: $(BUSY_DIR)/bnr_150_b/bnr.gds $(HANDOFF_SCRIPTS)
	$(call handoff_revision,bnr_150_b,$(BUSY_DIR)/bnr_150_b,6.66,0.227,)

# The square derivative at 7.30 ns with 3% setup uncertainty, from its own final database
handoff-square: $(HANDOFF_DIR)/bnr_square/readback.txt
	$(call handoff_check,bnr_square)
	cat $<

$(HANDOFF_DIR)/bnr_square/readback.txt: $(BUSY_DIR)/bnr_square/bnr.gds $(HANDOFF_SCRIPTS)
	$(call handoff_revision,bnr_square,$(BUSY_DIR)/bnr_square,7.30,,)

# Revision R at the base's 7.575 ns, from its round's final database
handoff-retain: $(HANDOFF_DIR)/bnr_retain/readback.txt
	$(call handoff_check,bnr_retain)
	cat $<

$(HANDOFF_DIR)/bnr_retain/readback.txt: $(BUSY_DIR)/bnr_retain/bnr.gds $(HANDOFF_SCRIPTS)
	$(call handoff_revision,bnr_retain,$(BUSY_DIR)/bnr_retain,7.575,0.227,)

# Revision R at 7.30 ns. Its timing round changed no cell, so bnr_retain_eco is bnr_retain's
# layout with the busy hold, and the layout's views must be bnr_retain's files, the SPEF
# apart from the date line that the extraction writes.
HANDOFF_LAYOUT_VIEWS = bnr.gds bnr.lef bnr.v bnr_pwr.v

handoff-retain-eco: $(HANDOFF_DIR)/bnr_retain_eco/readback.txt $(HANDOFF_DIR)/bnr_retain/readback.txt
	$(call handoff_check,bnr_retain_eco)
	for view in $(HANDOFF_LAYOUT_VIEWS); do \
	  cmp $(HANDOFF_DIR)/bnr_retain/$$view $(HANDOFF_DIR)/bnr_retain_eco/$$view || exit 1; \
	done
	for corner in $(HANDOFF_CORNERS); do \
	  cmp <(grep -v '^\*DATE' $(HANDOFF_DIR)/bnr_retain/bnr_$$corner.spef) \
	      <(grep -v '^\*DATE' $(HANDOFF_DIR)/bnr_retain_eco/bnr_$$corner.spef) || exit 1; \
	done
	@echo "handoff: bnr_retain_eco has bnr_retain's layout views"
	cat $<

$(HANDOFF_DIR)/bnr_retain_eco/readback.txt: $(BUSY_DIR)/bnr_retain/bnr.gds $(HANDOFF_SCRIPTS)
	$(call handoff_revision,bnr_retain_eco,$(BUSY_DIR)/bnr_retain,7.30,0.227,)

# The read-back must fail on a negative slack, with revision R's views at 7.30 ns timed by a
# copy of the constraints whose core clock runs at 7.0 ns, and on a loaded net without
# parasitics, with one net taken out of the slow SPEF
HANDOFF_BROKEN = $(HANDOFF_DIR)/work/broken
handoff-readback-broken: $(HANDOFF_DIR)/bnr_retain_eco/readback.txt
	rm -rf $(HANDOFF_BROKEN)
	mkdir -p $(HANDOFF_BROKEN)/views
	cp $(HANDOFF_DIR)/bnr_retain_eco/bnr.v $(HANDOFF_DIR)/bnr_retain_eco/bnr_slow.spef $(HANDOFF_BROKEN)/views/
	sed -E 's/^(create_clock -name core_clk -period )[0-9.]+/\17.0000/' $(HANDOFF_DIR)/bnr_retain_eco/bnr_func.sdc \
	  > $(HANDOFF_BROKEN)/views/bnr_func.sdc
	! cmp -s $(HANDOFF_DIR)/bnr_retain_eco/bnr_func.sdc $(HANDOFF_BROKEN)/views/bnr_func.sdc
	! HANDOFF_OUT=$(HANDOFF_BROKEN)/views HANDOFF_WORK=$(HANDOFF_BROKEN) HANDOFF_MODE=func HANDOFF_CORNER=slow \
	  $(ROUTER) flow/handoff_readback_timing.tcl > $(HANDOFF_BROKEN)/readback.log 2>&1
	grep -q 'handoff: negative setup slack' $(HANDOFF_BROKEN)/readback.log
	cat $(HANDOFF_BROKEN)/readback_func_slow.txt
	@echo "the read-back failed on the views timed at 7.0 ns, as it must"
	cp $(HANDOFF_DIR)/bnr_retain_eco/bnr_func.sdc $(HANDOFF_BROKEN)/views/
	echo 'u_coring.retain_00832_' > $(HANDOFF_BROKEN)/dropped_nets.txt
	$(PYTHON) eco/retain/keep_parasitics.py $(HANDOFF_DIR)/bnr_retain_eco/bnr_slow.spef $(HANDOFF_BROKEN)/views/bnr_slow.spef \
	  $(HANDOFF_BROKEN)/dropped_nets.txt
	! HANDOFF_OUT=$(HANDOFF_BROKEN)/views HANDOFF_WORK=$(HANDOFF_BROKEN) HANDOFF_MODE=func HANDOFF_CORNER=slow \
	  $(ROUTER) flow/handoff_readback_timing.tcl > $(HANDOFF_BROKEN)/readback_annotation.log 2>&1
	grep -q 'handoff: driver .* loads and no parasitics' $(HANDOFF_BROKEN)/readback_annotation.log
	@echo "the read-back failed on parasitics without one loaded net, as it must"

# The low-power derivative at 7.30 ns, from its own final database. It replaces
# bnr_retain_eco in the same slot, so the read-back also holds its insertion delay L, the
# mean over the core_clk registers, within 0.05 ns of bnr_retain_eco's 2.210 ns, and its slow
# view's stream arcs to the bounds that a top built for that L sees.
HANDOFF_L_REFERENCE = 2.210
HANDOFF_L_TOLERANCE = 0.05
HANDOFF_STREAM_SCRIPTS = flow/handoff_insertion.tcl flow/handoff_stream_bounds.tcl

handoff-lp: $(HANDOFF_DIR)/bnr_lp/readback.txt $(HANDOFF_STREAM_SCRIPTS)
	$(call handoff_check,bnr_lp)
	$(call handoff_session,bnr_lp,$(BUSY_DIR)/bnr_lp,7.30,0.227,flow/handoff_insertion.tcl,readback_insertion,\
	  HANDOFF_L_REFERENCE=$(HANDOFF_L_REFERENCE) HANDOFF_L_TOLERANCE=$(HANDOFF_L_TOLERANCE))
	$(call handoff_session,bnr_lp,$(BUSY_DIR)/bnr_lp,7.30,0.227,flow/handoff_stream_bounds.tcl,readback_stream,\
	  HANDOFF_L_REFERENCE=$(HANDOFF_L_REFERENCE))
	cat $< $(HANDOFF_DIR)/work/bnr_lp/readback_insertion.txt $(HANDOFF_DIR)/work/bnr_lp/readback_stream.txt

$(HANDOFF_DIR)/bnr_lp/readback.txt: $(BUSY_DIR)/bnr_lp/bnr.gds $(HANDOFF_SCRIPTS)
	$(call handoff_revision,bnr_lp,$(BUSY_DIR)/bnr_lp,7.30,0.227,)

# The insertion check must fail against a reference 0.3 ns off, and the bounds check with
# an L of 4.2 ns, which leaves a stream input's setup arc no time at all
handoff-stream-broken: handoff-lp
	mkdir -p $(HANDOFF_DIR)/work/bnr_lp/broken
	! $(call handoff_session,bnr_lp,$(BUSY_DIR)/bnr_lp,7.30,0.227,flow/handoff_insertion.tcl,readback_insertion_broken,\
	  HANDOFF_L_REFERENCE=2.5 HANDOFF_L_TOLERANCE=$(HANDOFF_L_TOLERANCE) HANDOFF_WORK=$(HANDOFF_DIR)/work/bnr_lp/broken)
	grep -q 'handoff: insertion delay L moved' $(HANDOFF_DIR)/work/bnr_lp/readback_insertion_broken.log
	! $(call handoff_session,bnr_lp,$(BUSY_DIR)/bnr_lp,7.30,0.227,flow/handoff_stream_bounds.tcl,readback_stream_broken,\
	  HANDOFF_L_REFERENCE=4.2 HANDOFF_WORK=$(HANDOFF_DIR)/work/bnr_lp/broken)
	grep -q 'handoff: .* stream arcs over their bounds' $(HANDOFF_DIR)/work/bnr_lp/readback_stream_broken.log
	@echo "the insertion and stream checks failed on their bad inputs, as they must"

# Revision T at 7.30 ns, from its own final database. Its L is its own, 0.21 ns above
# bnr_lp's, so the read-back holds L to the value recorded in the integration notes and the
# stream arcs to the bounds of that L. Its constraints source the block's, so the views are
# made from one flat copy of both.
MBIST_L_REFERENCE = 2.451
MBIST_FLAT_SDC = $(MBIST_DIR)/bnr_mbist_flat.sdc
MBIST_BASE_SDC = constraints/bnr.sdc

$(MBIST_FLAT_SDC): $(MBIST_BASE_SDC) $(MBIST_SDC)
	mkdir -p $(MBIST_DIR)
	grep -q '^source $(MBIST_BASE_SDC)$$' $(MBIST_SDC)
	{ cat $(MBIST_BASE_SDC); grep -v '^source $(MBIST_BASE_SDC)$$' $(MBIST_SDC); } > $@

handoff-mbist: $(HANDOFF_DIR)/bnr_mbist/readback.txt $(HANDOFF_STREAM_SCRIPTS)
	$(call handoff_check,bnr_mbist)
	$(call handoff_session,bnr_mbist,$(BUSY_DIR)/bnr_mbist,7.30,0.227,flow/handoff_insertion.tcl,readback_insertion,\
	  SDC_FILE=$(MBIST_FLAT_SDC) HANDOFF_L_REFERENCE=$(MBIST_L_REFERENCE) HANDOFF_L_TOLERANCE=$(HANDOFF_L_TOLERANCE))
	$(call handoff_session,bnr_mbist,$(BUSY_DIR)/bnr_mbist,7.30,0.227,flow/handoff_stream_bounds.tcl,readback_stream,\
	  SDC_FILE=$(MBIST_FLAT_SDC) HANDOFF_L_REFERENCE=$(MBIST_L_REFERENCE))
	cat $< $(HANDOFF_DIR)/work/bnr_mbist/readback_insertion.txt $(HANDOFF_DIR)/work/bnr_mbist/readback_stream.txt

$(HANDOFF_DIR)/bnr_mbist/readback.txt: SDC_FILE = $(MBIST_FLAT_SDC)
$(HANDOFF_DIR)/bnr_mbist/readback.txt: export SDC_FILE := $(MBIST_FLAT_SDC)
$(HANDOFF_DIR)/bnr_mbist/readback.txt: $(BUSY_DIR)/bnr_mbist/bnr.gds $(MBIST_FLAT_SDC) $(HANDOFF_SCRIPTS)
	$(call handoff_revision,bnr_mbist,$(BUSY_DIR)/bnr_mbist,7.30,0.227,)

handoff-base: $(HANDOFF_DIR)/bnr/readback.txt
	$(call handoff_check,bnr)
	cat $<

handoff-eco: $(HANDOFF_DIR)/bnr_eco/readback.txt
	$(call handoff_check,bnr_eco)
	cat $<

handoff-grade150: $(HANDOFF_DIR)/bnr_150/readback.txt
	$(call handoff_check,bnr_150)
	cat $<

$(HANDOFF_DIR)/bnr/readback.txt: $(HANDOFF_BASE_FINAL)/bnr.gds $(HANDOFF_SCRIPTS)
	$(call handoff_revision,bnr,$(HANDOFF_BASE_FINAL),7.575,,$(HANDOFF_BASE_REPORT))

# The ECO keeps the base's setup uncertainty at its faster clock
$(HANDOFF_DIR)/bnr_eco/readback.txt: $(HANDOFF_ECO_FINAL)/bnr.gds $(HANDOFF_SCRIPTS)
	$(call handoff_revision,bnr_eco,$(HANDOFF_ECO_FINAL),7.30,0.227,$(HANDOFF_ECO_REPORT))

$(HANDOFF_DIR)/bnr_150/readback.txt: $(HANDOFF_GRADE_FINAL)/bnr.gds $(HANDOFF_SCRIPTS)
	$(call handoff_revision,bnr_150,$(HANDOFF_GRADE_FINAL),6.66,0.227,)

# Every view there and not empty, and no error in any session's log
define handoff_check
	@status=0; \
	for view in $(HANDOFF_VIEWS); do \
	  test -s $(HANDOFF_DIR)/$(1)/$$view || { echo "handoff: $(1)/$$view is missing or empty"; status=1; }; \
	done; \
	grep -H -E '^\[ERROR|^Error' $(HANDOFF_LOGS:%=$(HANDOFF_DIR)/work/$(1)/%.log); \
	test $$? -eq 1 || { echo "handoff: errors in the logs of $(1), or a log is missing"; status=1; }; \
	exit $$status
endef

# One session of the router on one revision: name, database folder, period, setup
# uncertainty, script, log, more variables
define handoff_session
	HANDOFF_SOURCE=$(2) HANDOFF_OUT=$(HANDOFF_DIR)/$(1) HANDOFF_WORK=$(HANDOFF_DIR)/work/$(1) \
	  HANDOFF_SDC=$(HANDOFF_DIR)/work/$(1)/bnr_no_driver.sdc CORE_PERIOD=$(3) \
	  $(if $(4),CORE_SETUP_UNCERTAINTY=$(4)) $(7) $(ROUTER) $(5) > $(HANDOFF_DIR)/work/$(1)/$(6).log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/work/$(1)/$(6).log; exit 1; }
endef

# The views of one revision and their read-back: name, database folder, period, setup
# uncertainty, the flow's final report. The Liberty models come from constraints without
# set_driving_cell, since the model counts the driver into every arc.
define handoff_revision
	rm -rf $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/work/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/work/$(1)
	cp $(2)/bnr.gds $(HANDOFF_DIR)/$(1)/bnr.gds
	grep -q '^[[:space:]]*set_driving_cell' $(SDC_FILE)
	grep -v '^[[:space:]]*set_driving_cell' $(SDC_FILE) > $(HANDOFF_DIR)/work/$(1)/bnr_no_driver.sdc
	! grep -n 'set_driving_cell' $(HANDOFF_DIR)/work/$(1)/bnr_no_driver.sdc
	$(call extract_def,$(2)/bnr.def,$(HANDOFF_DIR)/$(1)/bnr.spef,$(HANDOFF_DIR)/work/$(1)/extract.log)
	$(call handoff_session,$(1),$(2),$(3),$(4),flow/handoff_views.tcl,views)
	grep '^sdc:' $(HANDOFF_DIR)/work/$(1)/views.log
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_session,$(1),$(2),$(3),$(4),flow/handoff_model.tcl,model_$$corner,HANDOFF_CORNER=$$corner); \
	done
	$(call handoff_session,$(1),$(2),$(3),$(4),flow/handoff_readback_abstract.tcl,readback_abstract)
	$(call handoff_session,$(1),$(2),$(3),$(4),flow/handoff_readback_netlist.tcl,readback_netlist)
	for timing in $(HANDOFF_TIMINGS); do \
	  $(call handoff_session,$(1),$(2),$(3),$(4),flow/handoff_readback_timing.tcl,readback_$$timing,HANDOFF_MODE=$${timing%_*} HANDOFF_CORNER=$${timing#*_}); \
	done
	{ echo "# generated by make handoff from $(2)"; \
	  echo "revision $(1) at a core period of $(3) ns$(if $(4), and a setup uncertainty of $(4) ns)"; \
	  cat $(foreach part,abstract netlist $(HANDOFF_TIMINGS),$(HANDOFF_DIR)/work/$(1)/readback_$(part).txt); \
	  if test -n "$(5)" && test -f "$(5)"; then \
	    echo "flow report $(5) at $(3) ns:"; awk '$$1 == "$(3)"' $(5); \
	  else echo "flow report: none given or found"; fi; \
	} > $(HANDOFF_DIR)/work/$(1)/readback.txt
	mv $(HANDOFF_DIR)/work/$(1)/readback.txt $@
endef
