# Spare cell groups

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set radius [expr {$::env(SPARE_RADIUS) * $dbu}]

# the clock comes from a port or from an instance pin, such as a pad's
set clock $::env(SPARE_CLOCK)
if {[regexp {^(.+)/([^/]+)$} $clock -> inst_name pin_name]} {
  set clock_net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
} else {
  set clock_net [[$block findBTerm $clock] getNet]
}
if {$clock_net eq "NULL"} { error "spares: no clock net at $clock" }

# one group: enough gates and flops for a small state machine
set mix {
  nand sg13g2_nand2_1 2
  nor sg13g2_nor2_1 2
  inv sg13g2_inv_2 2
  xor sg13g2_xor2_1 1
  mux sg13g2_mux2_1 1
  buf sg13g2_buf_2 1
  flop sg13g2_dfrbp_1 2
}
set tie_fanout 8

# collect the registers from the global placement
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_(s?df|dl)} [[$inst getMaster] getName]]} {
    lappend registers [$inst getLocation]
  }
}
if {[llength $registers] == 0} { error "spares: no registers found" }

# In each square of the grid, take the register nearest the square's centre. A square's
# half-diagonal is the radius, so a group near its centre serves the whole square.
set pitch [expr {$radius * sqrt(2.0)}]
set best [dict create]
foreach location $registers {
  lassign $location x y
  set column [expr {int(floor($x / $pitch))}]
  set row [expr {int(floor($y / $pitch))}]
  set distance [expr {hypot($x - ($column + 0.5) * $pitch, $y - ($row + 0.5) * $pitch)}]
  set key "$column,$row"
  if {![dict exists $best $key] || $distance < [lindex [dict get $best $key] 0]} {
    dict set best $key [list $distance $x $y]
  }
}
set sites {}
foreach key [lsort [dict keys $best]] {
  lappend sites [lrange [dict get $best $key] 1 2]
}

# add a group beside any register that is still too far from one
proc nearest_site {x y sites} {
  set nearest inf
  foreach site $sites {
    lassign $site site_x site_y
    set nearest [expr {min($nearest, hypot($x - $site_x, $y - $site_y))}]
  }
  return $nearest
}
foreach location $registers {
  lassign $location x y
  if {[nearest_site $x $y $sites] > $radius} { lappend sites [list $x $y] }
}

# make the groups, inputs tied low, flops on the clock
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set group 0
set spares {}
foreach site $sites {
  lassign $site x y
  set inputs {}
  foreach {kind master_name count} $mix {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${group}_${kind}_$index]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend spares $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} continue
        if {[$iterm getSigType] eq "CLOCK"} {
          $iterm connect $clock_net
        } else {
          lappend inputs $iterm
        }
      }
    }
  }
  for {set start 0; set tie 0} {$start < [llength $inputs]} {incr start $tie_fanout; incr tie} {
    set inst [odb::dbInst_create $block $tie_master spare_${group}_tie_$tie]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend spares $inst
    set net [odb::dbNet_create $block spare_${group}_low_$tie]
    [$inst findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $start [expr {$start + $tie_fanout - 1}]] {
      $iterm connect $net
    }
  }
  incr group
}

# keep repair and legalization from resizing or removing them
foreach inst $spares { $inst setDoNotTouch 1 }
global_connect

# report the spread
set farthest 0
foreach location $registers {
  lassign $location x y
  set farthest [expr {max($farthest, [nearest_site $x $y $sites])}]
}
puts [format "spares: %d groups, %d cells, every one of %d registers within %.1f um of a group" \
  $group [llength $spares] [llength $registers] [expr {$farthest / $dbu}]]
