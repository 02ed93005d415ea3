# After the grid

# thin the rail stacks
source $::env(CHIP_FLOW_DIR)/rail_vias.tcl

# join the supply pads
source $::env(CHIP_FLOW_DIR)/pad_straps.tcl
