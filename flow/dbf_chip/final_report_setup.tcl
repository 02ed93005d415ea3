# Chip final report setup

# tie the supply pads into the core straps
source [file join [file dirname [info script]] pad_ties.tcl]

# open the gap between the ring sides on TopMetal2 to the kit's recommended 5 um
source [file join [file dirname [info script]] ring_spacing.tcl]

# take the fill out of the keep-out below TopMetal2
# Density fill does not heed routing obstructions, and the sensor macro that assembly adds owns
# every layer below TopMetal2 there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
set keepout [lmap value [list [expr {$core_x1 - 300.0}] [expr {$core_y1 - 300.0}] $core_x1 $core_y1] {
  expr {round($value * $dbu)}
}]
lassign $keepout x0 y0 x1 y1
set removed 0
foreach fill [$block getFills] {
  if {[[$fill getTechLayer] getName] eq "TopMetal2"} continue
  set rect [$fill getRect]
  if {[$rect xMax] <= $x0 || [$rect xMin] >= $x1 || [$rect yMax] <= $y0 || [$rect yMin] >= $y1} continue
  odb::dbFill_destroy $fill
  incr removed
}
puts "final report: $removed fill shapes taken out of the keep-out, [llength [$block getFills]] left"
