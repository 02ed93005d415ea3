# Final netlist

# Write the netlist again with every cell that has a signal pin, antenna diodes and bond
# pads included, so that it names the same instances as the SPEF and the GDS. The supply pads
# stay in as the RTL has them. Only fill, decap, taps, pad fill and corners, which have no
# signal pin, are left out.
set bare_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    set type [$master getType]
    set supply_pad [expr {[string match PAD* $type] && $type ne "PAD_SPACER"}]
    if {!$signal && !$supply_pad} { lappend bare_masters [$master getName] }
  }
}
write_verilog -remove_cells $bare_masters $::env(RESULTS_DIR)/6_final.v
puts "final netlist: written without [llength $bare_masters] masters that have no signal pin"
