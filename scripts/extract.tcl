# Parasitics of one level at one corner

set database $::env(EXTRACT_DATABASE)
set corner $::env(EXTRACT_CORNER)
set spef $::env(EXTRACT_SPEF)
set rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules

proc say {message} {
  puts "extract: [file tail $::spef]: $message"
}

proc fail {message} {
  say "FAIL, $message"
  exit 1
}

# Scale the wires' capacitance 12% up for the slow corner and 12% down for the fast one, and
# keep their resistance nominal, as sign-off does for IHP, because the platform gives a single,
# nominal set of rules. Via resistance comes from the technology LEF at every corner.
set scales {slow 1.12 typ 1.0 fast 0.88}
if {![dict exists $scales $corner]} {
  fail "no scale for the corner $corner"
}
set scale [dict get $scales $corner]

# write the corner's rules beside the SPEF
# A resistance table holds neighbour distances in its middle columns and is left as it is. The
# other tables hold coupling and fringe capacitance after the distance.
file mkdir [file dirname $spef]
set corner_rules [file rootname $spef].rules
set input [open $rules]
set output [open $corner_rules w]
set table ""
set scaled 0
while {[gets $input line] >= 0} {
  if {[regexp {^Metal \d+ (\w+)} $line -> table]} {
    puts $output $line
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 4 || [lsearch -not [lmap field $fields {string is double -strict $field}] 1] >= 0} {
    puts $output $line
    continue
  }
  lassign $fields distance coupling fringe resistance
  if {$table ne "RESOVER"} {
    set coupling [format %.6g [expr {$coupling * $scale}]]
    set fringe [format %.6g [expr {$fringe * $scale}]]
    incr scaled
  }
  puts $output "$distance $coupling $fringe $resistance"
}
close $input
close $output
if {$scaled == 0} {
  fail "found no capacitance rows in $rules"
}
say "$corner corner, $scaled capacitance rows of $rules scaled by $scale"

# extract the routed layout
# Read the database without Liberty views. With the pad cells' views loaded, the router puts
# about 1.6 pF on each net from a signal port to its pad (tools/README.rst).
say "reading $database"
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
define_process_corner -ext_model_index 0 X
if {[catch {extract_parasitics -ext_model_file $corner_rules} message]} {
  fail "extraction stopped: $message"
}
set written $spef.written
if {[catch {write_spef $written} message]} {
  fail "cannot write $written: $message"
}

# name the corner in the header and count the nets
# Flat timing reads this entry to refuse a file of another corner.
set input [open $written]
set output [open $spef.part w]
set tagged 0
set nets 0
while {[gets $input line] >= 0} {
  if {[string match {\*DESIGN_FLOW *} $line]} {
    append line " \"RC_CORNER $corner $scale\""
    incr tagged
  } elseif {[string match {\*D_NET *} $line]} {
    incr nets
  }
  puts $output $line
}
close $input
close $output
file delete $written
if {$tagged != 1 || $nets == 0} {
  file delete $spef.part
  fail "the written SPEF has $tagged *DESIGN_FLOW lines and $nets nets"
}
file rename -force $spef.part $spef
say "wrote $nets nets for the $corner corner"
