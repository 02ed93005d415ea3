# Chip grid with the ring's pad connection

read_db $::env(PAD_TRIAL_ODB)

# clear the core supply wiring of a finished layout
# A final database is read to solve the drops of a case under the placed cells, and its grid, pad
# straps and ties go first. The floorplan before the grid has none.
set cleared 0
foreach name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    odb::dbSWire_destroy $swire
    incr cleared
  }
}
puts "pad trial: $cleared special wires of VDD and VSS removed"

# add the trial's options to the ring of the chip grid
# PAD_TRIAL_RING_OPTIONS holds the pad connection options, and is empty for a control run of the
# grid as the flow builds it. An option that the grid already gives takes the trial's value.
# PAD_TRIAL_RING_LAYERS replaces the ring's layers.
rename add_pdn_ring add_pdn_ring_of_grid
proc add_pdn_ring {args} {
  if {[info exists ::env(PAD_TRIAL_RING_LAYERS)] && $::env(PAD_TRIAL_RING_LAYERS) ne ""} {
    set index [lsearch -exact $args -layers]
    if {$index < 0} {
      error "pad trial: the grid's ring has no -layers to replace"
    }
    lset args [expr {$index + 1}] $::env(PAD_TRIAL_RING_LAYERS)
  }
  set options $::env(PAD_TRIAL_RING_OPTIONS)
  for {set i 0} {$i < [llength $options]} {incr i} {
    set option [lindex $options $i]
    set value [lindex $options [expr {$i + 1}]]
    set has_value [expr {$value ne "" && ![string match -* $value]}]
    set index [lsearch -exact $args $option]
    if {$index >= 0 && $has_value} {
      lset args [expr {$index + 1}] $value
    } elseif {$has_value} {
      lappend args $option $value
    } else {
      lappend args $option
    }
    incr i $has_value
  }
  puts "pad trial: add_pdn_ring $args"
  add_pdn_ring_of_grid {*}$args
}

# end the TopMetal1 straps at the core for PAD_TRIAL_STRAPS=inside
# A ring side on TopMetal1 lies across their path, and a strap that would cross the ring of the
# other net is dropped whole, so they are fed through the TopMetal2 straps instead.
rename add_pdn_stripe add_pdn_stripe_of_grid
proc add_pdn_stripe {args} {
  set layer [lindex $args [expr {[lsearch -exact $args -layer] + 1}]]
  set index [lsearch -exact $args -extend_to_core_ring]
  if {[info exists ::env(PAD_TRIAL_STRAPS)] && $::env(PAD_TRIAL_STRAPS) eq "inside"
      && $layer eq "TopMetal1" && $index >= 0} {
    set args [lreplace $args $index $index]
    puts "pad trial: add_pdn_stripe $args"
  }
  add_pdn_stripe_of_grid {*}$args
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
