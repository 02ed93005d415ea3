# Reset distribution

# Global placement and repair buffer each reset as one chain through all its loads. Across the
# beams, whose area takes no buffer, the bus reset chained 70 buffers over 10 mm, and the core reset
# looped through the east column on its way to the hub. Each reset therefore gets its branches here:
# a buffer where a branch leaves the corner or the spine, and one for each tile of loads.

# estimate wires from the extraction rules, with the repairs' slew limit
source $::env(CHIP_FLOW_DIR)/repair_setup.tcl

# find the places from the beams
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
set beam0 [[$block findInst u_beam0] getBBox]
set beam1 [[$block findInst u_beam1] getBBox]
set beam2 [[$block findInst u_beam2] getBBox]
set strip_x [expr {($core_x0 + double([$beam0 xMin]) / $dbu) / 2}]
set strip_y [expr {($core_y0 + double([$beam0 yMin]) / $dbu) / 2}]
set spine_y [expr {double([$beam0 yMax] + [$beam2 yMin]) / 2 / $dbu}]
set column_x [expr {double([$beam1 xMax]) / $dbu + 10.0}]
set corner [list $strip_x $strip_y]
set spine_west [list $strip_x $spine_y]
set spine_east [list $column_x $spine_y]

proc driver_of {net} {
  return [get_pins -of_objects $net -filter "direction == output"]
}

proc is_buffer {pin} {
  return [string match sg13g2_buf_* [get_property [get_cells -of_objects $pin] ref_name]]
}

# follow a pin back through buffers to the cell that drives it
proc root_driver {name} {
  set driver [driver_of [get_nets -of_objects [get_pins $name]]]
  if {$driver eq ""} { error "resets: the net at $name has no driving cell" }
  while {[is_buffer $driver]} {
    set input [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
    set driver [driver_of [get_nets -of_objects $input]]
  }
  return $driver
}

# List loads in the database's order, in which the released placement was built. The timer's order
# gives the same branches with the tiles under other names, and a different repair after them.
proc loads {net} {
  set pins {}
  foreach iterm [[[ord::get_db_block] findNet [get_full_name $net]] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  return $pins
}

# take global placement's buffers off a driver's net, so that it drives every load again
proc unbuffer {driver} {
  set buffers {}
  set nets [list [get_nets -of_objects $driver]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [loads $net] {
      if {![is_buffer $load]} continue
      set buffer [get_full_name [get_cells -of_objects $load]]
      lappend buffers $buffer
      lappend nets [get_nets -of_objects [get_pins $buffer/X]]
    }
  }
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }
  set net [get_nets -of_objects $driver]
  puts "resets: [get_full_name [get_cells -of_objects $driver]] drives [llength [get_pins -of_objects $net]] pins, [llength $buffers] buffers taken off"
  return $net
}

# Fences and places are kept only in the database, so the group and location of a cell come from there.
proc group_of {pin} {
  set group [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getGroup]
  return [expr {$group eq "NULL" ? "free" : [$group getName]}]
}

proc location_of {cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [[$block findInst [get_full_name $cell]] getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc loads_by_group {net} {
  set groups {}
  foreach pin [loads $net] {
    dict lappend groups [group_of $pin] $pin
  }
  return $groups
}

# move loads behind a new buffer at a place in um
set ::reset_buffers {}
proc branch {name pins location} {
  set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location $location \
    -buffer_name $name -net_name $name]
  lappend ::reset_buffers $buffer
  return $buffer
}

# give each square tile of a branch's loads its own buffer at their centre
proc tile {branch_buffer {size 300.0}} {
  set name [get_full_name $branch_buffer]
  set tiles {}
  foreach pin [loads [get_nets -of_objects [get_pins $name/X]]] {
    lassign [location_of [get_cells -of_objects $pin]] x y
    dict lappend tiles [expr {int($x / $size)}],[expr {int($y / $size)}] $pin
  }
  dict for {key pins} $tiles {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [location_of [get_cells -of_objects $pin]] load_x load_y
      set x [expr {$x + $load_x / [llength $pins]}]
      set y [expr {$y + $load_y / [llength $pins]}]
    }
    branch ${name}_tile $pins [list $x $y]
  }
  puts "resets: $name drives [dict size $tiles] tiles"
}

proc report_branch {buffer} {
  set name [get_full_name $buffer]
  lassign [location_of $buffer] x y
  set count [llength [loads [get_nets -of_objects [get_pins $name/X]]]]
  puts [format "resets: %s at (%.0f, %.0f) drives %d pins" $name $x $y $count]
}

# bus reset: one branch up each strip and one along the spine to the hub
set loads [loads_by_group [unbuffer [root_driver u_core.u_resets.u_ebus_sync.u_bypass/X]]]
report_branch [branch bus_reset_west [dict get $loads capture_west] $corner]
report_branch [branch bus_reset_south [dict get $loads capture_south] $corner]
set rest {}
dict for {group pins} $loads {
  if {$group ni {capture_west capture_south}} { lappend rest {*}$pins }
}
set spine [branch bus_reset_hub $rest $spine_west]
report_branch $spine
tile $spine

# chip reset of the bus domain: along the west strip to the hub
set spine [branch bus_chip_reset_hub [loads [unbuffer [root_driver u_core.u_resets.u_ebus_chip_sync.u_bypass/X]]] $spine_west]
report_branch $spine
tile $spine

# bus soft reset: along the spine past the hub, then down the west strip to the corner
# Synthesis drives the synchronizer's flops and its bypass from separate gates.
set drivers {}
foreach flop [get_cells -quiet *u_ebus_sync.stage1*] {
  set reset [get_pins -quiet [get_full_name $flop]/RESET_B]
  if {$reset ne "" && [group_of $reset] eq "bus_reset"} {
    lappend drivers [get_full_name [root_driver [get_full_name $reset]]]
  }
}
lappend drivers [get_full_name [root_driver u_core.u_resets.u_ebus_sync.u_bypass/A1]]
foreach driver [lsort -unique $drivers] {
  set loads [loads_by_group [unbuffer [get_pins $driver]]]
  set west [branch bus_soft_reset_west [dict get $loads bus_reset] $spine_west]
  set rest [list [get_pins [get_full_name $west]/A]]
  dict for {group pins} $loads {
    if {$group ne "bus_reset"} { lappend rest {*}$pins }
  }
  report_branch [branch bus_soft_reset_east $rest $spine_east]
  report_branch $west
}

# core reset: the hub and the east column apart
set loads [loads_by_group [unbuffer [root_driver u_core.u_resets.u_core_sync.u_bypass/X]]]
foreach group {hub east_column} {
  set part [branch core_reset_[string map {_column {}} $group] [dict get $loads $group] $spine_east]
  report_branch $part
  tile $part
}

# FIFO read-side reset, inside the hub
set driver [root_driver u_core.u_resets.u_fifo_read_sync.u_bypass/X]
set net [unbuffer $driver]
set hub [branch fifo_read_reset_hub [loads $net] [location_of [get_cells -of_objects $driver]]]
report_branch $hub
tile $hub

# keep the branches through the repairs to come
foreach buffer $::reset_buffers {
  set_dont_touch $buffer
}
puts "resets: [llength $::reset_buffers] buffers kept"
