# dbf_chip equivalence settings

set top dbf_chip

# read the RTL with the beams as black boxes, proved at their own level
set reference_options [list \
  --lib $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  --lib $::env(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  --blackbox dbf_beam]

# The chains end on the scan_out pads, which the RTL ties low, so the pads go with the ports. The
# bond pads are metal on the pad terminals with no logic and no partner in the RTL, so they go too.
set scan_ports {scan_out}
set scan_cells {u_pad_scan_out_* IO_BOND_*}

# The checker takes Liberty pads as boxes, which would stop scan_en and test_mode at their pads.
# Read the pads as the plain wires they are instead.
set models [list [file join [file dirname [info script]] pads.v]]
