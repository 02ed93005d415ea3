# Rail via stacks

# Keep one via stack in four along each long rail, so that signals on Metal2 to Metal5 pass the
# other TopMetal1 straps. A rail then joins its net's straps every 112 um, and its own Metal1
# carries the current of a cell at most 56 um to a stack. A rail with fewer than seven stacks
# (strips, channels) keeps them all, and every rail keeps its first and last.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strap_pitch [expr {round(28.0 * $dbu)}]
set keep_every 4
set core [$block getCoreArea]

# gather the stacks of each rail by its net and height, leaving out those at the core ring
array set stacks {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL" || ![regexp {^via(?:[1-4]_[2-5]|5_6)_} [$via getName]]} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x <= [$core xMin] || $x >= [$core xMax]} continue
      lappend stacks($name,$y) [list $x $box]
    }
  }
}
if {![array size stacks]} {
  error "rail vias: no via stack between the rails and the TopMetal1 straps"
}

# split each rail's stacks into runs one strap pitch apart and thin each run
set removed 0
set kept 0
foreach key [array names stacks] {
  set places [lsort -integer -unique [lmap entry $stacks($key) { lindex $entry 0 }]]
  set runs {}
  set run {}
  foreach x $places {
    if {[llength $run] && $x - [lindex $run end] > $strap_pitch + $dbu} {
      lappend runs $run
      set run {}
    }
    lappend run $x
  }
  lappend runs $run
  set drop {}
  foreach run $runs {
    if {[llength $run] < 2 * $keep_every - 1} continue
    for {set index 1} {$index < [llength $run] - 1} {incr index} {
      if {$index % $keep_every} {
        dict set drop [lindex $run $index] 1
      }
    }
  }
  foreach entry $stacks($key) {
    lassign $entry x box
    if {[dict exists $drop $x]} {
      odb::dbSBox_destroy $box
      incr removed
    } else {
      incr kept
    }
  }
}
puts "rail vias: removed $removed vias of the rail stacks, kept $kept"
