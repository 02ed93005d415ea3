# Beam clock tree hook

# Read the constraints again on the built tree, so that the port budgets count from the
# registers' mean clock arrival. The flow has dropped SDC_FILE by now, hence BEAM_SDC.
set ::clock_tree_built 1
source $::env(BEAM_SDC)
set_propagated_clock [all_clocks]

# estimate wires from the extraction rules, as the chip does
source $::env(WIRE_ESTIMATES_TCL)
estimate_parasitics -placement

# Ask 0.1 ns more hold margin at the memories' clock pins, for the flow's stages only.
# The memories' input wires came out up to 0.09 ns faster once extracted than the
# estimates that repair pads them by, which left 0.01 ns at sign-off, and with the
# revision 3 spares a memory's address pin kept +0.047 ns at 0.05 ns more.
set memory_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x16_c2_bm_bist"] -filter "name =~ A_*CLK"]
set_clock_uncertainty -hold 0.15 $memory_clocks

# repair setup, then hold, at both corners
repair_timing_helper

# legalize the repair buffers
detailed_placement
check_placement -verbose

# save the block with its tree as DEF
write_def $::env(RESULTS_DIR)/4_cts.def

# report skew and the worst paths of each corner
estimate_parasitics -placement
report_clock_skew -digits 3 > $::env(REPORTS_DIR)/4_cts_skew.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 -corner slow > $::env(REPORTS_DIR)/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 -corner fast > $::env(REPORTS_DIR)/4_cts_hold.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
