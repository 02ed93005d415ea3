# Supply pad connections

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]

# remove the grid's temporary obstructions
# No command removes an obstruction or draws one strap or via array of a given size, so those steps
# work on the database.
foreach obstruction $::grid_guards {
  odb::dbObstruction_destroy $obstruction
}

# build a TopVia2 array that fills a box
proc via_for {width height} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set cut [expr {round(0.9 * $dbu)}]
  set space [expr {round(1.06 * $dbu)}]
  set enclosure [expr {round(0.5 * $dbu)}]
  set columns [expr {max(1, ($width - 2 * $enclosure + $space) / ($cut + $space))}]
  set rows [expr {max(1, ($height - 2 * $enclosure + $space) / ($cut + $space))}]
  set name dbf_pad_via_${columns}x$rows
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set via [odb::dbVia_create $block $name]
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer TopMetal1]
  $params setCutLayer [$tech findLayer TopVia2]
  $params setTopLayer [$tech findLayer TopMetal2]
  $params setXCutSize $cut
  $params setYCutSize $cut
  $params setXCutSpacing $space
  $params setYCutSpacing $space
  $params setXBottomEnclosure $enclosure
  $params setYBottomEnclosure $enclosure
  $params setXTopEnclosure $enclosure
  $params setYTopEnclosure $enclosure
  $params setNumCutCols $columns
  $params setNumCutRows $rows
  $via setViaParams $params
  return $via
}

# drop vias where a strap crosses a shape of the other top layer
# A pad strap can lie over a core strap of its own net, so the grid's vias in the crossing are taken
# out first. Two arrays on different pitches there break the cut spacing.
proc join_boxes {swire first second} {
  set x0 [expr {max([lindex $first 0], [lindex $second 0])}]
  set y0 [expr {max([lindex $first 1], [lindex $second 1])}]
  set x1 [expr {min([lindex $first 2], [lindex $second 2])}]
  set y1 [expr {min([lindex $first 3], [lindex $second 3])}]
  foreach other [[$swire getNet] getSWires] {
    foreach box [$other getWires] {
      if {![$box isVia] || [$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
      set grid_via [$box getTechVia]
      if {$grid_via eq "NULL"} {
        set grid_via [$box getBlockVia]
      }
      if {[[$grid_via getTopLayer] getName] eq "TopMetal2"} {
        odb::dbSBox_destroy $box
      }
    }
  }
  set via [via_for [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
}

# find the ring segment of a net on one side
proc ring_side {net layer side} {
  set best {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING" || [$box getTechLayer] ne $layer} continue
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set key [expr {$side eq "north" ? [$box yMin] : [$box xMin]}]
      if {$best eq "" || $key > [lindex $best 0]} {
        set best [list $key $rect]
      }
    }
  }
  return [lindex $best 1]
}

# move a master's box into the die by the instance's orientation and origin
proc placed_box {inst box} {
  lassign [$inst getOrigin] origin_x origin_y
  set corners {}
  foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    switch [$inst getOrient] {
      R0 { set point [list $x $y] }
      R90 { set point [list [expr {-$y}] $x] }
      R180 { set point [list [expr {-$x}] [expr {-$y}]] }
      R270 { set point [list $y [expr {-$x}]] }
      MX { set point [list $x [expr {-$y}]] }
      MY { set point [list [expr {-$x}] $y] }
      MXR90 { set point [list $y $x] }
      MYR90 { set point [list [expr {-$y}] [expr {-$x}]] }
    }
    lappend corners [expr {[lindex $point 0] + $origin_x}] [expr {[lindex $point 1] + $origin_y}]
  }
  lassign $corners x0 y0 x1 y1
  return [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
}

# find a pad pin shape on a layer, the one nearest the core
proc pad_pin {inst pin layer side} {
  set best {}
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne $layer} continue
      set shape [placed_box $inst $box]
      set key [expr {$side eq "north" ? -[lindex $shape 1] : -[lindex $shape 0]}]
      if {$best eq "" || $key > [lindex $best 0]} {
        set best [list $key $shape]
      }
    }
  }
  return [lindex $best 1]
}

