# Beam decap hook

# Fill the free rows with decap cells, and gaps under four sites with fill, before detailed routing,
# so that the router keeps its Metal1 clear of them. Placed after routing, they break rule M1.b.
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# count the decaps and their area
set decaps 0
set decap_area 0.0
set units [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_decap_* [$master getName]]} {
    incr decaps
    set decap_area [expr {$decap_area + double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
  }
}
if {$decaps == 0} { error "decaps: none placed" }
puts [format "decaps: %d decap cells placed, %.0f um2" $decaps $decap_area]
