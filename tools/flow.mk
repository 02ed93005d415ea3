# Tool settings for both levels

ifndef TOOLS_DIR
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PLATFORM := ihp-sg13g2
PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export FLOW_HOME PDK_ROOT PLATFORM_DIR SRAM_DIR

# tools
SYNTHESIS_TOOL ?= gatesyn
ROUTER ?= /usr/local/bin/laypnr
DRAWING_TOOL := openroad
FLOW_THREADS := 4

# Synthesis reads SYNTH_TOP, SYNTH_FILES, SYNTH_SDC, SYNTH_OUT and, where needed,
# SYNTH_LIBS (macro Liberty, slow corner), SYNTH_LEFS and SYNTH_BLACKBOXES from the
# environment, and writes SYNTH_OUT/SYNTH_TOP.v with its reports beside it.
SYNTHESIZE = $(SYNTHESIS_TOOL) $(TOOLS_DIR)/synthesis.tcl

# A script of OpenROAD commands, run in the router: $(call run_router,SCRIPT,LOG)
run_router = $(ROUTER) -exit -no_init -threads $(FLOW_THREADS) $(1) > $(2) 2>&1

# The stock flow on the synthesized netlist:
#   $(call run_flow,CONFIG,WORK_HOME,DESIGN,NETLIST,SDC,TARGETS[,STALE FILES])
# The netlist and SDC are placed as the flow's synthesis results, and make is told
# never to remake them, so the flow starts at the floorplan and later calls do not
# repeat finished stages. A second make that reaches the same work folder waits on its
# lock, and the stale results of later stages are removed only under that lock, so one
# run never deletes the files that another is reading.
flow_results = $(abspath $(1))/results/$(PLATFORM)/$(2)/base
run_flow = mkdir -p $(call flow_results,$(2),$(3)) && \
	( flock 9 && \
	  cp -p $(4) $(call flow_results,$(2),$(3))/1_2_yosys.v && \
	  cp -p $(5) $(call flow_results,$(2),$(3))/1_2_yosys.sdc && \
	  rm -f $(7) && \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(abspath $(2)) FLOW_VARIANT=base \
	    OPENROAD_EXE=$(ROUTER) NUM_CORES=$(FLOW_THREADS) \
	    SYNTH_NETLIST_FILES=$(abspath $(4)) \
	    -o $(call flow_results,$(2),$(3))/1_2_yosys.v \
	    -o $(call flow_results,$(2),$(3))/1_2_yosys.sdc \
	    $(6) ) 9> $(abspath $(2))/.lock

# A picture of a DEF: $(call draw_layout,SCRIPT,LOG) with the drawing tool's Qt offscreen
draw_layout = QT_QPA_PLATFORM=offscreen $(DRAWING_TOOL) -exit -no_init $(1) > $(2) 2>&1

# The sign-off command; SIGNOFF_OPTIONS=--record renews runs/signoff.csv from a whole run, and
# SIGNOFF_OPTIONS=--release judges the release bars
SIGNOFF := signoff
SIGNOFF_OPTIONS ?=

# Sign-off's SDC procedures, which the beam's budgets source in synthesis, the flow and sign-off
SIGNOFF_HOME ?= /opt/signoff
SIGNOFF_SDC_PROCS := $(SIGNOFF_HOME)/sdc.tcl
export SIGNOFF_SDC_PROCS

endif
