# Beam pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# In R0 the spine edge is north and the hub corner north-east. Pins alternate between
# Metal4 and Metal2, four tracks apart, starting 10 um in from the corner. Each layer then
# carries a pin every eight tracks, which leaves the chip's router room to reach them
# in the spine.
set layers {Metal4 Metal2}
set pitch 1.92
set corner_x [expr {[$die xMax] / double($dbu) - 10.08}]
set edge_y [expr {[$die yMax] / double($dbu)}]

# rank the clock, broadcast and symbol pins first, nearest the hub corner
proc pin_rank {name} {
  foreach {rank pattern} {
    0 clk_core
    1 bc_valid 2 bc_first 3 bc_norm* 4 bc_data*
    5 sym_valid 6 sym_lock 7 sym_data*
    8 rst_n 9 cfg_* 10 bist_* 11 test_mode 12 scan_*
  } {
    if {[string match $pattern $name]} { return $rank }
  }
  return 13
}

proc pin_bit {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} { return $bit }
  return 0
}

set pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lappend pins [list [pin_rank $name] [regsub {\[\d+\]$} $name {}] [pin_bit $name] $name]
}

# sort by group, then bus name, then bit (lsort is stable)
set pins [lsort -integer -index 2 $pins]
set pins [lsort -index 1 $pins]
set pins [lsort -integer -index 0 $pins]

set slot 0
foreach pin $pins {
  set x [expr {$corner_x - $slot * $pitch}]
  place_pin -pin_name [lindex $pin 3] -layer [lindex $layers [expr {$slot % 2}]] -location [list $x $edge_y] \
    -pin_size {0.2 1.0} -force_to_die_boundary
  incr slot
}

puts "pins: [llength $pins] placed on the north edge from x = $corner_x down to [expr {$corner_x - ($slot - 1) * $pitch}]"
