# Ring side spacing on TopMetal2
#
# The kit's recommended rule TM2.bR asks for 5 um beside a TopMetal2 line wider than 5 um over a
# run of more than 50 um. The grid builds the two rings 3 um apart, and their north and south sides
# are 14 um wide on TopMetal2 and run the core's whole width. Built 5 um apart, the rings moved the
# whole placement, so the final stage opens the gap instead, after routing, as it adds the pad
# ties: each VDD side on TopMetal2 gives up the 2 um next to the VSS side (14 to 12 um wide), and
# the TopVia2 arrays on it lose the row of cuts that no longer fits. The VSS ring, the TopMetal1
# sides and every wire below TopMetal1 stay as routed.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set tm2 [$tech findLayer TopMetal2]
set ring_gap [expr {round(5.0 * $dbu)}]

# the via definition of a placed via box
proc ring_via_def {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return $via
}

# list the TopMetal2 ring sides of a net that run east to west, as {sbox x0 y0 x1 y1}
proc ring_rows {net layer} {
  set rows {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getWireShapeType] ne "RING"} continue
      if {[$box xMax] - [$box xMin] <= [$box yMax] - [$box yMin]} continue
      lappend rows [list $box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $rows
}

# a TopVia2 array like a grid via, with as many rows as a height holds
# The cuts keep the grid's size and pitch and stay centred, so the TopMetal2 enclosure grows by
# what the height leaves over.
proc ring_via_for {old height} {
  set block [ord::get_db_block]
  set old_params [$old getViaParams]
  set cut [$old_params getYCutSize]
  set space [$old_params getYCutSpacing]
  set least [$old_params getXTopEnclosure]
  set rows [expr {($height - 2 * $least + $space) / ($cut + $space)}]
  if {$rows < 1} {
    error "ring spacing: no TopVia2 row fits in [expr {$height / double([$block getDbUnitsPerMicron])}] um"
  }
  set enclosure [expr {($height - $rows * $cut - ($rows - 1) * $space) / 2}]
  set name dbf_ring_via_[$old_params getNumCutCols]x${rows}_[expr {[[$old getBBox] xMax] - [[$old getBBox] xMin]}]
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set params [odb::dbViaParams]
  $params setBottomLayer [$old_params getBottomLayer]
  $params setCutLayer [$old_params getCutLayer]
  $params setTopLayer [$old_params getTopLayer]
  $params setXCutSize [$old_params getXCutSize]
  $params setYCutSize $cut
  $params setXCutSpacing [$old_params getXCutSpacing]
  $params setYCutSpacing $space
  $params setXBottomEnclosure [$old_params getXBottomEnclosure]
  $params setYBottomEnclosure [$old_params getYBottomEnclosure]
  $params setXTopEnclosure [$old_params getXTopEnclosure]
  $params setYTopEnclosure $enclosure
  $params setNumCutCols [$old_params getNumCutCols]
  $params setNumCutRows $rows
  set via [odb::dbVia_create $block $name]
  $via setViaParams $params
  return $via
}

set vdd [$block findNet VDD]
set vss_rows [ring_rows [$block findNet VSS] $tm2]
set narrowed 0
set rebuilt 0
set clipped 0
foreach row [ring_rows $vdd $tm2] {
  lassign $row ring x0 y0 x1 y1
  # the VSS side beside it
  set beside {}
  foreach vss_row $vss_rows {
    lassign $vss_row -> vx0 vy0 vx1 vy1
    if {$vx1 <= $x0 || $vx0 >= $x1} continue
    set gap [expr {$vy0 >= $y1 ? $vy0 - $y1 : $y0 - $vy1}]
    if {$gap >= 0 && ($beside eq "" || $gap < [lindex $beside 0])} {
      set beside [list $gap $vy0 $vy1]
    }
  }
  if {$beside eq "" || [lindex $beside 0] >= $ring_gap} continue
  lassign $beside -> vy0 vy1
  if {$vy0 >= $y1} {
    set new [list $x0 $y0 $x1 [expr {$vy0 - $ring_gap}]]
    set strip [list $x0 [lindex $new 3] $x1 $y1]
  } else {
    set new [list $x0 [expr {$vy1 + $ring_gap}] $x1 $y1]
    set strip [list $x0 $y0 $x1 [lindex $new 1]]
  }
  lassign $new nx0 ny0 nx1 ny1
  lassign $strip sx0 sy0 sx1 sy1

  # the ring side's vias and the other shapes of the net that reach into the strip given up
  set vias {}
  set shapes {}
  foreach swire [$vdd getSWires] {
    foreach box [$swire getWires] {
      if {$box eq $ring || [$box xMax] <= $sx0 || [$box xMin] >= $sx1 || [$box yMax] <= $sy0 || [$box yMin] >= $sy1} continue
      if {[$box isVia]} {
        set def [ring_via_def $box]
        if {[[$def getTopLayer] getName] ne "TopMetal2"} continue
        if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} {
          error "ring spacing: a VDD via at ([$box xMin] [$box yMin]) reaches beyond the ring side"
        }
        lappend vias [list $swire $box $def]
      } elseif {[$box getTechLayer] eq $tm2} {
        lappend shapes [list $swire $box]
      }
    }
  }
  foreach item $vias {
    lassign $item swire box def
    set via [ring_via_for $def [expr {$ny1 - $ny0}]]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set type [$box getWireShapeType]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $via $x [expr {($ny0 + $ny1) / 2}] $type
    incr rebuilt
  }
  # a pad strap that ends on the side's inner edge now ends on its new edge
  foreach item $shapes {
    lassign $item swire box
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $rect bx0 by0 bx1 by1
    if {$vy0 >= $y1 && $by1 <= $y1 && $by0 < $ny1} {
      set rect [list $bx0 $by0 $bx1 [expr {min($by1, $ny1)}]]
    } elseif {$vy0 < $y1 && $by0 >= $y0 && $by1 > $ny0} {
      set rect [list $bx0 [expr {max($by0, $ny0)}] $bx1 $by1]
    } else {
      error "ring spacing: a VDD TopMetal2 shape at ($bx0 $by0 $bx1 $by1) crosses the ring side"
    }
    set type [$box getWireShapeType]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $tm2 {*}$rect $type
    incr clipped
  }
  set type [$ring getWireShapeType]
  odb::dbSBox_destroy $ring
  odb::dbSBox_create [odb::dbSWire_create $vdd ROUTED] $tm2 {*}$new $type
  incr narrowed
}

# every VDD shape on TopMetal2 now keeps the gap from the VSS ring sides wherever they run side by
# side
foreach swire [$vdd getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $tm2} continue
    foreach vss_row $vss_rows {
      lassign $vss_row -> vx0 vy0 vx1 vy1
      if {[$box xMax] <= $vx0 || [$box xMin] >= $vx1} continue
      set gap [expr {$vy0 >= [$box yMax] ? $vy0 - [$box yMax] : [$box yMin] - $vy1}]
      if {$gap < $ring_gap} {
        error "ring spacing: VDD TopMetal2 at ([$box xMin] [$box yMin] [$box xMax] [$box yMax]) lies [expr {$gap / double($dbu)}] um from a VSS ring side"
      }
    }
  }
}
puts "ring spacing: $narrowed VDD ring sides narrowed on TopMetal2, $rebuilt TopVia2 arrays rebuilt, $clipped pad straps shortened"
if {$narrowed == 0} {
  error "ring spacing: no VDD ring side on TopMetal2 lies within 5 um of a VSS side"
}
