# Supply pad ties

# These shapes go in after routing, because any change to the grid before placement moves the whole
# placement, and signals never use the two top layers.
set block [ord::get_db_block]
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
set core [$block getCoreArea]

# list the boxes of a net on a layer with one shape type
proc net_boxes {net layer type} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getWireShapeType] ne $type} continue
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# tell whether a box touches a shape of another supply net on a layer
proc crowded {net layer rect} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set gap [expr {round(2.0 * $dbu)}]
  lassign $rect x0 y0 x1 y1
  foreach other [[ord::get_db_block] getNets] {
    if {![$other isSpecial] || $other eq $net} continue
    foreach swire [$other getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        if {[$box xMax] + $gap <= $x0 || [$box xMin] - $gap >= $x1 || [$box yMax] + $gap <= $y0 || [$box yMin] - $gap >= $y1} continue
        return 1
      }
    }
  }
  return 0
}

# join each east pad strap to the nearest core strap of its net on TopMetal2
# Joined to the ring side alone, a pad sent its whole current through the via arrays between the
# ring and the core straps, and that entry took about half of the chip's VSS drop. The bridge spans
# only the ring's width, which keeps every joined shape below the width at which the kit asks for
# slits.
set bridges 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set ring {}
  foreach box [net_boxes $net $tm1 RING] {
    if {$ring eq "" || [lindex $box 0] > [lindex $ring 0]} {
      set ring $box
    }
  }
  set straps {}
  set pad_straps {}
  foreach box [net_boxes $net $tm2 STRIPE] {
    if {[lindex $box 2] > [lindex $ring 2]} {
      lappend pad_straps $box
    } elseif {[lindex $box 2] > [lindex $ring 0] && [lindex $box 0] < [$core xMin]} {
      lappend straps $box
    }
  }
  foreach pad_strap $pad_straps {
    lassign $pad_strap -> pad_y0 -> pad_y1
    set best {}
    foreach strap $straps {
      lassign $strap -> strap_y0 -> strap_y1
      if {$strap_y0 < $pad_y1 && $strap_y1 > $pad_y0} {
        set best {}
        break
      }
      set distance [expr {$strap_y0 >= $pad_y1 ? $strap_y0 - $pad_y1 : $pad_y0 - $strap_y1}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance [expr {min($strap_y1, $pad_y1)}] [expr {max($strap_y0, $pad_y0)}]]
      }
    }
    if {$best eq ""} continue
    set bridge [list [lindex $ring 0] [lindex $best 1] [lindex $ring 2] [lindex $best 2]]
    if {[crowded $net $tm2 $bridge]} continue
    odb::dbSBox_create [odb::dbSWire_create $net ROUTED] $tm2 {*}$bridge STRIPE
    incr bridges
  }
}
puts "pad ties: $bridges east pad straps bridged to a core strap"

# tie the north VSS ring to the top VSS core strap
# The north ring side and the core straps run side by side on TopMetal2 and otherwise meet only
# through the TopMetal1 straps of the channel and the columns, so the north pads fed little of the
# core. The links are 10 um wide and 30 um apart.
set vss [$block findNet VSS]
set ring {}
foreach box [net_boxes $vss $tm2 RING] {
  if {$ring eq "" || [lindex $box 1] > [lindex $ring 1]} {
    set ring $box
  }
}
set top_strap {}
foreach box [net_boxes $vss $tm2 STRIPE] {
  if {[lindex $box 3] > [lindex $ring 1] || [lindex $box 2] - [lindex $box 0] < [lindex $ring 2] - [lindex $ring 0]} continue
  if {$top_strap eq "" || [lindex $box 3] > [lindex $top_strap 3]} {
    set top_strap $box
  }
}
set dbu [$block getDbUnitsPerMicron]
set link_width [expr {round(10.0 * $dbu)}]
set link_pitch [expr {round(40.0 * $dbu)}]
set swire [odb::dbSWire_create $vss ROUTED]
set links 0
for {set x [expr {[lindex $ring 0] + 3 * $link_width}]} {$x + 3 * $link_width < [lindex $ring 2]} {incr x $link_pitch} {
  set link [list $x [lindex $top_strap 3] [expr {$x + $link_width}] [lindex $ring 1]]
  if {[crowded $vss $tm2 $link]} continue
  odb::dbSBox_create $swire $tm2 {*}$link STRIPE
  incr links
}
puts "pad ties: $links links from the north VSS ring to the top core strap"
if {$links == 0} {
  error "pad ties: no link from the north VSS ring to the top core strap"
}
