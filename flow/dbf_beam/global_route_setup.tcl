# Beam global route layers

# Keep less of Metal2 in reserve than the shared setting. The beam crowds only the two
# upright layers, and at 65% one edge still overflowed after repair, with tracks free.
set_global_routing_layer_adjustment Metal2 0.55

# estimate wires from the extraction rules, as the chip does
source $::env(WIRE_ESTIMATES_TCL)
