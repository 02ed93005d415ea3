# Chip detailed route hook

# Hold on the routed chip
# The last repair runs on global-route estimates, which read the gated clock branches of the bus
# FIFO's entries at half the wire delay that sign-off extracts, so hold paths into
# u_fifo.g_entry[*].stored ended 0.09 ns under their repair margin. Each round times the routed
# chip with sign-off's extraction, puts a delay cell before every hold endpoint under the target,
# and routes the changed nets again.
set block [ord::get_db_block]
set ::hold_target $::env(CHIP_HOLD_TARGET)
set ::hold_dir $::env(RESULTS_DIR)/hold
file mkdir $::hold_dir

# Time the routed DEF at the fast corner, one session a mode, and return the worst hold slack of
# each endpoint under the target.
proc hold_ends {round} {
  set ends [dict create]
  foreach mode {func shift} {
    set listing $::hold_dir/round${round}_$mode.txt
    set ::env(HOLD_DEF) $::hold_dir/round$round.def
    set ::env(HOLD_MODE) $mode
    set ::env(HOLD_SDC) [file dirname $::env(CHIP_SDC)]/dbf_chip_$mode.sdc
    set ::env(HOLD_TARGET) $::hold_target
    set ::env(HOLD_LIST) $listing
    exec $::env(CHIP_TIMER) -no_splash -no_init -exit -threads $::env(NUM_CORES) \
      $::env(CHIP_FLOW_DIR)/hold_check.tcl > $::hold_dir/round${round}_$mode.log 2>@1
    puts [exec grep "^hold check" $::hold_dir/round${round}_$mode.log]
    set file [open $listing]
    foreach line [split [string trim [read $file]] \n] {
      lassign $line pin slack
      if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
        dict set ends $pin $slack
      }
    }
    close $file
  }
  return $ends
}

# Give the delay cell the whole deficit and some more: at the fast corner dlygate4sd1 adds about
# 0.08 ns and dlygate4sd2 0.11 ns.
proc delay_cell {deficit} {
  if {$deficit < 0.06} { return sg13g2_dlygate4sd1_1 }
  if {$deficit < 0.10} { return sg13g2_dlygate4sd2_1 }
  return sg13g2_dlygate4sd3_1
}

# Each delay cell adds 0.24 ns or more at the slow corner, so it goes only before an endpoint with
# 1.5 ns of setup slack on the global-route estimate.
set setup_floor 1.5

set inserted 0
for {set round 1} {$round <= 3} {incr round} {
  write_def $::hold_dir/round$round.def
  set ends [hold_ends $round]
  if {[dict size $ends] == 0} {
    break
  }
  if {$round == 3} {
    puts "hold: [dict size $ends] endpoints still under $::hold_target ns after two rounds"
    break
  }

  # put a delay cell before each endpoint, at its pin
  estimate_parasitics -global_routing
  global_route -start_incremental
  set touched {}
  set added {}
  dict for {name slack} $ends {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      puts "hold: $name left at [format %.4f $slack] ns, it is a port"
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup < $setup_floor} {
      puts "hold: $name left at [format %.4f $slack] ns, its setup slack is [format %.3f $setup] ns"
      continue
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set cell [insert_buffer -buffer_cell [delay_cell [expr {$::hold_target - $slack}]] \
      -load_pins $pin -location [list $x $y] -buffer_name hold_route -net_name hold_route_net]
    set cell [$block findInst [get_full_name $cell]]
    lappend added $cell
    lappend touched [[[$cell findITerm A] getNet] getName] [[[$cell findITerm X] getNet] getName]
    incr inserted
  }

  # Legalize the delay cells alone. The decap and fill cells come out first, since the legalizer
  # counts them as movable and the rows around the registers are full of them, and every other
  # cell is locked. The decaps go back where no delay cell landed, on the Metal1 that the router
  # kept clear of them.
  set spacers {}
  foreach other [$block getInsts] {
    if {[[$other getMaster] getType] ne "CORE_SPACER"} continue
    lappend spacers [list [$other getName] [$other getMaster] {*}[$other getLocation] \
      [$other getOrient] [$other getPlacementStatus]]
    odb::dbInst_destroy $other
  }
  set locked {}
  foreach other [$block getInsts] {
    if {[$other getPlacementStatus] ne "PLACED" || [lsearch -exact $added $other] >= 0} continue
    $other setPlacementStatus LOCKED
    lappend locked $other
  }
  detailed_placement
  foreach other $locked {
    $other setPlacementStatus PLACED
  }

  # put back the decap and fill cells that no delay cell covers
  set rows {}
  foreach cell $added {
    set box [$cell getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set dropped 0
  foreach spacer $spacers {
    lassign $spacer name master x y orient status
    set x1 [expr {$x + [$master getWidth]}]
    set covered 0
    if {[dict exists $rows $y]} {
      foreach span [dict get $rows $y] {
        lassign $span left right
        if {$x < $right && $x1 > $left} {
          set covered 1
          break
        }
      }
    }
    if {$covered} {
      incr dropped
      continue
    }
    set other [odb::dbInst_create $block $master $name]
    $other setOrient $orient
    $other setLocation $x $y
    $other setPlacementStatus $status
  }
  global_connect
  check_placement -verbose

  # route the changed nets again
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "hold: round $round, [llength $added] delay cells, $dropped decap and fill cells taken out"
  detailed_route {*}$::all_args
}
puts "hold: $inserted delay cells on the routed chip"

# save the routed chip as DEF
write_def $::env(RESULTS_DIR)/5_2_route.def
