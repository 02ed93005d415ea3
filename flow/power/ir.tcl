# Static IR drop and wire currents of a final layout at a given power

# Read the DEF with the kit's LEF files. The flow's database keeps the wire estimates of its
# RC settings as layer resistances (Metal1 at ten times the kit's sheet resistance, vias at a
# tenth), which must not reach a solve of the grid.
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
read_def $::env(POWER_DEF)
set block [ord::get_db_block]
set scale $::env(POWER_SCALE)

# Load each instance with its own power times the scale. No Liberty is read, because with it
# OpenROAD spread the cells' current otherwise and gave six times the beam's drop. Pad cells are
# left out, because Liberty gives one figure for their core and I/O supplies together.
set table [open $::env(POWER_INSTANCES)]
gets $table header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "$::env(POWER_INSTANCES) is not a table of instance power"
}
set watts [dict create]
set pads 0
while {[gets $table line] >= 0} {
  lassign [split $line "\t"] name cell internal switching leakage power
  if {[string match sg13g2_IOPad* $cell]} {
    dict set watts $name 0.0
    incr pads
    continue
  }
  dict set watts $name [expr {$scale * $power}]
}
close $table

# Load each hardened block with its own run's power times the scale, since its Liberty has none
foreach {name summary} $::env(POWER_BLOCKS) {
  set file [open $summary]
  set block_w ""
  while {[gets $file line] >= 0} {
    lassign [split $line "\t"] figure value
    if {$figure eq "total_w"} {
      set block_w $value
    }
  }
  close $file
  if {$block_w eq "" || ![dict exists $watts $name]} {
    error "no power for the block $name in $summary, or no such instance"
  }
  dict set watts $name [expr {$scale * $block_w}]
  puts "ir: $name draws [format %.3f [expr {$scale * $block_w * 1e3}]] mW"
}

# Name each instance as the database does, which escapes brackets after a DEF
set total 0.0
dict for {name power} $watts {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "the layout has no instance $name"
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set total [expr {$total + $power}]
}
puts "ir: [dict size $watts] instances draw [format %.3f [expr {$total * 1e3}]] mW in all, $pads pad cells left out"

# Record the load that the drops are solved for
file mkdir $::env(POWER_OUT)
set load [open $::env(POWER_OUT)/load.tsv w]
puts $load "item\tname\twatts"
puts $load "total\t-\t$total"
foreach {name summary} $::env(POWER_BLOCKS) {
  puts $load "block\t$name\t[dict get $watts $name]"
}
close $load

# Feed each supply net at its pins on their highest layer only, unless POWER_SOURCES gives the
# feed. A block's lower pins are short stubs at its edge, and as ideal sources they would hold
# the rails at the supply.
set fed_at_pins {VDD VSS}
if {[info exists ::env(POWER_SOURCES)] && $::env(POWER_SOURCES) ne ""} {
  set fed_at_pins {}
}
foreach name $fed_at_pins {
  set net [$block findNet $name]
  set top 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set top [expr {max($top, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  set dropped 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set kept {}
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] == $top} {
          lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
          incr dropped
        }
      }
      if {[llength $kept] == [llength [$bpin getBoxes]]} {
        continue
      }
      odb::dbBPin_destroy $bpin
      if {[llength $kept]} {
        set pin [odb::dbBPin_create $bterm]
        foreach shape $kept {
          odb::dbBox_create $pin {*}$shape
        }
        $pin setPlacementStatus FIRM
      }
    }
  }
  puts "ir: $name is fed at its pins on routing level $top, $dropped lower pin shapes left out"
}

# Solve each net, fed at its pins or, where POWER_SOURCES names a folder, only at the points
# of NET.vsrc there. An empty source file is refused here, because the solver blames the
# supply voltage for it.
set_pdnsim_net_voltage -net VDD -voltage $::env(POWER_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach name {VDD VSS} {
  set feed {}
  if {[info exists ::env(POWER_SOURCES)] && $::env(POWER_SOURCES) ne ""} {
    set sources $::env(POWER_SOURCES)/$name.vsrc
    if {![file exists $sources]} {
      error "no source file $sources"
    }
    set file [open $sources]
    set count [llength [regexp -all -inline -line {^\s*[-0-9.]+\s*,} [read $file]]]
    close $file
    if {$count == 0} {
      error "$sources holds no source"
    }
    puts "ir: $name is fed at $count sources of $sources"
    set feed [list -vsrc $sources]
  }
  analyze_power_grid -net $name -voltage_file $::env(POWER_OUT)/$name.voltage.csv \
    -enable_em -em_outfile $::env(POWER_OUT)/$name.current.csv {*}$feed

  # Write the network for a solve of every branch current in the circuit simulator
  if {[info exists ::env(POWER_DECKS)] && $::env(POWER_DECKS)} {
    write_pg_spice -net $name $::env(POWER_OUT)/$name.sp
  }
}
