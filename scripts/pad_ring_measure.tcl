# Supply pad connections of a chip grid

read_db $::env(PAD_MEASURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
puts "pad measure: [file tail $::env(PAD_MEASURE_ODB)]"

# supply pin of each supply pad
set pad_pins {sg13g2_IOPadVdd vdd sg13g2_IOPadVss vss sg13g2_IOPadIOVdd iovdd sg13g2_IOPadIOVss iovss}

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

proc rect {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
        && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc vertical_edge {edge} {
  expr {$edge eq "E" || $edge eq "W"}
}

# find the edge of a pad cell from the core area
proc edge_of {inst} {
  set box [$inst getBBox]
  if {[$box yMin] >= [$::core yMax]} { return N }
  if {[$box yMax] <= [$::core yMin]} { return S }
  if {[$box xMin] >= [$::core xMax]} { return E }
  return W
}

# count the cuts of a via
proc cut_count {box} {
  set via [$box getBlockVia]
  if {$via ne "NULL" && [$via hasParams]} {
    set params [$via getViaParams]
    return [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
  }
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  set cuts 0
  foreach shape [$via getBoxes] {
    if {[[$shape getTechLayer] getType] eq "CUT"} {
      incr cuts
    }
  }
  return $cuts
}

proc via_layers {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

# collect the straps, vias and ring shapes of the supply nets
foreach name {VDD VSS IOVDD IOVSS} {
  dict set wires $name {}
  dict set vias $name {}
  dict set rings $name {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        dict lappend vias $name [list [rect $box] [via_layers $box] [cut_count $box]]
      } elseif {[$box getWireShapeType] eq "RING"} {
        dict lappend rings $name [list [rect $box] [[$box getTechLayer] getName]]
      } elseif {[$box getWireShapeType] eq "STRIPE"} {
        dict lappend wires $name [list [rect $box] [[$box getTechLayer] getName]]
      }
    }
  }
}

# place the pin shapes of a pad pin
proc pin_shapes {inst pin} {
  set transform [$inst getTransform]
  set shapes {}
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      set placed [$box getBox]
      $transform apply $placed
      lappend shapes [list [rect $placed] [[$box getTechLayer] getName]]
    }
  }
  return $shapes
}

# find the middle of a pad pin's TopMetal1 rail across the edge
# The rail runs the whole length of the cell, so the pad ring carries the supply along it.
proc rail_middle {inst pin edge} {
  foreach shape [pin_shapes $inst $pin] {
    lassign $shape box layer
    if {$layer ne "TopMetal1"} continue
    lassign $box x0 y0 x1 y1
    if {[vertical_edge $edge] && $y1 - $y0 == [[$inst getBBox] getDY]} {
      return [expr {($x0 + $x1) / 2}]
    }
    if {![vertical_edge $edge] && $x1 - $x0 == [[$inst getBBox] getDX]} {
      return [expr {($y0 + $y1) / 2}]
    }
  }
  return ""
}

# describe how a strap meets a list of shapes: overlap on its own layer, via cuts, or both
proc landing {net strap layer shapes} {
  set same 0
  set cuts 0
  foreach shape $shapes {
    lassign $shape box shape_layer
    if {![overlaps $strap $box]} continue
    if {$shape_layer eq $layer} {
      set same 1
      continue
    }
    foreach via [dict get $::vias $net] {
      lassign $via via_box via_layers count
      if {[lsearch $via_layers $layer] < 0 || [lsearch $via_layers $shape_layer] < 0} continue
      if {[overlaps $via_box $strap] && [overlaps $via_box $box]} {
        incr cuts $count
      }
    }
  }
  set parts {}
  if {$same} {
    lappend parts "same layer"
  }
  if {$cuts > 0} {
    lappend parts "$cuts cuts"
  }
  if {$parts eq ""} {
    return none
  }
  return [join $parts " + "]
}

# find the straps of a net over a pad cell that reach the ring of that net
proc straps_over {inst net edge} {
  set cell [rect [$inst getBBox]]
  set found {}
  foreach wire [dict get $::wires $net] {
    lassign $wire box layer
    if {![overlaps $box $cell]} continue
    set ring [landing $net $box $layer [dict get $::rings $net]]
    if {$ring eq "none"} continue
    lassign $box x0 y0 x1 y1
    if {[vertical_edge $edge]} {
      lappend found [list $box $layer [expr {$y1 - $y0}] [expr {$x1 - $x0}] $ring [expr {($y0 + $y1) / 2}]]
    } else {
      lappend found [list $box $layer [expr {$x1 - $x0}] [expr {$y1 - $y0}] $ring [expr {($x0 + $x1) / 2}]]
    }
  }
  return $found
}

# point on a pad cell's rail of a net, as x and y
proc rail_point {inst pin edge along} {
  set across [rail_middle $inst $pin $edge]
  if {$across eq ""} {
    return ""
  }
  if {[vertical_edge $edge]} {
    return [list $across $along]
  }
  return [list $along $across]
}

