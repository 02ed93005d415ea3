# Power of a final layout at a simulated activity

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
read_spef $::env(POWER_SPEF)
set_cmd_units -time ns -capacitance pF -resistance kOhm

# Take only the ports' loads and drivers from the constraints. With no clock defined, every
# pin's activity is the simulated one, also behind gated or stopped clocks. A driver named in
# the slow library is taken from the typical one.
set sdc [open $::env(POWER_SDC)]
set text [string map [list "\\\n" " "] [read $sdc]]
close $sdc
set port_lines 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*(set_load|set_driving_cell|set_drive|set_input_transition)\s} $line]} {
    eval [regsub {\s-library\s+\S+} $line ""]
    incr port_lines
  }
}
puts "power: $port_lines port load and driver lines from $::env(POWER_SDC)"

# Annotate every pin of each simulated net
set table [open $::env(POWER_ACTIVITY)]
gets $table header
if {$header ne "net\ttoggles_per_ns\tduty"} {
  error "$::env(POWER_ACTIVITY) is not an activity table"
}
set nets 0
set missing {}
while {[gets $table line] >= 0} {
  lassign [split $line "\t"] name density duty
  incr nets
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    lappend missing $name
    continue
  }
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins]} {
    set_power_activity -pins $pins -density $density -duty $duty
  }
}
close $table
puts "power: [expr {$nets - [llength $missing]}] of $nets simulated nets found in the layout"

# Write each instance's power and count the pins left without simulated activity
file mkdir $::env(POWER_OUT)
set rows [open $::env(POWER_OUT)/instances.tsv w]
puts $rows "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pins 0
set unannotated {}
set sums {0.0 0.0 0.0 0.0}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $rows [join [list [get_full_name $inst] $cell {*}$power] "\t"]
  set sums [lmap sum $sums value $power {expr {$sum + $value}}]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      lappend unannotated [get_full_name $pin]
    }
  }
}
close $rows

set summary [open $::env(POWER_OUT)/summary.tsv w]
puts $summary "figure\tvalue"
foreach name {internal_w switching_w leakage_w total_w} value $sums {
  puts $summary "$name\t$value"
}
puts $summary "nets\t$nets"
puts $summary "missing_nets\t[llength $missing]"
puts $summary "pins\t$pins"
puts $summary "unannotated_pins\t[llength $unannotated]"
close $summary

set left [open $::env(POWER_OUT)/unannotated.txt w]
puts $left [join [concat $missing $unannotated] "\n"]
close $left
puts "power: [format %.3f [expr {[lindex $sums 3] * 1e3}]] mW, [llength $unannotated] of $pins pins without simulated activity"
