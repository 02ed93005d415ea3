# Revision 2 metal ECO

set block_file $::env(ECO_START)
read_db $block_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set radius [expr {$::env(SPARE_RADIUS) * $dbu}]
set touched [dict create]
set held {}

proc fail {message} {
  puts "eco: FAIL, $message"
  exit 1
}

proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

proc net_of {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { fail "no instance $inst_name" }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} { fail "no pin $inst_name/$pin_name" }
  return [$iterm getNet]
}

# Move a pin to another net; both nets lose their wires later.
proc move_pin {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { fail "cannot create net $name" }
  $net setSigType SIGNAL
  return $net
}

# find the counter's flops by their register names
set counter [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_core\.u_fifo\.drop_binary\\\[(\d+)\\\]} [$inst getName] -> bit]} {
    dict set counter $bit $inst
  }
}
if {[dict size $counter] != 16} { fail "found [dict size $counter] drop count flops, expected 16" }

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Take a spare: it must be one of the spare groups' cells, drive nothing yet, and lie within
# the group radius of the nearest counter flop.
proc take_spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![string match spare_* $name]} { fail "$name is not a spare cell" }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      fail "spare $name already drives [$net getName]"
    }
  }
  lassign [centre $inst] x y
  set nearest inf
  dict for {bit flop} $::counter {
    lassign [centre $flop] flop_x flop_y
    set nearest [expr {min($nearest, hypot($x - $flop_x, $y - $flop_y))}]
  }
  if {$nearest > $::radius} {
    fail [format "spare %s lies %.1f um from the counter, beyond the group radius of %.0f um" \
      $name [expr {$nearest / $::dbu}] [expr {$::radius / $::dbu}]]
  }
  puts [format "eco: spare %s (%s) at %.1f um from the counter" $name [[$inst getMaster] getName] \
    [expr {$nearest / $::dbu}]]

  # free its inputs from the spare tie; it is kept from repair again once wired
  $inst setDoNotTouch 0
  lappend ::held $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND CLOCK}} {
      touch [$iterm getNet]
      $iterm disconnect
    }
  }
  return $inst
}

proc wire {inst pins} {
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { touch [$iterm getNet]; $iterm disconnect }
    $iterm connect $net
    touch $net
  }
}

# The chain link of a flop: the load on its output that leads, through hold buffers only, to the
# scan input of the next flop of its chain.
proc scan_only {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} continue
    if {![regexp {^sg13g2_(buf|dlygate)} [$master getName]]} { return 0 }
    if {![scan_only [[[$iterm getInst] findITerm X] getNet]]} { return 0 }
  }
  return [expr {$loads > 0}]
}

proc chain_link {flop} {
  set links {}
  foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if {$pin eq "SCD"} {
      lappend links $iterm
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master] && [scan_only [[[$iterm getInst] findITerm X] getNet]]} {
      lappend links $iterm
    }
  }
  if {[llength $links] > 1} { fail "[$flop getName] has [llength $links] chain links" }
  return [lindex $links 0]
}

# the next flop of a chain, through hold buffers, or none at its end
proc next_flop {flop} {
  set iterm [chain_link $flop]
  if {$iterm eq ""} { return "" }
  while {[[$iterm getMTerm] getName] ne "SCD"} {
    set net [[[$iterm getInst] findITerm X] getNet]
    set next {}
    foreach load [$net getITerms] {
      if {![$load isOutputSignal]} { lappend next $load }
    }
    set iterm [lindex $next 0]
  }
  return [$iterm getInst]
}

