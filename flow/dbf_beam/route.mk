# dbf_beam routing settings

# Global route. Signals stay on Metal2 to Metal5, below the TopMetal1 supply pins, and
# Metal1 carries only the cells' pins and rails. Antennas are repaired in the hook.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export PRE_GLOBAL_ROUTE_TCL = $(BEAM_FLOW_DIR)/global_route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(BEAM_FLOW_DIR)/global_route.tcl

# The router's rounds against overflow were still gaining when the stock 30 ran out.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -verbose

# detailed route, with the decaps placed first
export PRE_DETAIL_ROUTE_TCL = $(BEAM_FLOW_DIR)/decaps.tcl
export POST_DETAIL_ROUTE_TCL = $(BEAM_FLOW_DIR)/detail_route.tcl

# Plain fill cells after routing, where decap cells would break rule M1.b.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
