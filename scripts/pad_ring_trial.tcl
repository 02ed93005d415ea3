# Chip grid with the ring's pad connection

read_db $::env(PAD_TRIAL_ODB)

# add the trial's options to the ring of the chip grid
# PAD_TRIAL_RING_OPTIONS holds the pad connection options, and is empty for a control run of the
# grid as the flow builds it. PAD_TRIAL_RING_LAYERS replaces the ring's layers.
rename add_pdn_ring add_pdn_ring_of_grid
proc add_pdn_ring {args} {
  if {[info exists ::env(PAD_TRIAL_RING_LAYERS)] && $::env(PAD_TRIAL_RING_LAYERS) ne ""} {
    set index [lsearch -exact $args -layers]
    if {$index < 0} {
      error "pad trial: the grid's ring has no -layers to replace"
    }
    lset args [expr {$index + 1}] $::env(PAD_TRIAL_RING_LAYERS)
  }
  lappend args {*}$::env(PAD_TRIAL_RING_OPTIONS)
  puts "pad trial: add_pdn_ring $args"
  add_pdn_ring_of_grid {*}$args
}

# build the chip grid
source $::env(PAD_TRIAL_GRID)
pdngen

# remove the grid's temporary obstructions, as the pad strap script does
foreach obstruction $::grid_guards {
  odb::dbObstruction_destroy $obstruction
}

# check that every supply pin reaches the grid
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "pad trial: $net has unconnected shapes ($message)"
  } else {
    puts "pad trial: $net is fully connected"
  }
}

# save the trial grid
write_db $::env(PAD_TRIAL_OUT).odb
write_def $::env(PAD_TRIAL_OUT).def
puts "pad trial: wrote $::env(PAD_TRIAL_OUT).odb"
