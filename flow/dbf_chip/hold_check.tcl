# Chip hold on extracted wires

set def $::env(HOLD_DEF)
set mode $::env(HOLD_MODE)
set target $::env(HOLD_TARGET)
set listing $::env(HOLD_LIST)

proc say {message} {
  puts "hold check: $::mode: $message"
}

# read the routed chip
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $def

# Extract as sign-off does, with the kit's rules and the technology LEF's cut resistances. The
# router's own extraction read the FIFO entries' gated clock wires at half of this and passed hold
# paths that sign-off found 0.1 ns shorter.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $listing].spef
write_spef $spef

# take the wires' capacitance 12% under nominal for the fast corner, as sign-off does with the
# kit's single set of rules
set file [open $spef]
set text [read $file]
close $file
if {![regsub {\*C_UNIT 1 PF} $text {*C_UNIT 0.88 PF} text]} {
  error "hold check: no capacitance unit in $spef"
}
set file [open $spef w]
puts -nonewline $file $text
close $file

# time hold at the fast corner alone, as sign-off does
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# list each hold endpoint under the target
# A search frees the paths of the one before, so the names and slacks are kept first.
proc worst_ends {count args} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count $count \
      -endpoint_path_count 1 -sort_by_slack {*}$args] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return [lsort -real -index 1 $ends]
}
set ends [worst_ends 100000 -slack_max $target]
set output [open $listing w]
foreach end $ends {
  lassign $end pin hold
  puts $output [list $pin [format %.4f $hold]]
}
close $output
say "[llength $ends] hold endpoints under $target ns at the fast corner"

# report the 20 worst
foreach end [lrange [worst_ends 20] 0 19] {
  lassign $end pin hold
  say [format "%.4f %s" $hold $pin]
}
