# Beam abstract and timing views

set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set views $::env(BEAM_VIEWS)
set sram $::env(SRAM_DIR)/lib/RM_IHPSG13_1P_256x16_c2_bm_bist
set corner_files {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_files $corner] cell_corner memory_corner
puts "views: $corner corner from $stage"

# read this corner's libraries only
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty ${sram}_$memory_corner.lib
read_db $::env(BEAM_RESULTS)/$stage.odb

# Read the constraints with the placed block's ideal clock, or with the routed block's
# tree and this corner's extraction, so that the port budgets follow the tree.
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "6_final"} {
  set ::clock_tree_built 1
  read_sdc $views/dbf_beam_views.sdc
  set_propagated_clock [all_clocks]
  read_spef $views/dbf_beam_$corner.spef
} else {
  read_sdc $views/dbf_beam_views.sdc
  estimate_parasitics -placement
}

# The model takes the clock's source latency as given, so start it at the pin.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name dbf_beam_$corner $views/dbf_beam_$corner.lib
puts "views: wrote $views/dbf_beam_$corner.lib"

# write one abstract for every corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/dbf_beam.lef
  puts "views: wrote $views/dbf_beam.lef"
}
