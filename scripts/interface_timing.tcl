# Beam interface timing, views against flat

# One session times the chip on the beam's Liberty view of a corner (INTERFACE_SESSION=views),
# the other times both final netlists flat (flat). The flat session then reads what the views
# session wrote for the same corner and prints the comparison.

set session $::env(INTERFACE_SESSION)
set corner $::env(INTERFACE_CORNER)
set out $::env(INTERFACE_OUT)
set beams {u_beam0 u_beam1 u_beam2 u_beam3}

proc say {message} {
  puts "interface timing: $::corner $::session: $message"
}

proc fail {message} {
  say "FAIL, $message"
  exit 1
}

# checks of each corner
# Setup counts at the slow corner, hold at the fast one, and both at the typical one.
set corner_checks {slow {setup} typ {setup hold} fast {hold}}
if {![dict exists $corner_checks $corner]} {
  fail "no checks for the corner $corner"
}
set checks [dict get $corner_checks $corner]
if {$session ni {views flat}} {
  fail "no session $session, only views or flat"
}

# check the inputs
set inputs {INTERFACE_CHIP_NETLIST INTERFACE_CHIP_SPEF INTERFACE_SDC}
if {$session eq "views"} {
  lappend inputs INTERFACE_BEAM_LIB
} else {
  lappend inputs INTERFACE_BEAM_NETLIST INTERFACE_BEAM_SPEF
}
foreach name $inputs {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "cannot read $name ([expr {[info exists ::env($name)] ? $::env($name) : {unset}}])"
  }
}
file mkdir $out

# check the corner of each SPEF
set spefs [lsearch -all -inline $inputs *_SPEF]
foreach name $spefs {
  set header [open $::env($name)]
  set extracted ""
  while {[gets $header line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
    regexp {^\*DESIGN_FLOW .*"RC_CORNER (\S+)} $line -> extracted
  }
  close $header
  if {$extracted eq ""} {
    fail "$name ($::env($name)) names no extraction corner"
  }
  if {$extracted ne $corner} {
    fail "$name ($::env($name)) is extracted for the $extracted corner"
  }
}
say "[join $spefs { and }] extracted for the $corner corner"

# check the corner of the beam's view
if {$session eq "views"} {
  set header [open $::env(INTERFACE_BEAM_LIB)]
  set library ""
  while {$library eq "" && [gets $header line] >= 0} {
    regexp {^\s*library\s*\(\s*"?([^)"]+)"?\s*\)} $line -> library
  }
  close $header
  if {$library ne "dbf_beam_$corner"} {
    fail "INTERFACE_BEAM_LIB ($::env(INTERFACE_BEAM_LIB)) holds the library '$library', not dbf_beam_$corner"
  }
  say "beam view $library"
}

# pick the corner's libraries
# The kit gives the memory's fast view at -55 C only, beside the cells' -40 C.
set memory RM_IHPSG13_1P_256x16_c2_bm_bist
set corner_libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_libraries $corner] cells pads memory_corner
set libraries [list $::env(PLATFORM_DIR)/lib/$cells.lib $::env(PLATFORM_DIR)/lib/$pads.lib]
if {$session eq "views"} {
  lappend libraries $::env(INTERFACE_BEAM_LIB)
} else {
  lappend libraries $::env(SRAM_DIR)/lib/${memory}_$memory_corner.lib
}
say "reading [llength $libraries] libraries"
foreach library $libraries {
  if {![file readable $library]} {
    fail "cannot read $library"
  }
  if {[catch {read_liberty $library} message]} {
    fail "cannot read $library: $message"
  }
}

# link the chip
if {[catch {
  if {$session eq "flat"} {
    read_verilog $::env(INTERFACE_BEAM_NETLIST)
  }
  read_verilog $::env(INTERFACE_CHIP_NETLIST)
  link_design dbf_chip
} message]} {
  fail "cannot link dbf_chip: $message"
}
foreach beam $beams {
  set cell [get_cells -quiet $beam]
  if {[llength $cell] == 0} {
    fail "dbf_chip has no instance $beam"
  }
  if {$session eq "views"} {
    set master [get_full_name [get_lib_cells -of_objects $cell]]
    if {![string match */dbf_beam $master]} {
      fail "$beam is linked to $master, not to the beam's view"
    }
  } elseif {[llength [get_cells -quiet $beam/*]] == 0} {
    fail "$beam holds no cells of the beam netlist"
  }
}
say "linked dbf_chip with [llength $beams] beams"

# read the parasitics
say "reading parasitics"
if {[catch {read_spef $::env(INTERFACE_CHIP_SPEF)} message]} {
  fail "cannot read $::env(INTERFACE_CHIP_SPEF): $message"
}
if {$session eq "flat"} {
  foreach beam $beams {
    if {[catch {read_spef -path $beam $::env(INTERFACE_BEAM_SPEF)} message]} {
      fail "cannot read $::env(INTERFACE_BEAM_SPEF) for $beam: $message"
    }
  }
}

# read the constraints
say "reading $::env(INTERFACE_SDC)"
if {[catch {read_sdc $::env(INTERFACE_SDC)} message]} {
  fail "cannot read $::env(INTERFACE_SDC): $message"
}
set_propagated_clock [all_clocks]

# find nets without parasitics
# A driver with no load, such as a spare cell's, has no wire to extract and does not fail.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set unloaded 0
set partial 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) partially unannotated} $line -> count]} {
    set partial $count
    break
  }
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    set driver [get_pins -quiet $name]
    if {[llength $driver] == 0} {
      set driver [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    set loads {}
    if {[llength $net]} {
      set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {[llength $loads] == 0} {
      incr unloaded
    } else {
      lappend unannotated $name
    }
  }
}
if {[llength $unannotated] || $partial} {
  fail "[llength $unannotated] nets have no parasitics and $partial have only part: [join [lrange $unannotated 0 7] { }]"
}
say "every loaded net is annotated ($unloaded drivers without a load)"

# the top's registers and the beams' pins
set top_registers {}
foreach register [all_registers] {
  set name [get_full_name $register]
  if {$name ni $beams && ![string match u_beam*/* $name]} {
    lappend top_registers $register
  }
}
set beam_inputs [get_pins -of_objects [get_cells $beams] -filter "direction == input"]
set beam_outputs [get_pins -of_objects [get_cells $beams] -filter "direction == output"]
say "[llength $top_registers] top registers, [llength $beam_inputs] beam inputs, [llength $beam_outputs] beam outputs"

# Worst slack of each pair of top register and beam, for one direction and check. On the
# views a path into a beam ends at its pin, and flat it passes the pin to a register inside.
proc pin_beam {pin} {
  set name [get_full_name $pin]
  if {![regexp {^(u_beam\d)/} $name -> beam]} {
    return ""
  }
  return $beam
}

proc interface_slacks {direction check} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set common [list -path_delay $delay -group_path_count 200000 -endpoint_path_count 1]
  if {$direction eq "top_to_beam"} {
    if {$::session eq "views"} {
      set ends [find_timing_paths -from $::top_registers -to $::beam_inputs {*}$common]
    } else {
      set ends [find_timing_paths -from $::top_registers -through $::beam_inputs {*}$common]
    }
  } else {
    set ends [find_timing_paths -through $::beam_outputs -to $::top_registers {*}$common]
  }
  set worst [dict create]
  foreach end $ends {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    if {$direction eq "top_to_beam"} {
      set register [get_full_name [get_cells -of_objects $start]]
      set beam [pin_beam $finish]
    } else {
      set register [get_full_name [get_cells -of_objects $finish]]
      set beam [pin_beam $start]
    }
    set slack [get_property $end slack]
    if {$beam eq "" || ![string is double -strict $slack]} {
      continue
    }
    set key [list $beam $register]
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack [get_full_name $start] [get_full_name $finish]]
    }
  }
  return $worst
}

