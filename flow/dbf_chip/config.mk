# dbf_chip layout settings

export CHIP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(CHIP_FLOW_DIR)/../..)
export COMMON_FLOW_DIR := $(PROJECT_DIR)/flow/common
CHIP_BEAM_VIEWS ?= $(PROJECT_DIR)/build/beam_flow/views
CHIP_BEAM_LAYOUT ?= $(PROJECT_DIR)/build/beam_flow/orfs/results/ihp-sg13g2/dbf_beam/base/6_final.gds

# design
export DESIGN_NAME = dbf_chip
export DESIGN_NICKNAME = dbf_chip
export PLATFORM = ihp-sg13g2
export SDC_FILE = $(PROJECT_DIR)/constraints/dbf_chip_func.sdc

# hardened beam, placed four times
export ADDITIONAL_LEFS = $(CHIP_BEAM_VIEWS)/dbf_beam.lef
export ADDITIONAL_GDS = $(CHIP_BEAM_LAYOUT)

# corners, with the pads' and the beam's own views
IO_LIBS := $(PLATFORM_DIR)/lib/sg13g2_io
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(IO_LIBS)_slow_1p08V_3p0V_125C.lib $(CHIP_BEAM_VIEWS)/dbf_beam_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(IO_LIBS)_fast_1p32V_3p6V_m40C.lib $(CHIP_BEAM_VIEWS)/dbf_beam_fast.lib
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                   $(IO_LIBS)_typ_1p2V_3p3V_25C.lib $(CHIP_BEAM_VIEWS)/dbf_beam_typ.lib
export DONT_USE_CELLS += sg13g2_IOPad*

# floorplan: die, core and margins are derived in doc/physical_chip.rst
export DIE_AREA = 0 0 3101 3562
export CORE_AREA = 360 362.88 2740.8 3201.66
export MAKE_TRACKS = $(COMMON_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(COMMON_FLOW_DIR)/fastroute.tcl
export PRE_FLOORPLAN_TCL = $(CHIP_FLOW_DIR)/revision_ties.tcl
export FOOTPRINT_TCL = $(CHIP_FLOW_DIR)/pad_ring.tcl
export POST_FLOORPLAN_TCL = $(CHIP_FLOW_DIR)/scan_cells.tcl
export MACRO_PLACEMENT_TCL = $(CHIP_FLOW_DIR)/floorplan.tcl
export PDN_TCL = $(CHIP_FLOW_DIR)/power_grid.tcl
export POST_PDN_TCL = $(CHIP_FLOW_DIR)/post_grid.tcl

# wire estimates of the repairs, from the extraction rules
export CHIP_ESTIMATES_TCL = $(PROJECT_DIR)/tools/chip_estimates.tcl

# placement
export PLACE_DENSITY = 0.68
export DONT_BUFFER_PORTS = 1
export PRE_RESIZE_TCL = $(CHIP_FLOW_DIR)/resets.tcl
export PRE_DETAIL_PLACE_TCL = $(CHIP_FLOW_DIR)/regroup.tcl
export POST_DETAIL_PLACE_TCL = $(CHIP_FLOW_DIR)/placement.tcl

# top scan chains, one a clock, from scan_in[4..6] to scan_out[4..6], stitched after global placement
# The beams hold chains 0 to 3.
export POST_GLOBAL_PLACE_TCL = $(CHIP_FLOW_DIR)/global_placed.tcl
export SCAN_CHAINS = {u_pad_scan_in_4/p2c u_pad_scan_out_4/c2p clk_core} \
                     {u_pad_scan_in_5/p2c u_pad_scan_out_5/c2p ebus_clk} \
                     {u_pad_scan_in_6/p2c u_pad_scan_out_6/c2p spi_sck}

# spare cell groups within reach of every register, for metal-only changes
# Groups are spread at 140 um, so that legalization's moves keep every cell within the 150 um of
# the coverage check. The output bus registers are on clk_core.
export SPARE_RADIUS = 150
export SPARE_SITE_RADIUS = 140
export SPARE_CLOCKS = core u_pad_clk_core/p2c ebus u_pad_ebus_clk/p2c spi u_pad_spi_sck/p2c

# clock trees
# IHP's fanout limit of 8 binds the leaf clusters. The skew bound keeps the bus clock's capture
# registers within signoff's port-register skew.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.2
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(CHIP_FLOW_DIR)/clock_tree_setup.tcl
export POST_CTS_TCL = $(CHIP_FLOW_DIR)/clock_tree.tcl
export CHIP_SDC = $(PROJECT_DIR)/constraints/dbf_chip_func.sdc
export CHIP_SHIFT_SDC = $(PROJECT_DIR)/constraints/dbf_chip_shift.sdc

# repair margin over the 0.05 ns hold uncertainty
# At 0.1 ns, one scan link in the hub still missed hold at sign-off's fast corner by 0.3 ps, and at
# 0.15 ns a link of the bus clock's chain ended at +0.035 ns on the outline of the frozen netlist.
export HOLD_SLACK_MARGIN = 0.2

# Repair setup to 1.0 ns of slack on the estimates, over the +0.943 ns that the last signed-off
# layout kept. At 0.4 ns a placement with no endpoint under the margin skipped the repair after the
# clock tree, whose rebuffering otherwise takes out about 2,000 of placement's long-wire buffers,
# and ended with 42% more wire, +0.445 ns and a router DRC fault; a placement with one endpoint
# under it ended at +0.912 ns.
export SETUP_SLACK_MARGIN = 1.0

# global route
# Signals stay on Metal2 to Metal5, and TopMetal1 and TopMetal2 carry only the grid and the pad
# feed. Antennas are repaired in the hook, after the diodes at the beams.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export PRE_GLOBAL_ROUTE_TCL = $(CHIP_FLOW_DIR)/global_route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(CHIP_FLOW_DIR)/global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -verbose

# detailed route
export PRE_DETAIL_ROUTE_TCL = $(CHIP_FLOW_DIR)/decaps.tcl
export POST_DETAIL_ROUTE_TCL = $(CHIP_FLOW_DIR)/detail_route.tcl

# hold on the routed chip, timed with sign-off's extraction in OpenROAD
# The target is release 1.0's +0.132 ns with 18 ps in hand. Fill and the final stage change no
# delay after this point, so the stage's last figure is sign-off's.
export CHIP_HOLD_TARGET = 0.15
export CHIP_TIMER = openroad

# Plain fill cells after routing, where decap cells would break rule M1.b. The decaps go in
# before detailed routing.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# metal fill to the kit's densities, kept out of the keep-out, and the seal ring that the chip's
# make target draws
export USE_FILL = 1
export PRE_FINAL_REPORT_TCL = $(CHIP_FLOW_DIR)/final_report_setup.tcl
export POST_FINAL_REPORT_TCL = $(COMMON_FLOW_DIR)/final_netlist.tcl
export SEAL_GDS = $(CHIP_SEAL_GDS)

# skip the flow's own metrics reports, which time every stage again
export SKIP_REPORT_METRICS = 1
