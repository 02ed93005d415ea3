# Plain SDC for the hand-off

set source_sdc $::env(HANDOFF_SDC)
set output $::env(HANDOFF_PLAIN_SDC)
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : ""}]
set generator flow/handoff/plain_sdc.tcl

proc say {message} {
  puts "handoff sdc: [file tail $::output]: $message"
}

proc fail {message} {
  say "FAIL, $message"
  exit 1
}

proc env_file {name} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "cannot read $name ([expr {[info exists ::env($name)] ? $::env($name) : {unset}}])"
  }
  return $::env($name)
}

# split a file into whole commands, with the project's own sourced files inlined
proc commands {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set stream [open $path]
  set lines [split [read $stream] "\n"]
  close $stream
  set found {}
  set command ""
  foreach line $lines {
    append command $line
    if {![info complete $command]} {
      append command "\n"
      continue
    }
    if {[regexp {^\s*source\s+(\S+)\s*$} $command -> sourced] && [file readable $sourced]} {
      lappend found {*}[commands $sourced]
    } elseif {[regexp {^\s*(#.*)?$} $command]} {
      lappend found [list comment $command]
    } else {
      lappend found [list command [string trim $command]]
    }
    set command ""
  }
  return $found
}

# sort the commands into plain SDC and the Tcl that it needs resolved
# Arrival words come from the sign-off procedures. A list that starts empty and is filled by a
# loop is written out as the ports that it holds in the session.
set parsed [commands $source_sdc]
set arrivals {}
set resolved {}
foreach entry $parsed {
  lassign $entry kind text
  if {$kind ne "command"} continue
  if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $text -> name clock]} {
    dict set arrivals $name $clock
  } elseif {[regexp {^set\s+(\w+)\s+\{\}$} $text -> name]} {
    lappend resolved $name
  }
}
say "[llength $parsed] lines of $source_sdc, [dict size $arrivals] clock arrivals, [llength $resolved] port lists to write out"

# time the final database only where the budgets need its clock arrival
set measured {}
set notes {}
if {[dict size $arrivals] || [llength $resolved]} {
  set database [env_file HANDOFF_DB]
  set spef [env_file HANDOFF_SPEF]
  env_file SIGNOFF_SDC_PROCS

  # check that the SPEF was extracted for this corner
  set header [open $spef]
  set extracted ""
  while {[gets $header line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
    regexp {^\*DESIGN_FLOW .*"RC_CORNER (\S+) (\S+)"} $line -> extracted scale
  }
  close $header
  if {$extracted eq ""} {
    fail "$spef names no extraction corner"
  }
  if {$extracted ne $corner} {
    fail "$spef is extracted for the $extracted corner, not for $corner"
  }

  # read the corner's views
  # The PDK gives the memory's fast view at -55 C only, beside the cells' -40 C.
  set memory RM_IHPSG13_1P_256x16_c2_bm_bist
  set views {slow {stdcell_slow_1p08V_125C slow_1p08V_125C} typ {stdcell_typ_1p20V_25C typ_1p20V_25C}
             fast {stdcell_fast_1p32V_m40C fast_1p32V_m55C}}
  if {![dict exists $views $corner]} {
    fail "no views for the corner '$corner'"
  }
  lassign [dict get $views $corner] cells macro
  foreach library [list $::env(PLATFORM_DIR)/lib/sg13g2_$cells.lib $::env(SRAM_DIR)/lib/${memory}_$macro.lib] {
    if {[catch {read_liberty $library} message]} {
      fail "cannot read $library: $message"
    }
  }

  # read the final database
  say "reading $database"
  if {[catch {read_db $database} message]} {
    fail "cannot read $database: $message"
  }

  # refuse a layout whose clock ports still drive registers directly
  foreach clock [lsort -unique [dict values $arrivals]] {
    set port [get_ports -quiet $clock]
    if {[llength $port] == 0} {
      fail "the design has no port $clock"
    }
    set direct [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "is_register_clock == 1"]
    if {[llength $direct]} {
      fail "$clock drives [llength $direct] register clock pins directly, so $database has no clock tree"
    }
  }

  # read the corner's parasitics
  say "reading $spef ($corner corner, capacitance scale $scale)"
  if {[catch {read_spef $spef} message]} {
    fail "cannot read $spef: $message"
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "cannot read the parasitic annotation report"
  }

  # Spare cells' outputs drive no net, so they have nothing to annotate.
  set spares 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^\s*spare_\S+/\S+\s*$} $line]} { incr spares }
  }
  set missing [expr {$listed - $spares}]
  say "$spares unconnected spare outputs left out of the annotation count"
  if {$missing > 0 || $partial > 0} {
    fail "$missing drivers have no parasitics and $partial only part in $spef"
  }

  # read the project's SDC as sign-off does, with the tree built
  set ::clock_tree_built 1
  say "reading $source_sdc"
  if {[catch {read_sdc $source_sdc} message]} {
    fail "cannot read $source_sdc: $message"
  }

  # measure each clock's arrival at the register that the procedures pick
  # The pin's arrival is midway between its early and late rising edge, as the procedures take it.
  foreach clock [lsort -unique [dict values $arrivals]] {
    set words [at_mean_arrival $clock]
    if {[lsearch -exact $words -reference_pin] < 0} {
      fail "at_mean_arrival $clock gave '$words' without a reference pin, so the clock has no tree"
    }
    set pin [lindex $words [expr {[lsearch -exact $words -reference_pin] + 1}]]
    set name [get_full_name $pin]
    sta::redirect_string_begin
    report_arrival -digits 6 $pin
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
      fail "no rising arrival of $clock at $name"
    }
    set arrival [expr {($early + $late) / 2.0}]
    set mean [mean_clock_arrival $clock]
    dict set measured $clock [list $early $late]
    lappend notes [format "%s arrives at %.3f ns at %s (%.3f ns early, %.3f ns late), the register nearest the mean of %.3f ns" \
                     $clock $arrival $name $early $late $mean]
    say [lindex $notes end]
  }
}

