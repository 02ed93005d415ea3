# dbf_beam layout settings

export BEAM_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(BEAM_FLOW_DIR)/../..)
export COMMON_FLOW_DIR := $(PROJECT_DIR)/flow/common
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_1P_256x16_c2_bm_bist

# design
export DESIGN_NAME = dbf_beam
export DESIGN_NICKNAME = dbf_beam
export PLATFORM = ihp-sg13g2
export SDC_FILE = $(PROJECT_DIR)/constraints/dbf_beam_func.sdc

# sample memories
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM).gds

# corners, with the memories' own views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                   $(SRAM_VIEWS)/lib/$(SRAM)_typ_1p20V_25C.lib

# floorplan: outline and utilization are derived in doc/physical_beam.rst
export DIE_AREA = 0 0 1000.32 1307.88
export CORE_AREA = 0 0 1000.32 1304.10
export MAKE_TRACKS = $(COMMON_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(COMMON_FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(BEAM_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(BEAM_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 10 10
export PDN_TCL = $(BEAM_FLOW_DIR)/grid.tcl
export POST_PDN_TCL = $(BEAM_FLOW_DIR)/floorplan_saved.tcl

# Scan cells and repair raise the 62% of the synthesized netlist to about 69% before
# global placement, so the target density must stand above that.
export PLACE_DENSITY = 0.78
export POST_DETAIL_PLACE_TCL = $(BEAM_FLOW_DIR)/placement.tcl

# one scan chain through every flop, stitched after global placement
export POST_GLOBAL_PLACE_TCL = $(BEAM_FLOW_DIR)/global_placed.tcl

# spare cell groups within reach of every register, for metal-only changes
# Groups are spread at 140 um, so that legalization's moves keep every cell within the 150 um of
# the coverage check.
export SPARE_RADIUS = 150
export SPARE_SITE_RADIUS = 140
export SPARE_CLOCKS = core clk_core
export SCAN_CHAINS = {scan_in scan_out clk_core}
export SCAN_PORT_BUFFER = sg13g2_buf_1

# wire estimates of the repairs, from the extraction rules
export WIRE_ESTIMATES_TCL = $(PROJECT_DIR)/tools/chip_estimates.tcl

# skip the flow's own metrics reports, which time every stage again
export SKIP_REPORT_METRICS = 1

# final netlist with antenna diodes, as the SPEF and GDS hold them
export POST_FINAL_REPORT_TCL = $(COMMON_FLOW_DIR)/final_netlist.tcl

# clock tree and routing, kept apart so that a change there leaves the placement
include $(BEAM_FLOW_DIR)/clock_tree.mk
include $(BEAM_FLOW_DIR)/route.mk