proc pin_of_net {inst net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $net} {
      return [[$iterm getMTerm] getName]
    }
  }
  return ""
}

# count the core straps that land on the ring of their net
# A core strap spans at least half the core. It lands when it overlaps a ring side of its net on its
# own layer or reaches one through a via.
puts "\nCore straps on the ring"
puts [format "%-4s %-10s %7s %7s %s" net layer straps landed "cuts at ring"]
set half_width [expr {[$core dx] / 2}]
set half_height [expr {[$core dy] / 2}]
foreach net {VDD VSS} {
  foreach layer {TopMetal2 TopMetal1} {
    set count 0
    set landed 0
    set cuts 0
    foreach wire [dict get $wires $net] {
      lassign $wire box wire_layer
      if {$wire_layer ne $layer} continue
      lassign $box x0 y0 x1 y1
      if {$x1 - $x0 < $half_width && $y1 - $y0 < $half_height} continue
      incr count
      set ring [landing $net $box $layer [dict get $rings $net]]
      if {$ring ne "none"} {
        incr landed
      }
      if {[regexp {(\d+) cuts} $ring -> ring_cuts]} {
        incr cuts $ring_cuts
      }
    }
    puts [format "%-4s %-10s %7d %7d %d" $net $layer $count $landed $cuts]
  }
}

# count the straps over pad cells that reach the core ring, by edge and net
set rail_points {VDD {} VSS {}}
puts "\nStraps over pad cells that reach the core ring"
puts [format "%-4s %-4s %7s %-30s %s" edge net straps "width (um) x count" "cuts at ring"]
foreach edge {N E S W} {
  foreach net {VDD VSS} {
    set widths {}
    set ring_cuts 0
    set count 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isPad] || [edge_of $inst] ne $edge} continue
      set pin [pin_of_net $inst $net]
      foreach strap [straps_over $inst $net $edge] {
        lassign $strap box layer width length ring along
        incr count
        dict incr widths [um $width]
        if {[regexp {(\d+) cuts} $ring -> cuts]} {
          incr ring_cuts $cuts
        }
        if {$pin ne ""} {
          set point [rail_point $inst $pin $edge $along]
          if {$point ne ""} {
            dict lappend rail_points $net [list $edge $point]
          }
        }
      }
    }
    set width_text [join [lmap {width number} $widths { format "%s x %d" $width $number }] ", "]
    puts [format "%-4s %-4s %7d %-30s %d" $edge $net $count [expr {$width_text eq "" ? "-" : $width_text}] $ring_cuts]
  }
}

# report each supply pad: the straps over it, or else the nearest strap of its net along the rail
puts "\nSupply pads"
set row "%-14s %-4s %-6s %-10s %7s %7s %-12s %-12s %s"
puts [format $row pad edge net layer width length "at pad" "at ring" joined]
set names {}
foreach inst [$block getInsts] {
  if {[dict exists $pad_pins [[$inst getMaster] getName]]} {
    lappend names [$inst getName]
  }
}
foreach name [lsort $names] {
  set inst [$block findInst $name]
  set own_pin [dict get $pad_pins [[$inst getMaster] getName]]
  set edge [edge_of $inst]
  set box [$inst getBBox]
  set along [expr {[vertical_edge $edge] ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]

  # own supply pin first, then the core rails that pass through the cell
  set pins [list $own_pin]
  foreach pin {vdd vss} {
    if {$pin ne $own_pin} {
      lappend pins $pin
    }
  }
  foreach pin $pins {
    set net [[[$inst findITerm $pin] getNet] getName]
    if {$net ni {VDD VSS}} {
      puts [format $row $name $edge $net - - - - - "not a grid net"]
      continue
    }
    set kind [expr {$pin eq $own_pin ? "own strap" : "rail strap"}]
    set straps [straps_over $inst $net $edge]
    foreach strap $straps {
      lassign $strap strap_box layer width length ring
      set pad_end [landing $net $strap_box $layer [pin_shapes $inst $pin]]
      puts [format $row $name $edge $net $layer [um $width] [um $length] $pad_end $ring $kind]
    }
    if {[llength $straps] > 0 || $pin ne $own_pin} continue

    # no strap of its own: walk the rail to the nearest strap, around a corner if need be
    set start [rail_point $inst $pin $edge $along]
    set nearest ""
    foreach entry [dict get $rail_points $net] {
      lassign $entry strap_edge point
      if {($strap_edge eq "N" && $edge eq "S") || ($strap_edge eq "S" && $edge eq "N")
          || ($strap_edge eq "E" && $edge eq "W") || ($strap_edge eq "W" && $edge eq "E")} continue
      set distance [expr {abs([lindex $point 0] - [lindex $start 0]) + abs([lindex $point 1] - [lindex $start 1])}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $strap_edge]
      }
    }
    if {$nearest eq ""} {
      set joined "not joined"
    } else {
      set joined "by rail, [um [lindex $nearest 0]] um to [lindex $nearest 1]"
    }
    puts [format $row $name $edge $net - - - - - $joined]
  }
}