# the previous flop of a chain, through hold buffers, or none at its start
proc previous_flop {flop} {
  set net [[$flop findITerm SCD] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm SCD] ne "NULL"} { return $inst }
    if {![regexp {^sg13g2_(buf|dlygate)} $master]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc chain_head {flop} {
  set count 0
  while {[set previous [previous_flop $flop]] ne ""} {
    set flop $previous
    if {[incr count] > 100000} { fail "the chain loops" }
  }
  return $flop
}

proc chain_length {start} {
  set count 0
  set flop $start
  while {[set next [next_flop $flop]] ne ""} {
    set flop $next
    incr count
    if {$count > 100000} { fail "the chain through [$start getName] loops" }
  }
  return $count
}

# count the chain from the drop count's top bit to its end, before the change
set msb [dict get $counter 15]
set msb_q [[$msb findITerm Q] getNet]
set head [chain_head $msb]
set before [chain_length $head]
puts "eco: the chain of bit 15 starts at [$head getName] and holds [expr {$before + 1}] flops"

global_route -start_incremental

# Saturation. The carry into bit 15 is low when a drop arrives with bits 0 to 14 set, so with
# bit 15 also set the count would wrap. Bit 15 then takes one and the other bits load their scan
# input, which after the re-stitch below is the bit above, also one.
set carry_n [[[[[$msb findITerm D] getNet] getFirstOutput] getInst] findITerm B]
set carry_n [$carry_n getNet]
if {[$carry_n getName] eq [$msb_q getName]} {
  set carry_n [[[[[$msb findITerm D] getNet] getFirstOutput] getInst] findITerm A]
  set carry_n [$carry_n getNet]
}
# Take the scan enable from bit 14, which leaves that net, so its fanout stays as it was.
set scan_enable [[[dict get $counter 14] findITerm SCE] getNet]
puts "eco: carry into bit 15 is [$carry_n getName], scan enable [$scan_enable getName]"

set msb_n [new_net eco_drop_msb_n]
set saturate [new_net eco_drop_saturate]
set msb_next [new_net eco_drop_msb_next]
set shift_n [new_net eco_drop_shift_n]
set shift_low [new_net eco_drop_shift_low]
set shift_high [new_net eco_drop_shift_high]

# inverse of bit 15
wire [take_spare spare_3_inv_0] [list A $msb_q Y $msb_n]

# saturate: a drop arrives at all ones
wire [take_spare spare_3_nor_0] [list A $carry_n B $msb_n Y $saturate]

# next bit 15: set, or carried into
wire [take_spare spare_3_nand_0] [list A $msb_n B $carry_n Y $msb_next]
move_pin [$msb findITerm D] $msb_next

# Scan enable of bits 0 to 14: shift, or saturate. Two inverters share the 15 pins, because the
# kit's cells allow a fanout of 8. The second comes from the next group, beside bits 0 to 6.
wire [take_spare spare_3_nor_1] [list A $scan_enable B $saturate Y $shift_n]
wire [take_spare spare_3_inv_1] [list A $shift_n Y $shift_high]
wire [take_spare spare_25_inv_0] [list A $shift_n Y $shift_low]
for {set bit 0} {$bit < 15} {incr bit} {
  move_pin [[dict get $counter $bit] findITerm SCE] [expr {$bit < 7 ? $shift_low : $shift_high}]
}

# Re-stitch the counter as one run of its chain, bit 15 first and bit 0 last, where bit 15
# stood. Each lower bit leaves its place first and its neighbours are joined.
for {set bit 0} {$bit < 15} {incr bit} {
  set flop [dict get $counter $bit]
  set link [chain_link $flop]
  if {$link eq ""} { fail "bit $bit ends its chain" }
  set scan_in [$flop findITerm SCD]
  move_pin $link [$scan_in getNet]
  $scan_in disconnect
}
move_pin [chain_link $msb] [[[dict get $counter 0] findITerm Q] getNet]
for {set bit 14} {$bit >= 0} {incr bit -1} {
  set above [dict get $counter [expr {$bit + 1}]]
  [[dict get $counter $bit] findITerm SCD] connect [[$above findITerm Q] getNet]
}

# check the run and the chain's length
set flop $msb
for {set bit 14} {$bit >= 0} {incr bit -1} {
  set flop [next_flop $flop]
  if {$flop eq "" || [$flop getName] ne [[dict get $counter $bit] getName]} {
    fail "the chain after bit [expr {$bit + 1}] reaches [$flop getName]"
  }
}
set after_head [chain_head $msb]
set after [chain_length $after_head]
if {$after_head ne $head || $after != $before} {
  fail "the chain of bit 15 starts at [$after_head getName] with [expr {$after + 1}] flops, [expr {$before + 1}] before"
}
puts "eco: bits 15 to 0 run in order, and the chain still holds [expr {$after + 1}] flops from the same start"

# Revision 2. Bit 0 moves from its tie-high to its tie-low cell and bit 1 the other way.
foreach {bit from to} {0 u_high u_low 1 u_low u_high} {
  set prefix "u_core.u_regfile.u_revision.g_bit\\\[$bit\\\]"
  set old [net_of $prefix.$from [expr {$from eq "u_high" ? "L_HI" : "L_LO"}]]
  foreach tie [list $prefix.$from $prefix.$to] {
    [$block findInst $tie] setDoNotTouch 0
    lappend held [$block findInst $tie]
  }
  set target [[$block findInst $prefix.$to] findITerm [expr {$to eq "u_high" ? "L_HI" : "L_LO"}]]
  set new [$target getNet]
  if {$new eq "NULL"} {
    set new [new_net eco_revision_$bit]
    $target connect $new
  }
  set loads {}
  foreach iterm [$old getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] == 0} { fail "revision bit $bit has no load on [$old getName]" }
  foreach iterm $loads { move_pin $iterm $new }
  puts "eco: revision bit $bit: [llength $loads] load moved from $from to $to"
}

foreach inst $held { $inst setDoNotTouch 1 }

# Clear the flow's metal fill on the signal layers around every touched net, so that the router
# keeps its spacing to the new wires. The chip's fill of the final GDS fills the holes again.
set margin [expr {5 * $dbu}]
set areas {}
dict for {name net} $touched {
  set box ""
  foreach iterm [$net getITerms] {
    set pin [[$iterm getInst] getBBox]
    if {$box eq ""} {
      set box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$pin xMin])}] [expr {min($y0, [$pin yMin])}] \
        [expr {max($x1, [$pin xMax])}] [expr {max($y1, [$pin yMax])}]]
    }
  }
  if {$box ne ""} {
    lassign $box x0 y0 x1 y1
    lappend areas [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
}
set cleared 0
foreach fill [$block getFills] {
  if {[[$fill getTechLayer] getName] ni {Metal1 Metal2 Metal3 Metal4 Metal5}} continue
  set rect [$fill getRect]
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    if {[$rect xMax] > $x0 && [$rect xMin] < $x1 && [$rect yMax] > $y0 && [$rect yMin] < $y1} {
      odb::dbFill_destroy $fill
      incr cleared
      break
    }
  }
}
puts "eco: $cleared fill shapes cleared around the touched nets"

# remove the wires of every touched net and route them again
set count 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr count
}
puts "eco: $count nets touched: [lsort [dict keys $touched]]"

source $::env(COMMON_FLOW_DIR)/fastroute.tcl
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -or_seed 1 -verbose 1

set violations [check_antennas]
puts "eco: antenna violations $violations"

write_db $::env(ECO_RESULTS)/6_1_fill.odb
puts "eco: wrote $::env(ECO_RESULTS)/6_1_fill.odb"
