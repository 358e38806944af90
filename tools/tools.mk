# Tool commands of the flow; other make files name only these variables

SYNTHESIS ?= gatesyn
SYNTH_SCRIPT ?= tools/bnr_synth.tcl
HIERARCHY_SCRIPT ?= tools/bnr_hierarchy.tcl
ROUTER ?= laypnr -threads $(NUM_THREADS) -exit
SIMULATOR ?= poppy
EQUIVALENCE_CHECKER ?= eqcheck
