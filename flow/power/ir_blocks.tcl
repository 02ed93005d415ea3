# Outlines of the hardened blocks in the chip's solve

source [file join [file dirname [info script]] ir.tcl]

# Write the outline of each block that POWER_BLOCKS loads
set units [$block getDbUnitsPerMicron]
set outline_file [open $::env(POWER_OUT)/outline.tsv w]
puts $outline_file "instance\torient\tx_min\ty_min\tx_max\ty_max"
foreach {name summary} $::env(POWER_BLOCKS) {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($units)}}]
  puts $outline_file [join [list $name [$inst getOrient] {*}$corners] "\t"]
}
close $outline_file
puts "ir: outlines of [expr {[llength $::env(POWER_BLOCKS)] / 2}] blocks written"
