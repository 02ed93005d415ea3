# Gcell edge usage of a global route

set step $::env(USAGE_STEP)
set folder $::env(USAGE_DIR)

# Write the grid, the layers and one line for each gcell and layer. On a layer the gcell at
# (x, y) holds its edge to the next gcell along the layer's direction.
proc write_usage {file kind blocked_name} {
  upvar $blocked_name blocked
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set columns [$grid getGridX]
  set rows [$grid getGridY]
  set out [open $file w]
  puts $out "usage $kind"
  puts $out "gcells [expr {[lindex $columns 1] - [lindex $columns 0]}] [expr {[lindex $rows 1] - [lindex $rows 0]}]\
    [llength $columns] [llength $rows] [$block getDbUnitsPerMicron]"
  set core [$block getCoreArea]
  puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set box [$inst getBBox]
    puts $out "block [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  set layers [routing_layers]
  foreach layer $layers {
    puts $out "layer [$layer getName] [$layer getDirection]"
  }
  set count 0
  foreach layer $layers {
    set name [$layer getName]
    for {set y 0} {$y < [llength $rows]} {incr y} {
      for {set x 0} {$x < [llength $columns]} {incr x} {
        set tracks [expr {int([$grid getCapacity $layer $x $y])}]
        set used [expr {int([$grid getUsage $layer $x $y])}]
        if {$kind eq "saved"} {
          puts $out "$name $x $y $tracks $used"
        } else {
          puts $out "$name $x $y $tracks $blocked($name,$x,$y) $used"
        }
        incr count
      }
    }
  }
  puts $out "end $count"
  close $out
  puts "route usage: wrote $file, $count gcell edges"
}

proc routing_layers {} {
  set low [[[ord::get_db_tech] findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set high [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= $low && $level <= $high} { lappend layers $layer }
  }
  return $layers
}

if {$step in {saved routed}} {
  read_db $::env(USAGE_DB)

  # A routed database keeps the global routes of the nets that its last stage touched and no
  # others, so its own global route is taken again for every net, on the flow's settings. The
  # detailed wires and the metal fill are cleared first, so that no net keeps its old route.
  if {$step eq "routed"} {
    set block [ord::get_db_block]
    set wires 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr wires
    }
    set fills 0
    foreach fill [$block getFills] {
      odb::dbFill_destroy $fill
      incr fills
    }
    puts "route usage: cleared the wires of $wires nets and $fills fill shapes"
    source $::env(FASTROUTE_TCL)
    pin_access
    global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion
  }

  # save the placement and the global routes for the second session
  write_def $folder/routed.def
  write_global_route_segments $folder/segments.txt

  # Capacity is every track that the flow's router counted, and usage adds the tracks taken by
  # blockages and by the layer adjustments to the wires. Usage over capacity is therefore an edge
  # over its adjusted capacity.
  write_usage $folder/saved.txt saved none
  exit
}

# A database that the flow routed keeps the closer Metal4 tracks that its router allowed itself
# on a full die, so the real tracks are counted in a new session read from its DEF.
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_io.lef
read_lef $::env(PLATFORM_DIR)/lef/bondpad_70x70.lef
read_lef $::env(CHIP_BEAM_VIEWS)/dbf_beam.lef
read_def $folder/routed.def

# count every track, without the flow's adjustments
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach layer [routing_layers] {
  set_global_routing_layer_adjustment [$layer getName] 0
}

# take the blockages from the empty grid
global_route -start_incremental
set grid [[ord::get_db_block] getGCellGrid]
foreach layer [routing_layers] {
  for {set y 0} {$y < [llength [$grid getGridY]]} {incr y} {
    for {set x 0} {$x < [llength [$grid getGridX]]} {incr x} {
      set blocked([$layer getName],$x,$y) [expr {int([$grid getUsage $layer $x $y])}]
    }
  }
}

# Load the flow's routes and open the session again before closing it. Closed without the second
# start, the session takes every loaded net as changed and routes it anew.
read_global_route_segments $folder/segments.txt
global_route -start_incremental
global_route -end_incremental -congestion_iterations 0 -allow_congestion
write_usage $folder/tracks.txt tracks blocked
