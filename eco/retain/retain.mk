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
