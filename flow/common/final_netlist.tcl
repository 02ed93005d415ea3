# Final netlist

# Write the netlist again with every cell that has a signal pin, antenna diodes and bond
# pads included, so that it names the same instances as the SPEF and the GDS. Only the cells
# without a signal pin (fill, decap, taps, pad fill and corners) stay out.
set bare_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    if {!$signal} { lappend bare_masters [$master getName] }
  }
}
write_verilog -remove_cells $bare_masters $::env(RESULTS_DIR)/6_final.v
puts "final netlist: written without [llength $bare_masters] masters that have no signal pin"
