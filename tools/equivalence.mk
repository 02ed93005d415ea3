# Equivalence tool settings

ifndef PROVE_EQUIVALENCE
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk

EQUIVALENCE_DIR := $(TOOLS_DIR)/equivalence
EQUIVALENCE_TOOL ?= eqcheck
export EQUIVALENCE_TOOL SYNTHESIS_TOOL

# Synthesis as the flow runs it, which also writes the stages that guide the proof:
# the SYNTH_* variables of $(SYNTHESIZE), and SYNTH_STAGES for the folder.
SYNTHESIZE_WITH_STAGES = $(SYNTHESIS_TOOL) $(EQUIVALENCE_DIR)/stages.tcl

# Proof of a netlist against the RTL, printing PASS or FAIL:
#   $(PROVE_EQUIVALENCE) -level LEVEL -netlist FILE -work DIR [-stages DIR] [-edit SED] -rtl FILES
# LEVEL names the settings and the job in tools/equivalence.
PROVE_EQUIVALENCE = tclsh $(EQUIVALENCE_DIR)/prove.tcl

# Proof of an edited copy of one RTL file against the RTL, from the same reset:
#   $(PROVE_MUTANT) -top MODULE -work DIR -file FILE -edit SED -rtl FILES
# It exits 0 for equal, 1 for different, 2 for no answer and 4 for an input or job that fails.
PROVE_MUTANT = tclsh $(EQUIVALENCE_DIR)/mutant.tcl
endif