# find room for a strap beside the core straps
# Core straps end on the outer ring, so a pad strap is slid along the pad until it keeps the layer's
# spacing to those of the other net. A strap of its own net it may overlap, but never pass closer
# than that spacing, which would leave a notch.
proc free_window {net layer band low high vertical} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {round(2.0 * $dbu)}]
  set taken {}
  set own {}
  foreach other [$block getNets] {
    if {![$other isSpecial]} continue
    foreach swire [$other getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        if {$vertical} {
          set across [list [$box yMin] [$box yMax]]
          set along [list [$box xMin] [$box xMax]]
        } else {
          set across [list [$box xMin] [$box xMax]]
          set along [list [$box yMin] [$box yMax]]
        }
        if {[lindex $across 1] <= [lindex $band 0] || [lindex $across 0] >= [lindex $band 1]} continue
        if {$other eq $net} {
          lappend own $along
        } else {
          lappend taken [list [expr {[lindex $along 0] - $gap}] [expr {[lindex $along 1] + $gap}]]
        }
      }
    }
  }
  set middle [expr {($low + $high) / 2}]
  foreach width {30.0 20.0 10.0} {
    set size [expr {round($width * $dbu)}]
    set best {}
    for {set start $low} {$start + $size <= $high} {incr start [expr {$dbu / 2}]} {
      set clear 1
      foreach interval $taken {
        if {$start < [lindex $interval 1] && $start + $size > [lindex $interval 0]} {
          set clear 0
          break
        }
      }
      foreach interval $own {
        lassign $interval own_low own_high
        set overlaps [expr {$start < $own_high && $start + $size > $own_low}]
        set near [expr {$start < $own_high + $gap && $start + $size > $own_low - $gap}]
        if {$near && !$overlaps} {
          set clear 0
          break
        }
      }
      if {!$clear} continue
      set distance [expr {abs($start + $size / 2 - $middle)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $start [expr {$start + $size}]]
      }
    }
    if {$best ne ""} {
      return [lrange $best 1 2]
    }
  }
  error "pad straps: no room for a strap of [$net getName] on [$layer getName] between $low and $high"
}

# connect each north and east supply pad to its ring
# The VDD ring is the outer one. VDD pads join it on TopMetal2 and VSS pads cross it on the other
# top layer, so no strap touches the ring of the other net.
set core [$block getCoreArea]
set pads [get_cells -filter "ref_name == sg13g2_IOPadVdd || ref_name == sg13g2_IOPadVss"]
foreach name [lsort [lmap pad $pads { get_full_name $pad }]] {
  set inst [$block findInst $name]
  set side [expr {[[$inst getBBox] yMin] >= [$core yMax] ? "north" : "east"}]
  set pin [expr {[get_property [get_cells $name] ref_name] eq "sg13g2_IOPadVdd" ? "vdd" : "vss"}]
  set net [[$inst findITerm $pin] getNet]
  set swire [odb::dbSWire_create $net ROUTED]

  # north pads: a vertical strap down to the TopMetal2 ring side
  if {$side eq "north"} {
    set ring [ring_side $net $tm2 north]
    set layer [expr {$pin eq "vdd" ? $tm2 : $tm1}]
    set target [pad_pin $inst $pin $layer north]
    set band [list [lindex $ring 1] [lindex $target 3]]
    lassign [free_window $net $layer $band [lindex $target 0] [lindex $target 2] 1] x0 x1
    set strap [list $x0 [lindex $band 0] $x1 [lindex $band 1]]
    odb::dbSBox_create $swire $layer {*}$strap STRIPE
    if {$layer ne $tm2} {
      join_boxes $swire $strap $ring
    }
    puts "pad straps: $name joined to the north ring"
    continue
  }

  # east pads: a horizontal TopMetal2 strap to the TopMetal1 ring side
  set ring [ring_side $net $tm1 east]
  set target [pad_pin $inst $pin [expr {$pin eq "vdd" ? $tm2 : $tm1}] east]
  set band [list [lindex $ring 0] [lindex $target 2]]
  lassign [free_window $net $tm2 $band [lindex $target 1] [lindex $target 3] 0] y0 y1
  set strap [list [lindex $band 0] $y0 [lindex $band 1] $y1]
  odb::dbSBox_create $swire $tm2 {*}$strap STRIPE
  join_boxes $swire $strap $ring
  if {$pin eq "vss"} {
    join_boxes $swire $strap $target
  }
  puts "pad straps: $name joined to the east ring"
}

# save the floorplan as DEF
write_def $::env(RESULTS_DIR)/2_floorplan.def