# time each direction and check
set groups {}
foreach direction {top_to_beam beam_to_top} {
  foreach check $checks {
    lappend groups $direction $check
  }
}
set slacks [dict create]
set record_file $out/${corner}_$session.txt
file delete $record_file $out/${corner}_$session.rpt
set record [open $record_file.part w]
foreach {direction check} $groups {
  set worst [interface_slacks $direction $check]
  if {[dict size $worst] == 0} {
    fail "no $check path $direction"
  }
  dict set slacks $direction $check $worst
  set lowest ""
  dict for {key value} $worst {
    lassign $value slack start finish
    puts $record [list $direction $check {*}$key [format %.6f $slack] $start $finish]
    if {$lowest eq "" || $slack < [lindex $lowest 1]} {
      set lowest [list $key $slack $start $finish]
    }
  }
  lassign $lowest key slack start finish
  say [format "%s %s: %d pairs, worst %+.3f ns, %s to %s" $direction $check [dict size $worst] \
         $slack $start $finish]
  report_checks -path_delay [expr {$check eq "setup" ? "max" : "min"}] -from $start -to $finish \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $out/${corner}_$session.rpt
}
close $record
file rename -force $record_file.part $record_file
say "wrote $record_file"
if {$session eq "views"} {
  say "PASS"
  exit 0
}

# read the views session of this corner
set views_file $out/${corner}_views.txt
if {![file readable $views_file]} {
  fail "cannot read $views_file, the views session of this corner"
}
set views [dict create]
set input [open $views_file]
while {[gets $input line] >= 0} {
  lassign $line direction check beam register slack
  dict set views $direction $check [list $beam $register] $slack
}
close $input

# compare pair by pair
set table [open $out/${corner}_table.txt w]
set heading [format "%-12s %-6s %6s %10s %10s %10s %12s %8s" \
  group check pairs "views ns" "flat ns" "diff ns" "largest ns" unpaired]
puts $table $heading
say $heading
foreach {direction check} $groups {
  if {![dict exists $views $direction $check]} {
    fail "$views_file holds no $check paths $direction"
  }
  set on_views [dict get $views $direction $check]
  set flat [dict get $slacks $direction $check]
  set pairs 0
  set unpaired 0
  set worst_views ""
  set worst_flat ""
  set largest 0.0
  set largest_key ""
  dict for {key value} $flat {
    if {![dict exists $on_views $key]} {
      incr unpaired
      continue
    }
    incr pairs
    set slack_flat [lindex $value 0]
    set slack_views [dict get $on_views $key]
    if {$worst_flat eq "" || $slack_flat < $worst_flat} {
      set worst_flat $slack_flat
    }
    if {$worst_views eq "" || $slack_views < $worst_views} {
      set worst_views $slack_views
    }
    if {abs($slack_flat - $slack_views) > abs($largest)} {
      set largest [expr {$slack_flat - $slack_views}]
      set largest_key $key
    }
  }
  incr unpaired [expr {[dict size $on_views] - $pairs}]
  if {$pairs == 0} {
    fail "no $check path $direction is found in both sessions"
  }
  set group [string map {_ { }} $direction]
  set row [format "%-12s %-6s %6d %+10.3f %+10.3f %+10.3f %+12.3f %8d" $group $check $pairs \
             $worst_views $worst_flat [expr {$worst_flat - $worst_views}] $largest $unpaired]
  puts $table $row
  say $row
  say "  largest move at [join $largest_key { }]"
}
close $table
say "wrote $out/${corner}_table.txt"
say "PASS"
