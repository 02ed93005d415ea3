# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc terminal_net {name} {
  set block [ord::get_db_block]
  if {[string first / $name] >= 0} {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "scan stitch: no instance for $name" }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    return [list $iterm [$iterm getNet] [$inst getLocation] 0]
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan stitch: no port $name" }
  set box [$bterm getBBox]
  set center [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  return [list $bterm [$bterm getNet] $center 1]
}

# Order cells along columns, up one and down the next, so each link is short. The
# column count balances the column length against the sideways steps in a column, and
# is even where that lets the chain end near its tail.
proc snake_order {cells tail_x tail_y} {
  if {[llength $cells] == 0} { return {} }
  set xs {}
  set ys {}
  foreach cell $cells {
    lassign [$cell getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set left [tcl::mathfunc::min {*}$xs]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $left)}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set columns [expr {max(1, round(sqrt([llength $cells] * double($width) / (3.0 * $height))))}]
  set column_width [expr {double($width + 1) / $columns}]

  set buckets [dict create]
  foreach cell $cells x $xs y $ys {
    dict lappend buckets [expr {int(($x - $left) / $column_width)}] [list $y $cell]
  }

  # end on the column nearest the tail, running toward it
  set order [lsort -integer [dict keys $buckets]]
  if {abs($tail_x - $left) < abs($tail_x - ($left + $width))} {
    set order [lreverse $order]
  }
  set midline [expr {[tcl::mathfunc::min {*}$ys] + $height / 2}]
  set upward [expr {$tail_y > $midline}]
  if {[llength $order] % 2 == 0} { set upward [expr {!$upward}] }

  set result {}
  foreach column $order {
    set sorted [lsort -integer -index 0 [dict get $buckets $column]]
    if {!$upward} { set sorted [lreverse $sorted] }
    foreach entry $sorted { lappend result [lindex $entry 1] }
    set upward [expr {!$upward}]
  }
  return $result
}

# Put each synchronizer's second stage right behind its first, so the first stage feeds
# nothing but the second. Names are taken from SCAN_SYNC_FIRST (default *stage1*).
proc keep_synchronizers_together {cells} {
  set patterns {*stage1*}
  if {[info exists ::env(SCAN_SYNC_FIRST)]} { set patterns $::env(SCAN_SYNC_FIRST) }
  set followers [dict create]
  foreach cell $cells {
    set name [$cell getName]
    set first 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set first 1 }
    }
    if {!$first} continue
    foreach iterm [[[$cell findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [$iterm getInst] ne $cell} {
        dict set followers $cell [$iterm getInst]
      }
    }
  }
  set moved [dict values $followers]
  set result {}
  foreach cell $cells {
    if {$cell in $moved} continue
    lappend result $cell
    if {[dict exists $followers $cell]} { lappend result [dict get $followers $cell] }
  }
  return $result
}

# Give a block port a buffer of its own, put just inside the die at the pin. Detailed
# placement legalizes it later.
proc port_buffer {name location} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
  set inst [odb::dbInst_create $block $master ${name}_scan_buffer]
  set die [$block getDieArea]
  set margin [expr {5 * [$block getDbUnitsPerMicron]}]
  lassign $location x y
  set x [expr {min(max($x, [$die xMin] + $margin), [$die xMax] - $margin - [$master getWidth])}]
  set y [expr {min(max($y, [$die yMin] + $margin), [$die yMax] - $margin - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Remove the buffers and inverters that drive a net without loads, back to the last cell
# that still has a load. Any other cell left without a load is an error.
proc remove_dead_drivers {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$loads > 0 || $driver eq ""} break
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend inputs $iterm
      }
    }
    set cell [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $cell] || [llength $inputs] != 1} {
      error "scan stitch: [$inst getName] ($cell) drives no load after the stitch"
    }
    set next [[lindex $inputs 0] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $next
  }
  return $removed
}

# Each entry of SCAN_CHAINS is {head tail clock}, head and tail a port or INSTANCE/PIN,
# and its chain takes every scan cell of that clock.
foreach chain $::env(SCAN_CHAINS) {
  lassign $chain head tail clock
  lassign [terminal_net $head] head_term head_net head_location head_is_port
  lassign [terminal_net $tail] tail_term tail_net tail_location tail_is_port

  # Collect the chain's scan cells. Flops of the falling edge come first, so the chain
  # needs no lockup latch where it passes to the rising edge.
  set cells {}
  foreach edge {-fall_clock -rise_clock} {
    set group {}
    foreach register [all_registers $edge [get_clocks $clock] -edge_triggered -cells] {
      set inst [$block findInst [get_full_name $register]]
      if {[$inst findITerm SCD] ne "NULL"} { lappend group $inst }
    }
    lappend cells {*}[keep_synchronizers_together [snake_order $group {*}$tail_location]]
  }
  if {[llength $cells] == 0} { error "scan stitch: no scan cells on $clock" }

  set released {}

  # start from the head, buffered where it is a port
  if {$head_net eq "NULL"} {
    set head_net [odb::dbNet_create $block ${head}_scan]
    $head_term connect $head_net
  }
  if {$head_is_port && [info exists ::env(SCAN_PORT_BUFFER)]} {
    set buffer [port_buffer $head $head_location]
    set link [odb::dbNet_create $block ${head}_scan_link]
    [$buffer findITerm A] connect $head_net
    [$buffer findITerm X] connect $link
    set head_net $link
  }

  # link each cell's scan input to the output before it
  set previous $head_net
  set length 0
  set last_location $head_location
  foreach cell $cells {
    set scan_input [$cell findITerm SCD]
    set old_net [$scan_input getNet]
    if {$old_net ne "NULL"} { lappend released $old_net }
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$cell findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$cell getName]_scan_q"]
      [$cell findITerm Q] connect $previous
    }
    set location [$cell getLocation]
    set length [expr {$length + abs([lindex $location 0] - [lindex $last_location 0]) + abs([lindex $location 1] - [lindex $last_location 1])}]
    set last_location $location
  }

  # drop the tie that held the tail low in the RTL
  if {$tail_net ne "NULL"} {
    foreach iterm [$tail_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[string match *tie* [[$tie getMaster] getName]]} {
          set used 0
          foreach other [$tie getITerms] {
            if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] ni {POWER GROUND}} { set used 1 }
          }
          if {!$used} { odb::dbInst_destroy $tie }
        }
      }
    }
  }

  # end on the tail, buffered where it is a port
  if {$tail_is_port && [info exists ::env(SCAN_PORT_BUFFER)]} {
    set buffer [port_buffer $tail $tail_location]
    [$buffer findITerm A] connect $previous
    if {$tail_net eq "NULL"} {
      set tail_net [odb::dbNet_create $block ${tail}_scan]
      $tail_term connect $tail_net
    }
    [$buffer findITerm X] connect $tail_net
  } else {
    $tail_term disconnect
    $tail_term connect $previous
    if {$tail_net ne "NULL" && [llength [$tail_net getITerms]] == 0 && [llength [$tail_net getBTerms]] == 0} {
      odb::dbNet_destroy $tail_net
    }
  }

  # Placement repair may have buffered a scan input's holding net before the stitch, and
  # such a buffer drives nothing once its scan input moves to the chain: remove it.
  set removed 0
  foreach net [lsort -unique $released] {
    incr removed [remove_dead_drivers $net]
  }
  puts "scan stitch: $removed buffers left without a load removed"

  puts [format "scan stitch: %s -> %s on %s, %d cells, %.0f um between cells" \
    $head $tail $clock [llength $cells] [expr {double($length) / $dbu}]]
}
