# dbf_beam clock tree settings

# IHP's fanout limit of 8 binds the leaf clusters. The skew bound keeps the tree builder
# from trading skew for slack, which spread the port registers by 646 ps.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.15
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BEAM_FLOW_DIR)/clock_tree.tcl
export BEAM_SDC = $(PROJECT_DIR)/constraints/dbf_beam_func.sdc

# Repair pads the memories' address and data pins, whose hold time is 0.71 ns at the
# slow corner, with this margin over the 0.05 ns uncertainty.
export HOLD_SLACK_MARGIN = 0.1

# Repair setup to 0.7 ns of slack on the estimates from the extraction rules, which read within
# 0.1 ns of sign-off here. At 0.4 ns the beam ended at +0.37 ns once extracted, under the +0.616 ns
# that the last signed-off layout kept.
export SETUP_SLACK_MARGIN = 0.7