# write a list of ports in the session as an SDC query
proc ports_of {name} {
  if {![info exists ::$name]} {
    fail "the SDC left no variable $name to write out"
  }
  set names [lsort -dictionary [lmap object [set ::$name] {get_full_name $object}]]
  if {[llength $names] == 0} {
    fail "$name holds no ports"
  }
  return "\[get_ports {$names}\]"
}

# write every command as plain SDC
# A variable that a plain query sets, such as the chip's port groups, stays as it is.
set body {}
set budgets 0
set kept {}
foreach entry $parsed {
  lassign $entry kind text
  if {$kind eq "comment"} {
    lappend body $text
    continue
  }

  # drop the sign-off procedures, their guard and the loops that fill the port lists
  if {[regexp {^source\s} $text] || [regexp {^if\s.*SIGNOFF_SDC_PROCS} $text] ||
      [regexp {^set\s+(\w+)\s+\[at_mean_arrival} $text] || [regexp {^(foreach|lappend)\s} $text]} {
    continue
  }

  # write a filled port list out in full
  if {[regexp {^set\s+(\w+)\s+\{\}$} $text -> name]} {
    set text "set $name [ports_of $name]"
  }

  # write a budget against the measured arrival
  if {[regexp {^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(\S+)\s+(.+)$} $text -> \
         command variable side value target]} {
    if {![dict exists $arrivals $variable]} {
      fail "$variable in '$text' is not an arrival of at_mean_arrival"
    }
    # An input takes the edge that the timer takes at the reference pin. An output takes the
    # early edge for -max and the late one for -min, which is a little pessimistic.
    set clock [dict get $arrivals $variable]
    lassign [dict get $measured $clock] early late
    switch -- $command,$side {
      set_input_delay,-max { set delay [expr {$value + $late}] }
      set_input_delay,-min { set delay [expr {$value + $early}] }
      set_output_delay,-max { set delay [expr {$value - $early}] }
      set_output_delay,-min { set delay [expr {$value - $late}] }
    }
    set delay [format %.3f $delay]
    set text "$command -clock $clock $side $delay $target"
    incr budgets
  }

  if {[regexp {^set\s+(\w+)\s+\[(get|all)_\w+[\s\]]} $text -> name]} {
    lappend kept $name
  }
  set checked $text
  foreach name $kept {
    regsub -all "\\\$$name\\M" $checked {} checked
  }
  if {[regexp {\$|at_mean_arrival|mean_clock_arrival|^(source|proc)\M} $checked]} {
    fail "cannot write '$text' as plain SDC"
  }
  lappend body $text
}

# write the file with a header that names its inputs
file mkdir [file dirname $output]
set stream [open $output.part w]
puts $stream "# [file rootname [file tail $output]], plain SDC for the hand-off"
puts $stream "#"
puts $stream "# Generated by $generator from $source_sdc. Do not edit it: make handoff writes it again."
if {[dict size $measured]} {
  puts $stream "# Database: $database"
  puts $stream "# Parasitics: $spef ($corner corner, capacitance scale $scale)"
  foreach note $notes {
    puts $stream "# $note."
  }
  puts $stream "# The port budgets below are the project's budgets moved by that arrival, in ns: an input"
  puts $stream "# adds the late edge to -max and the early edge to -min, and an output subtracts the early"
  puts $stream "# edge from -max and the late edge from -min."
} else {
  puts $stream "# The file holds no budget against a clock arrival, so no database was read."
}
puts $stream ""
set previous_blank 1
foreach line $body {
  set blank [expr {[string trim $line] eq ""}]
  if {$blank && $previous_blank} continue
  puts $stream $line
  set previous_blank $blank
}
close $stream
file rename -force $output.part $output
say "wrote $budgets budgets and [llength $body] lines"
