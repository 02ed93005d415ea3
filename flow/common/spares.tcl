# Spare cell groups

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set radius [expr {$::env(SPARE_SITE_RADIUS) * $dbu}]

# one group: the gates of the revision 2 change with room, and the ties that hold them
set mix {
  nand4 sg13g2_nand4_1 4
  nor4 sg13g2_nor4_1 2
  nand sg13g2_nand2_1 8
  nor sg13g2_nor2_1 4
  inv sg13g2_inv_2 6
  xor sg13g2_xor2_1 2
  mux sg13g2_mux2_1 1
  buf sg13g2_buf_2 1
}
set flop_master [[ord::get_db] findMaster sg13g2_dfrbp_1]
set flops_per_clock 2
set ::spare_tie_fanout 8

# find the net of a clock at a port or at an instance pin, such as a pad's
proc clock_net {block source} {
  if {[regexp {^(.+)/([^/]+)$} $source -> inst_name pin_name]} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "spares: no instance $inst_name" }
    set net [[$inst findITerm $pin_name] getNet]
  } else {
    set bterm [$block findBTerm $source]
    if {$bterm eq "NULL"} { error "spares: no port $source" }
    set net [$bterm getNet]
  }
  if {$net eq "NULL"} { error "spares: no clock net at $source" }
  return $net
}

# follow a clock pin back through buffers, inverters and clock gates to its root net
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return $net }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set input [$inst findITerm A]
    } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
      set input [$inst findITerm CLK]
    } else {
      return $net
    }
    set net [$input getNet]
    if {$net eq "NULL"} { return NULL }
  }
  return NULL
}

# name each clock's root net
set clock_names [dict create]
foreach {name source} $::env(SPARE_CLOCKS) {
  set net [clock_net $block $source]
  dict set clock_names [$net getName] $name
  dict set clock_nets $name $net
}

# collect the registers from the global placement, each with its clock
set registers {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_(s?df|dl)} [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} { set clock_pin [$inst findITerm GATE] }
  set clock other
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    set root [clock_root [$clock_pin getNet]]
    if {$root ne "NULL" && [dict exists $clock_names [$root getName]]} {
      set clock [dict get $clock_names [$root getName]]
    }
  }
  lassign [$inst getLocation] x y
  lappend registers [list $x $y $clock]
}
if {[llength $registers] == 0} { error "spares: no registers found" }
foreach name [dict keys $clock_nets] {
  set count 0
  foreach register $registers {
    if {[lindex $register 2] eq $name} { incr count }
  }
  puts "spares: $count registers on $name"
}

# In each square of the grid, take the register nearest the square's centre. A square's
# half-diagonal is the radius, so a group near its centre serves the whole square.
proc nearest_site {x y sites} {
  set nearest inf
  foreach site $sites {
    lassign $site site_x site_y
    set nearest [expr {min($nearest, hypot($x - $site_x, $y - $site_y))}]
  }
  return $nearest
}

proc grid_sites {registers pitch radius offset_x offset_y} {
  set best [dict create]
  foreach register $registers {
    lassign $register x y
    set column [expr {int(floor(($x - $offset_x) / $pitch))}]
    set row [expr {int(floor(($y - $offset_y) / $pitch))}]
    set distance [expr {hypot($x - $offset_x - ($column + 0.5) * $pitch, $y - $offset_y - ($row + 0.5) * $pitch)}]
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
  foreach register $registers {
    lassign $register x y
    if {[nearest_site $x $y $sites] > $radius} { lappend sites [list $x $y] }
  }
  return $sites
}

# Shift the grid in quarter steps and keep the shift that needs the fewest groups. A fixed grid
# cuts the hub's narrow strip into two rows of squares and puts twice the groups there.
set pitch [expr {$radius * sqrt(2.0)}]
set sites {}
foreach step_x {0 1 2 3} {
  foreach step_y {0 1 2 3} {
    set trial [grid_sites $registers $pitch $radius [expr {$step_x * $pitch / 4}] [expr {$step_y * $pitch / 4}]]
    if {$sites eq {} || [llength $trial] < [llength $sites]} {
      set sites $trial
      set shift [list $step_x $step_y]
    }
  }
}
puts "spares: grid shifted by ($shift) quarter squares, [llength $sites] groups"

# place one spare cell at a group's site
proc add_spare {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::spare_cells $inst
  return $inst
}

# hold a list of input pins with tie cells of one kind, at most tie_fanout pins each
proc tie_pins {block group x y pins master_name pin_name kind} {
  set master [[ord::get_db] findMaster $master_name]
  set ties 0
  for {set start 0} {$start < [llength $pins]} {incr start $::spare_tie_fanout} {
    set inst [add_spare $block $master spare_${group}_tie${kind}_$ties $x $y]
    set net [odb::dbNet_create $block spare_${group}_${kind}_$ties]
    [$inst findITerm $pin_name] connect $net
    foreach iterm [lrange $pins $start [expr {$start + $::spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    incr ties
  }
  return $ties
}

# Make the groups. Gate inputs and flop data are tied low. Each group gets two flops on every
# clock with a register in its reach, their reset pins tied high, so that a fix reconnects only
# data and output, or moves the reset to a register's reset net close by.
set ::spare_cells {}
set group 0
set flop_count [dict create]
foreach site $sites {
  lassign $site x y
  set low_pins {}
  set high_pins {}
  foreach {kind master_name count} $mix {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    for {set index 0} {$index < $count} {incr index} {
      set inst [add_spare $block $master spare_${group}_${kind}_$index $x $y]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} continue
        lappend low_pins $iterm
      }
    }
  }

  set clocks_here {}
  foreach register $registers {
    lassign $register register_x register_y clock
    if {$clock ni $clocks_here && [dict exists $clock_nets $clock]
        && hypot($register_x - $x, $register_y - $y) <= $radius} {
      lappend clocks_here $clock
    }
  }
  foreach clock [lsort $clocks_here] {
    for {set index 0} {$index < $flops_per_clock} {incr index} {
      set inst [add_spare $block $flop_master spare_${group}_${clock}_flop_$index $x $y]
      [$inst findITerm CLK] connect [dict get $clock_nets $clock]
      lappend low_pins [$inst findITerm D]
      lappend high_pins [$inst findITerm RESET_B]
      dict incr flop_count $clock
    }
  }

  tie_pins $block $group $x $y $low_pins sg13g2_tielo L_LO low
  # one tie-high more than the resets need, for a four-input gate that stands in for a smaller one
  set high_ties [tie_pins $block $group $x $y $high_pins sg13g2_tiehi L_HI high]
  add_spare $block [[ord::get_db] findMaster sg13g2_tiehi] spare_${group}_tiehigh_$high_ties $x $y
  incr group
}

# keep repair and legalization from resizing or removing them
foreach inst $::spare_cells { $inst setDoNotTouch 1 }
global_connect

# report the spread
set area 0
foreach inst $::spare_cells {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set farthest 0
foreach register $registers {
  lassign $register x y
  set farthest [expr {max($farthest, [nearest_site $x $y $sites])}]
}
puts [format "spares: %d groups, %d cells, %.0f um2, every one of %d registers within %.1f um of a group" \
  $group [llength $::spare_cells] $area [llength $registers] [expr {$farthest / $dbu}]]
dict for {clock count} $flop_count {
  puts "spares: $count flops on $clock"
}
