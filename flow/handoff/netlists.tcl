# Final netlist with supply pins

set database $::env(HANDOFF_DB)
set netlist $::env(HANDOFF_NETLIST)
puts "handoff: netlist with supply pins from $database"

# read the final database
read_db $database

# Leave out the cells without a signal pin (fill, decap, taps, pad fill and corners), as the
# final netlist without supply pins does, so that both name the same instances as the SPEF.
set bare_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend bare_masters [$master getName]
    }
  }
}
puts "handoff: [llength $bare_masters] masters without a signal pin left out"

# write it with the supply nets on every instance
write_verilog -include_pwr_gnd -remove_cells $bare_masters $netlist
puts "handoff: wrote $netlist"
