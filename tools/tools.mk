# Tool commands of the flow; other make files name only these variables

SYNTHESIS ?= gatesyn
SYNTH_SCRIPT ?= tools/bnr_synth.tcl
UNIT_SYNTH_SCRIPT ?= tools/bnr_unit_synth.tcl
HIERARCHY_SCRIPT ?= tools/bnr_hierarchy.tcl
ROUTER ?= laypnr -threads $(NUM_THREADS) -exit
SIMULATOR ?= poppy
EQUIVALENCE_CHECKER ?= eqcheck

# Options of the router's own beyond OpenROAD's: the grade's hold repair pads only the
# ends that miss its margin
HOLD_REPAIR_OPTIONS ?= -hold_missed_only

# The repair's pricing of area against period, beyond OpenROAD's settings: revision R's round
# may spend cell area on the new logic for setup
SETUP_REPAIR_CONFIG ?= -area_per_period 30

# Revision R's setup repair only sizes and buffers, moves no cell and does not place the
# die again, so that the round keeps every existing cell where it is
SETUP_REPAIR_OPTIONS ?= -sequence {size buffer} -skip_cell_moves -skip_placing_again

# Four-state run of a file list, a top and a seed, with plusargs after it
SIMULATION_THREADS ?= 2
simulate = $(SIMULATOR) sim -f $(1) --top $(2) --seed $(3) --threads $(SIMULATION_THREADS) --build-threads $(SIMULATION_THREADS)

# Delay-free cell models of a Liberty file, for gate-level benches
cell_models = $(SYNTHESIS) models --lib $(1) -o $(2)

# Commands the build needs on this machine
TOOL_COMMANDS = signoff verilator yosys openroad klayout $(firstword $(SYNTHESIS)) $(firstword $(ROUTER)) \
                $(SIMULATOR) $(EQUIVALENCE_CHECKER)

.PHONY: tools-check
tools-check:
	@for tool in $(TOOL_COMMANDS); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools: $(TOOL_COMMANDS)"
