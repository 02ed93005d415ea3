# Beam global placement hook

# stitch the chain by location, before repair buffers its long links
source $::env(COMMON_FLOW_DIR)/scan_stitch.tcl

# spread the spare cell groups over the registers
source $::env(COMMON_FLOW_DIR)/spares.tcl
