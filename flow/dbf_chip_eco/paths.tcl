# Timing of the ECO's changed paths

set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set beam_views $::env(CHIP_BEAM_VIEWS)

# read one corner's views
set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set pads [dict get {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C} $corner]
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cells.lib
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_io_$pads.lib
read_liberty $beam_views/dbf_beam_$corner.lib
read_db $::env(ECO_DATABASE)
read_spef $::env(ECO_SPEF)

# constraints of the mode, with the built trees
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
puts "eco paths: $mode mode at the $corner corner"

# Report the worst setup and hold path through each new net and into the re-stitched scan inputs.
set nets {eco_drop_saturate eco_drop_msb_next eco_drop_shift_low eco_drop_shift_high}
foreach net $nets {
  foreach delay {max min} {
    puts "eco paths: through $net, [expr {$delay eq "max" ? "setup" : "hold"}]"
    report_checks -path_delay $delay -through [get_nets $net] -format end -digits 3
  }
}
foreach bit {0 7 14} {
  set pin [get_pins -of_objects [get_cells "u_core.u_fifo.drop_binary\\\[$bit\\\]*"] -filter "name == SCD"]
  foreach delay {max min} {
    puts "eco paths: into bit $bit scan input, [expr {$delay eq "max" ? "setup" : "hold"}]"
    report_checks -path_delay $delay -to $pin -format end -digits 3
  }
}
